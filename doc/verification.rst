.. ==========================================================================
.. verification.rst : verification plan and status of lsq
.. ==========================================================================

===============================
Melodica-LSQ verification plan
===============================

1. Approach
===========

The block is verified against the interface specification, which binds. A
Python reference model gives the program-order outcome of every test case. A
self-checking testbench, written from the interface specification without
reference to the RTL, drives ``lsq`` through models of the core and of the
data cache and checks every output in every cycle. Two Murphi models check
the ordering and replay rules at the smallest size at which requests
collide. The sign-off command judges the testbench, its line and branch
coverage and its mutants, and the project's own scripts cover the targets
that the command does not measure.

The parts and the commands that run them are given in the following table.

.. table:: Verification parts

   =========================  ==============================  ==================
   Part                       Command                         Runs in
   =========================  ==============================  ==================
   case files from the        ``tests/cases/generate.py``     by hand, files are
   reference model                                            committed
   testbench, twelve runs     ``make bench``                  CI, through
                                                              ``make function``
   protocol models            ``make model``,                 by hand
                              ``make -C model cases``
   function checks of the     ``make function``               CI
   sign-off command
   own checks                 ``make check-scan`` and five    ``make signoff``
                              more (section 6)
   flow checks to global      ``make ci-flow``,               CI
   placement                  ``make ci-early``
   =========================  ==============================  ==================

Figures below name the commit or run that they come from. The testbench
figures come from commit e33db13, which holds RTL 1552eb9 at
``SQ_ENTRIES`` = 24.

2. Reference model
==================

``model/lsq_model.py`` executes a program in program order. A program is a
list of dispatch groups of up to two loads and one store over a small pool
of doubleword addresses, so that requests collide, together with the initial
cache contents, error injections and the run's barriers. The model gives
each load's bytes (from the youngest older store per byte, else from the
cache at that point), the exact drain sequence (address, mask and data) and
the ECC outcome of every injected error, with the (39,32) Hsiao code of the
interface specification.

``tests/cases/generate.py`` builds one program per run with a fixed seed and
writes it, with the model's results, to ``tests/cases/NAME.hex``. Each case
file states that it is generated and by what. The testbench reads the case
file with ``$readmemh`` and compares every retired load and every drain with
it. The generator assumes 24 SQ entries, which is the design's default.

3. Testbench
============

3.1 Structure
-------------

``tb/lsq_tb.sv`` instantiates ``lsq`` as ``dut`` with its default
parameters. It drives ``clk`` at the period given by ``+period_ns`` (12.66 ns)
and ``reg_clk`` at twice that period, with rising edges aligned. The core
model dispatches, issues store addresses, store data and loads out of order
within the rules, issues replayed loads again, answers a violation with the
flush that the interface specification gives, drops answers to removed
loads, and retires in order. The cache model answers each load exactly in
L3, hit or miss as the run asks, and takes drains with optional
backpressure. Protocol and cycle checks run on every output in every cycle:
held valids, readies low in reset, completion latency, zero bytes outside
the mask, one completion per load, the violation and commit ready rules,
drain order and latency, and ready recovery after reset.

A run ends with ``BENCH PASS`` as its last line. It fails on the first
check that fails, on a watchdog of 3,000 cycles without progress, and on
``coverage: ...`` when a directed case that the run requires did not take
place, so a case that is no longer reached is never a silent pass.

3.2 Runs
--------

The bench has twelve runs, selected by ``+test=NAME`` and ``+seed=N``. Their
contents are given in the following table.

.. table:: Testbench runs

   ====================  ===========================================================
   Run                   Covers
   ====================  ===========================================================
   ``workload``          sustained traffic with every source offering and the cache
                         hitting and accepting, 10% of loads forwarded or merged
                         from stores written at least two cycles earlier, and the
                         three throughput figures
   ``forward``           forward and merge, each replay cause, a missing ``dcN_``
                         answer and a stray answer in the following cycle, a fully
                         forwarded load whose answer misses, one read shared by
                         both pipes, bank conflicts, loads in the two cycles after
                         a drain
   ``order``             violations, the exemption of a load that forwarded from a
                         younger store, a held violation replaced and dropped under
                         ``viol_`` backpressure, commit right after ``sta_`` and
                         ``std_``, a check meeting a commit beat, a check after the
                         forwarding store drained, a load-only beat ahead of a store
                         whose data waits for it, a check whose store and older
                         load a flush in S1, S2 or S3 keeps, with and without a
                         removed younger match and a wrapped LQ tail
   ``flush``             flush of a load in L0 to L5 and in the completion buffer,
                         of a store in S0 to S3 and D0 to D2, withdrawal of an
                         offered completion and of a held violation, full queues
                         flushed from the oldest entry and at their tails, pointer
                         wraps, an older flush in and after a violation handshake,
                         a load whose SQ tail equals the SQ head with a full and an
                         empty SQ
   ``backpressure``      random backpressure on ``cmpN_``, ``viol_`` and ``drn_``,
                         with replays every few cycles
   ``ecc``               single and double errors injected through the registers,
                         corrected data on drain and forward, DATA_ERROR,
                         ``drn_error``, counts, LAST_ERROR, both interrupts, and a
                         sweep of the order check over every LQ entry and byte lane
   ``axil``              reset values, read-write and read-only registers, byte
                         strobes, unaligned and unmapped addresses, a read and a
                         write of one register together, channels in either order
                         with response backpressure
   ``reset_core``        sixteen core-domain resets at the minimum length in
                         mid-traffic, swept over the cycles of a transfer between
                         the clocks, with the first access after each release
   ``reset_reg``         the same for the register domain
   ``reset_both``        the same for both resets together
   ``random`` (seeds 1   every setting of the core and cache models at random
   and 2)
   ====================  ===========================================================

3.3 How to run
--------------

``make bench`` builds the testbench with Verilator (``tb/run.sh``, on
``THREADS`` threads, in ``build/bench/``) and runs all twelve runs, or the
runs given as arguments to ``tb/run.sh``. It prints one line per run with
its verdict and its ``FIGURE`` lines, and fails if any run fails. The
sign-off command builds and runs the same twelve runs from ``design.json``
in its bench check.

3.4 Results
-----------

All twelve runs passed on commit e33db13, in 5.2 s of simulation on one
thread. Their sizes are given in the following table.

.. table:: Testbench results, commit e33db13

   ====================  ============  ============  =========
   Run                   Instructions  Cycles        Result
   ====================  ============  ============  =========
   ``workload``          12,000        4,050         pass
   ``forward``           7,090         12,224        pass
   ``order``             3,524         12,192        pass
   ``flush``             7,264         17,605        pass
   ``backpressure``      7,000         13,672        pass
   ``ecc``               2,540         19,116        pass
   ``axil``              0             1,263         pass
   ``reset_core``        5,001         3,321         pass
   ``reset_reg``         5,001         3,211         pass
   ``reset_both``        5,001         4,323         pass
   ``random``, seed 1    9,001         19,803        pass
   ``random``, seed 2    9,002         27,463        pass
   ====================  ============  ============  =========

The reset runs retire fewer instructions than they dispatch, because every
reset of the core domain empties the queues. The throughput figures of the
``workload`` run, counted over cycles 214 to 3,979 after the queues fill,
are given in the following table. In that window 10.5% of the searches
forwarded or merged.

.. table:: Throughput, ``workload`` run, commit e33db13

   ====================  ==========  ============
   Figure                Measured    Requirement
   ====================  ==========  ============
   ``loads_per_cycle``   1.991       1.95
   ``stores_per_cycle``  0.995       0.98
   ``drains_per_cycle``  0.995       0.98
   ====================  ==========  ============

Loads count only when they complete with data. The throughput claim holds
at a forwarding share of 10% (specification, section 9).

3.5 Directed cases of the design review
---------------------------------------

The later findings of the design review each have a directed case inside one
of the twelve runs, which fails with ``coverage: ...`` if the case is not
reached. The cases and how often each was reached on commit e33db13 are
given in the following table.

.. table:: Directed cases, commit e33db13

   ======  ==============  ====================================================
   Review  Run             Reached
   ======  ==============  ====================================================
   DR-15   ``forward``     87 stray ``dcN_`` answers after an L3 without one,
                           206 fully forwarded loads whose answer missed
   DR-16   ``order``       78 store checks that found a load offered for
                           retirement with the store
   DR-17   ``flush``       2 full LQs flushed from the oldest load at its
                           violation, 9 and 420 searches with the load's SQ
                           tail at the SQ head (full and empty SQ)
   DR-18   ``flush``       flushes of buffered completions behind L5, and of
                           an offered completion and a held violation
   DR-19   ``reset_core``  16 core resets alone, half during an injection
                           request and half during a count update, with
                           ``reg_irq`` low throughout
   DR-20   ``order``       31 checks after the forwarding store drained, 4 of
                           them with its entry allocated again
   DR-21   ``order``       8 load-only beats ahead of a store whose data waits
                           for them
   DR-22   ``flush``       12 older flushes in and 12 after a violation
                           handshake
   ======  ==============  ====================================================

3.6 Error log and injection
---------------------------

The error log and the injection handshake are functional ECOs on the
signed-off block, so their testbench is in the patches in ``eco/`` that make
applies, in order, to a copy in ``build/eco2/`` together with the RTL and
model change. The patched bench checks CE_COUNT, UE_COUNT, LAST_ERROR and
INJECT by the rules of the interface specification, sections "Resets",
"Register map" and "Error counts and log". It keeps twelve runs, since the
run ``registers`` (``+test=registers``) takes the place of ``axil``. That run
repeats the register scenario of ``axil``, then the directed cases of
``error_log`` (``+test=error_log``), given in the first of the following
tables, and then those of ``inject_reset`` (``+test=inject_reset``, with
``+group=N`` for one group), given in the second. Each case reads the
registers over AXI4-Lite and compares whole 32-bit values.

.. table:: Directed cases, ``error_log`` run

   ====  ======================================================================
   Case  Checks
   ====  ======================================================================
   1     the first error is kept, and an uncorrectable error replaces a
         corrected record
   2     an uncorrectable record is kept, bit 30 is set by a later error and
         cleared by a count clear
   3     a drain error and a load-pipe error meet in one cycle into an empty
         record (both corrected, an uncorrectable load, an uncorrectable
         drain), each with the load one cycle earlier, in the same cycle and
         one cycle later
   4     a clear lands in the cycle after, the cycle of and the cycle before
         one error and two errors, which are counted and logged
   5     a register-domain reset leaves a held record and its counts, with the
         clear toggle low and with it high
   ====  ======================================================================

The bench plans the cycle of every error and of every clear from its own
stimulus, counts each situation that it hits, and fails the run when a case
was never hit. Case 5 with the toggle high found that a register-domain
reset returned the clear toggle to zero one cycle before the core domain saw
``reg_in_reset``, which cleared the counts and the record. The ECO masks the
clear request with the register domain's reset state as well (design review,
DR-23).

The injection cases sweep each reset edge cycle by cycle, as given in the
following table. An ``inject_reset`` miss prints ``BENCH FAIL`` and the run
goes on, so that one run lists every failing case.

.. table:: Directed cases, ``inject_reset`` run

   =====  =====================================================================
   Group  Checks
   =====  =====================================================================
   1      an arm at each ``reg_clk`` edge from r - 8 to r + 8 around the edge
          r + 2 at which the core domain leaves reset: INJECT after the arm
          and before the next store, and CE_COUNT, UE_COUNT and LAST_ERROR
          after that store's drain (arms from r + 2 on are kept, earlier ones
          have no effect)
   2      INJECT read with its address taken at each edge of the first eight
          of a core-domain reset, after an odd and an even number of
          consumed injections, in four phases (every read is 0)
   3      a store data write with its D1 in each cycle from x - 1 to x + 7
          around the edge x + 4 at which the register domain enters reset,
          with an injection pending (D1 before x + 4 takes it, D1 from x + 4
          on does not), and a clean store after the release
   =====  =====================================================================

Run on the release 1.2 RTL, ``registers`` fails 16 checks: the arms at r + 2
and r + 4 are dropped, INJECT reads 1 at four read edges after one consumed
injection, and the writes with D1 in x + 4 and x + 5 take the injection
(``RTL_DIR`` set to the release 1.2 copy, ``tb/run.sh +test=registers``).
Each group fails alone as well (8, 4 and 4 checks).

Run on the release 1.1 RTL, ``error_log`` fails at its first case
(``BENCH FAIL cycle 383: first error kept over a second: LAST_ERROR reads
80380002, expected c0430001``). The sustained workload of the patched copy
keeps 1.991 loads, 0.995 stores and 0.995 drains per cycle. Count
saturation at 0xFFFF, and a load-pipe error alone in the cycle of a clear,
are not reached.

4. Protocol models
==================

The message model and the cycle-level pipeline model, their sizes, run times
and omissions are described in the protocol models document. ``make model``
runs the three passing runs, and ``make -C model cases`` sets each corrected
rule back to its first wording and fails unless the model finds the
counterexample again. Each counterexample is also a directed case of the
testbench (design review, DR-20 to DR-22).

``make model`` passed on two threads on the model files of commit 81e4824,
with the state counts and times given in the protocol models document,
section "Size and run time", and each of the four case runs on two threads
stopped on its counterexample. On commit e33db13, ``make -C model cases
THREADS=1`` found the three counterexamples of the message model, but the
pipeline model's case reached no counterexample before the five-minute
limit, so the target failed on one thread. ``make model`` was not run on
that commit. Neither target is part of CI, because the pipeline model alone
takes about four minutes on two threads.

5. Sign-off function checks
===========================

``make function`` runs ``signoff run signoff/lsq.toml --only
lock,design,bench,coverage,mutants``. The design check reads ``design.json``
and the rules of the testbench (at most twelve runs, no parameter override,
no access inside the design, no DPI and no file writes). The bench check
runs the twelve runs on the RTL and reports their ``FIGURE`` lines, which
the goals check of a full run holds to the throughput goals of the sign-off
limits. The mutants check plants faults in the RTL and counts the ones that
some run catches, over all logic and over control logic. Coverage of lines
and branches is part of CI since RTL freeze, and ``make signoff`` runs it
with every other check, including the testbench on the netlists.

Every run also holds the drain outputs to their last offer while
``drn_valid`` is low. A run of the design, bench, coverage and mutants checks
on commit 17a2bca gave the figures in the following table.

.. table:: Function checks, commit 17a2bca

   ==========================  ==========  ==========
   Figure                      Measured    Bar
   ==========================  ==========  ==========
   lines covered               100%        90%
                               (701/701)
   branches covered            98.9%       90%
                               (259/262)
   mutants caught, all         100%        85%
                               (30/30)
   mutants caught, control     100%        70%
                               (20/20)
   ==========================  ==========  ==========

All four checks passed, and the bench check gave the throughput figures of
section 3.4. On commit e33db13 two mutants survived, 28 of 30: the LQ flush
range inverted, and one bit of ``drn_addr`` inverted while the drain holds
its outputs. The interface then gained the two rules that they break (a
flush keeps the checks of stores and older loads that it does not remove,
and the drain outputs hold while idle), and the order run and the idle check
catch both. The three uncovered branches are two branches of the ECC log
and the test-mode branch of the reset synchronizer, which no functional run
reaches. On commit 2b1ef07, before the directed cases of section 3.5, the
same run caught only 25 of 30 mutants and failed. The lock check was not
part of these runs.

6. Own checks
=============

The project's own scripts cover the targets that the sign-off command does
not measure. ``scripts/checks.mk`` holds their make targets, and
``make signoff`` runs every one of them after the command, whatever its
verdict. Each prints its figures as ``FIGURE`` lines and a ``PASS`` or
``FAIL`` line, and fails when its input is missing. Each is shown to fail
once on a damaged copy, by a fault entry of the sign-off configuration or a
``-catches`` target. The checks are given in the following table.

.. table:: Own checks

   ========================  ====================================================  ===========
   Target                    Check                                                 Input
   ========================  ====================================================  ===========
   ``check-scan``            shifts a pattern through all eight chains at 40 ns    final
                             with ``test_mode`` and ``scan_enable`` high, in       netlist
                             Verilator on the kit's cell models, and fails on
                             any mismatch or on a chain length that differs
                             from the flow's chain table
   ``check-xprop``           four-state RTL simulation in Icarus, in which no      RTL
                             valid, ready, interrupt or scan output is unknown
                             once its domain's reset has acted (section 6.1)
   ``check-hold-share``      area of the buffers that hold repair inserted         final
                             (named ``holdN``) over the cell area, under 8%        database
   ``check-utilization``     cells, taps and macros over the L-shaped core         final
                                                                                   database
   ``check-cells-final``     no excluded cell in the final netlist, clock tree,    final
                             hold and tie cells included                           netlist
   ``check-cells-catches``   ``check_cells.py`` fails on a netlist with one cell   test
                             of each excluded kind                                 netlist
   ``check-antennas``        antenna rule of the technology LEF on the GDS, one    final GDS
                             routing layer at a time (section 6.2): no piece       and DEF
                             over its limit
   check-antennas-catches    ``check_antennas.py`` fails on met3 for a gate that   generated
                             met4 joins to its driver, and passes the same gate    GDS
                             joined on met3
   ========================  ====================================================  ===========

These checks were run by their make targets, not by ``make signoff``, on
the final database and netlist of run R3 (``check-xprop`` on its RTL). Their
results are given in the sign-off report, section "Own checks". The SDCs set
no slew limit on clock paths, so there is no clock slew check of the
project's own.

6.1 Four-state check
--------------------

``scripts/xprop_tb.sv`` instantiates ``lsq`` with its default parameters and
an SRAM stand-in whose unwritten words read as unknown. Both resets are held
for 10 ``clk`` cycles and released together. After 300 idle cycles one store
and two loads are dispatched and issued, pipe 0 forwards from the store,
pipe 1 reads the cache, and one commit beat retires all three. A register is
then written and read. The core domain and then the register domain are
reset alone at their minimum lengths, each reset followed by idle cycles.
The commit beat carries the store, so it is taken only when ``cmt_ready`` and
``cmt_store_ready`` are both high. The run fails on a handshake that does not
come within 200 cycles, and unless it sees two completions, one drain and two
register responses.

Every output in the following table is sampled at each falling edge of
``clk``, from the second rising edge of its domain's clock at which the
domain's reset pin is low to the end of the run, so the samples also cover
both later resets.

.. table:: Outputs sampled by ``check-xprop``

   ==========  ================================================================
   Domain      Outputs
   ==========  ================================================================
   core        ``disp_ready``, ``sta_ready``, ``std_ready``, ``ldN_ready``,
               ``cmpN_valid``, ``dcN_ready``, ``viol_valid``, ``cmt_ready``,
               ``cmt_store_ready``, ``flush_ready``, ``drn_valid``,
               ``scan_out_N``
   register    ``axil_awready``, ``axil_wready``, ``axil_bvalid``,
               ``axil_arready``, ``axil_rvalid``, ``reg_irq``
   ==========  ================================================================

The check passed on the RTL of commit 1552eb9 (``make check-xprop``), on
release 1.2's patched copy (``make check-xprop
XPROP_FILELIST=build/eco1/files.f``) and, in the make of run R25, on the base
and on release 1.2.1's copy patched by both ECOs, with the figures in the
following table.

.. table:: Four-state check results

   =============  ===========  ===============  =========  ========  ======
   RTL            Core cycles  Register cycles  Transfers  Unknown   Result
                                                           samples
   =============  ===========  ===============  =========  ========  ======
   base           978          976              14         0         pass
   release 1.2    978          976              14         0         pass
   release 1.2.1  978          976              14         0         pass
   =============  ===========  ===============  =========  ========  ======

Release 1.2.2 keeps release 1.2.1's RTL; the makes of S38 and S39 (run R28)
gave the same figures on the base and on the copy patched by both ECOs.

6.2 Antenna check on the GDS
----------------------------

``scripts/check_antennas.py`` reads the final GDS with KLayout and holds it
to the antenna rule of the technology LEF. Gates are poly over diffusion and
diffusion is diffusion less poly, as drawn, inside the kit's cells and the
SRAM macros too. For each routing layer from li1 to met5, the layout is
connected from the gates through licon, li1 and the cuts up to that layer
and no higher. Every piece so formed that reaches a gate keeps the layer's
side area (merged perimeter times the LEF's ``THICKNESS``) over the gate area
that it reaches within the layer's ``ANTENNADIFFSIDEAREARATIO``, read at the
diffusion area that the same piece reaches. A driver or a diode thus counts
only from the layer that joins it to the gate. The limit is read between
the PWL's points as written and held at its last value (11,600 on met1 to
met5) beyond them. The routed DEF names the net and the gate pins of each
piece. Pieces over their limit fail the check, and pieces above 90% of it
are listed as near misses.

The check differs from the flow's and the sign-off command's
``check_antennas`` in three ways: it sees the metal and gates inside the
SRAM macros (the database sees only the run-time LEF's gate area of 0.06
um2 on each input pin), it joins a driver only from its own layer, and it
holds the PWL at its last point where ``check_antennas`` extends it.

On the base of release 1.2.1 rebuilt from commit 9c510a0 (run R26, whose
final GDS holds the nets of release 1.2.1's base) the check found 21 pieces
over the limit, all on met3 and met4 (run A1). Among them are the 11 nets
reported against release 1.2.1, with the same limits and ratios 0.2 to 2.6%
below the reported ones; the other 10 stand 0.6 to 7.6% over their limits. The results on the
current release are in the sign-off report, section "Own checks". The
run-time cell LEF gives the diode cell's pin no gate area (specification,
section "Approved cells"), so the flow's own check and repair count a diode
as diffusion only.

7. Continuous integration
=========================

``.ci/run`` is the CI entry point. It fails if one of ``signoff``,
``yosys``, ``openroad``, ``verilator``, ``iverilog``, ``python3`` or
``make`` is missing, and then runs ``make ci THREADS=8``. That target runs
``make function``, then ``make ci-flow`` and ``make ci-early``.
``ci-flow`` shows that the excluded-cell check catches a bad netlist,
synthesizes on the approved views, checks the synthesized netlist for
excluded cells, places the design through global placement, fails on an
unconstrained endpoint, an SDC name that matches nothing, an open supply or
an illegal placement, holds the placed design to the floorplan and scan
targets, and shows that check failing on a copy with one macro turned and
one pin moved, and shows that the antenna check fails on a small generated
layout whose gate meets its driver only through met4. ``ci-early`` runs
``signoff run --early`` on the placed database.

``.ci/run`` passed on a fresh clone of commit c97b79f, with an empty
``HOME`` and no other environment than ``PATH``, in 14.2 minutes at eight
threads.

8. Not run
==========

The testbench on both netlists, DRC, LVS and every other check of the
sign-off command have been run on the final database of run R3, in the
whole sign-off runs S4 and S5. The own checks are not part of those runs.
They were run separately by their make targets on the same database, and
they pass. The items in the following table have not been run on the design
as it stands.

.. table:: Open verification items

   ==========================================  ==========================================
   Item                                        State
   ==========================================  ==========================================
   ``make -C model cases`` on one thread       the pipeline case times out (section 4)
   protocol models on the current commit       last run on the model files of commit
                                               81e4824
   ==========================================  ==========================================
