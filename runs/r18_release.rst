.. ==========================================================================
.. r18_release.rst : base R17, first-error ECO and release run R18
.. ==========================================================================

===========================================================
Runs R17 to V8: the base, the first-error ECO, release 1.2
===========================================================

Release 1.2 changes the function of the ECC error log on the signed-off
block, as a functional ECO. Its base is the flow of commit b8ed838, with
setup repair at global route aimed at +0.1 ns, which no clean make had
built. These runs build that base, write and try the ECO on its final
database, and build release 1.2 (run R18). Eight threads throughout, unless
a run says otherwise.

1. Base R17
===========

R17 is a fresh clone of commit b8ed838 into an empty build folder, built by
one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 15:55 to 17:38,
with no restart and no change to the clone. Its stages ran as given in the
following table.

.. table:: Stage times of R17

   ====================  =====  ====================================================
   Stage                 End    Flow report
   ====================  =====  ====================================================
   scan                  15:57  51,205 cells from synthesis
   detailed placement    16:07
   clock tree            16:11
   global route          16:17
   detailed route        16:50  0 violations
   ECO, two rounds       17:06  124 and 4 signal nets rerouted, 6 diodes
   final                 17:07  setup +0.135 ns, hold +0.049 ns, 66,670 cells
   sign-off S21, checks  17:38  SIGNOFF PASS, own checks pass
   ====================  =====  ====================================================

The routed database entered the ECO at -0.162 ns of setup on the
scan-enable paths to the load queue's clock gates, which only the flow
times (R16 read the same), and its first round sized them back to
+0.134 ns. The round took the worst output-port slew from 1.527 ns
(``cmp0_data[40]``) to 0.664 ns and the worst SRAM read-data load from
27.52 fF (100% of the limit) to 24.10 fF (87%). S21 ended as follows.

.. code-block:: text

   SIGNOFF PASS lsq: 30 passed; not applicable: frozen, rebuilt, levels, record

R17 is the base of release 1.2. Its setup slack at ss_100C_1v60 is
+0.136 ns in S21, against +0.077 ns in R15 (release 1.1) and +0.136 ns in
R16, the same flow from R15's clock tree database. Hold is +0.048 ns at
ff_n40C_1v95, port skew 0.472 ns, the worst register clock slew 103.1 ps,
power 123.5 mW and the static drop 0.42%. The own checks passed: 7,802
scan bits shifted with 0 mismatches, 0 unknown control outputs, hold
buffers 2.27% of the cell area and 52.2% of the L core in use. The +0.160 ns
that release 1.1 was to keep is still missed by 0.024 ns.

2. Change of function
=====================

The change is given in the interface specification, section "Error counts
and log". It is written as a patch of ``rtl/``, ``model/``, ``tb/`` and
``design.json`` in ``eco/lsq_eco1.patch``, which make applies to a copy in
``build/eco1``. The patched bench keeps twelve runs, with ``registers`` in
place of ``axil``.

The new directed cases found one more fault of release 1.1. A
register-domain reset returns ``clear_toggle`` to zero in the cycle that
``reg_reset_state`` rises, one core cycle before ``reg_in_reset`` does, so
with the toggle high (after an odd number of clears) the core domain took
that cycle for a clear and lost the counts and the record. The bench found
it as ``BENCH FAIL cycle 4223: record kept through a register-domain reset,
clear toggle high: CE_COUNT reads 0, expected 1``. The ECO masks the clear
request with ``reg_reset_state`` too (design review, DR-23).

On the release 1.1 RTL, the run ``error_log`` fails at its first case, and
each case fails on its own, as the following lines of a bench whose
failures do not stop it show.

.. code-block:: text

   BENCH FAIL cycle 383 (4848783): first error kept over a second: LAST_ERROR reads 80380002, expected c0430001
   BENCH FAIL cycle 481 (6089463): uncorrectable error replacing a corrected record: LAST_ERROR reads 807b0203, expected c07b0203
   BENCH FAIL cycle 611 (7735263): uncorrectable record kept: LAST_ERROR reads 803f0605, expected c07b0203
   BENCH FAIL cycle 703 (8899983): record kept through a register-domain reset, clear toggle low: LAST_ERROR reads 803f0605, expected c07b0203
   BENCH FAIL cycle 953 (12064983): drain and load of one corrected word, offset -1: LAST_ERROR reads 80430107, expected c0430007

On the patched copy all twelve runs pass, and the sign-off command's
function checks on it (run F1, ``make function-eco1``) end as follows, with
30 of 30 mutants caught (20 of 20 in control logic), 100% of lines and
98.9% of branches. The workload keeps 1.991 loads, 0.995 stores and 0.995
drains per cycle.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 37 s
   PASS  mutants      2 of 2 items passed, 56 s

The standard draw puts one mutant in ``lsq_ecc_log``. Eight mutants of the
new logic made by hand were all caught by ``error_log`` and two of them by
``ecc`` alone; they are not part of the committed checks. The uncovered
branches are the counts' saturation, which no run reaches, and the scan
arm of ``lsq_reset_sync``.

3. Netlist change
=================

``eco/lsq_eco1.tcl`` is sourced by the ECO round (``flow/eco.tcl``) after
its snapshot, on the base's final database. It finds the 17 record
registers, the count registers' bits 0 and 1, the read-data register of
bit 30, the log's synchronous clear (the one gate of ``u_ecc_log`` on
``core_rst_n``) and the event nets by query, adds 52 cells and removes the
three gates of the old clear request. The new register
``u_ecc_log/last_error[30]$_SDFF_PN0_`` is an ``sdfxtp_4`` on the clock leaf
of ``last_error[31]``, and follows it on scan chain 0 (971 flops). On a copy
of R17's final database, sign-off's equivalence check passed the patched
netlist against the patched synthesis, and failed the base:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 25 s
   FAIL  equiv        5 of 6 items passed, 38 s
           fail registers: 22 of 7758 registers' next states differ from the synthesised netlist: u_ecc_log.ce_count[0], u_ecc_log.ce_count[1], u_ecc_log.last_error[0], u_ecc_log.last_error[10], u_ecc_log.last_error[16] and 17 more

The trials of the round on R17's final database are given in the
following table. Setup is the flow's own final report at ss_100C_1v60, where
the base reads +0.135 ns.

.. table:: Trials of the ECO round

   =====  ==========================================  ==========  ==============================================
   Run    Change                                      Setup (ns)  Result
   =====  ==========================================  ==========  ==============================================
   E10    first patch, release 1.1 reset behaviour    n/a         stopped in round 2 for the reset fix
   E11    cells at the record, pipes' own event nets  +0.100      round 2 saw 108 slew pins; the comparison of
                                                                  extractions stopped on three removed nets
   S22    sign-off of E11                             +0.102      FAIL: 15 slew pins (worst 1.074 ns) and three
                                                                  removed gates not excepted; 29 checks pass
   E12    the log's own buffered copies of the nets   +0.095      round 2 buffered a clock gate's enable at 90%
                                                                  of the slew limit, on the worst path
   E13    cells settled on their nets, 95% share      +0.133      one net at 0.90 ns of slew; S23 (part of a
                                                                  sign-off run) failed it and passed frozen
   E14    stronger read decode drivers                +0.128      S24 (eight checks): every check passes
   =====  ==========================================  ==========  ==============================================

E11's comparison stopped because nets that the change removed were missing
from the new extraction and from the list of changed nets. The round now
counts removed nets as changed. In E12 the round's second pass buffered the
enable of ``u_store_addr_queue/g_entry[16].u_gate`` (0.68 ns against the
90% target of 0.675 ns) and lost 38 ps on that path, so the ECO's round now
repairs only slew above 95% of the limit (``ECO_SLEW_SHARE``) and leaves the
base's nets as they were signed off. In E13 and E14 the first round's sizing
gained nothing on the new extraction (-0.003 and -0.004 ns), so their
second rounds left setup alone, as the new rule of the round says.

S24 judged E14 with ``--only frozen,electrical,equiv,slack,goals,clocks,
placement,routing,antenna``. Every check passed but ``goals``, whose bench
figures that run did not measure. It read 56 cells added, 3 removed, none
resized or moved and 161 nets rerouted, setup +0.133 ns and hold
+0.048 ns.

4. Release run R18
==================

R18 is a fresh clone of commit d2805d0, the same flow and ECO as E14, into
an empty build folder, built by one ``make -j2 signoff
SIGNOFF_FLAGS=--record THREADS=8``, which builds the base, then the ECO,
and runs both sign-offs side by side.

Nothing in the clone was changed during the make, other than the figures
that ``--record`` wrote to ``runs/signoff.csv``, and it was not restarted.
Its stages ran as given in the following table.

.. table:: Stage times of R18

   ==========================  =====  ==================================================
   Stage                       End    Flow report
   ==========================  =====  ==================================================
   patched copy, synthesis     18:45  51,205 cells (base), 51,167 (patched copy)
   detailed placement          18:54
   clock tree                  18:58
   global route                19:04
   detailed route              19:32  0 violations
   ECO round, two rounds       19:46  124 and 4 signal nets rerouted, 6 diodes
   final                       19:48  setup +0.135 ns, hold +0.049 ns, 66,670 cells
   netlist change and round    20:03  119 and 8 signal nets rerouted, 16 diodes
   ECO's final                 20:04  setup +0.128 ns, hold +0.049 ns, 66,723 cells
   sign-off S25 and S26        20:35  SIGNOFF PASS for both, own checks pass
   ==========================  =====  ==================================================

The base of R18 equals R17: the DEF of its routed database is the same file
as R17's (99,057,244 bytes, no difference), and every later figure of the
base is the same. The ECO stages equal E14's. The netlist change reported
the following lines.

.. code-block:: text

   lsq_eco1: events from u_ecc_log/net26815, u_ecc_log/net26806, u_ecc_log/net23779, u_ecc_log/net21449
   lsq_eco1: the old clear request's cells u_ecc_log/_332_, u_ecc_log/_335_, u_ecc_log/_333_ removed
   lsq_eco1: u_ecc_log/last_error\[30\]$_SDFF_PN0_ follows u_ecc_log/last_error\[31\]$_SDFFE_PP0P_ on chain 0
   lsq_eco1: 52 cells added
   eco: 119 of 66859 signal nets changed and unrouted
   eco: the first round's sizing gained -0.004 ns, so this round leaves setup
   eco: 8 of 66863 signal nets changed and unrouted

S25 and S26, the sign-off runs of the make, and S27 and S28, the release
runs on the same databases, ended as follows. The own checks passed on
both blocks, and the clock report ran on both.

.. code-block:: text

   S25: SIGNOFF PASS lsq: 30 passed; not applicable: frozen, rebuilt, levels, record
   S26: SIGNOFF PASS lsq_eco1: 31 passed; not applicable: rebuilt, levels, record
   S27: SIGNOFF PASS lsq: 31 passed; not applicable: frozen, rebuilt, levels
   S28: SIGNOFF PASS lsq_eco1: 32 passed; not applicable: rebuilt, levels

The release runs S27 and S28 then ran on the same databases, side by side
with V8, from 20:35 to 21:04. CI (``.ci/run`` in a fresh clone, with an empty environment and
HOME) passed on the release commit d2805d0 in 818 s.

The ``[frozen]`` check of S26 compared the ECO's final database with the
base's and read the following figures. Its exceptions matched the new
register on the clock tree and the three removed gates, and nothing else
changed in the ports, pins, pin order, outline, placement or clock tree.

.. table:: Frozen figures of S26

   ===============  =====  =========
   Figure           Value  Goal
   ===============  =====  =========
   cells added      56     at most 100
   cells removed    3
   cells resized    0
   cells moved      0
   nets rerouted    161    at most 400
   ===============  =====  =========

The 56 cells are the change's 52 and four buffers of the round's second
pass (three driving buffers and one split). The 16 antenna diodes that the
first pass's routing added are not counted among them by the check. Margins and loads before and
after the ECO are given in the following table, from S25 and S26, and from
run M1 for the output port and the SRAM load.

.. table:: Base and ECO

   ==================================  ===============  ===============
   Figure                              Base (S25)       ECO (S26)
   ==================================  ===============  ===============
   setup slack, ss_100C_1v60           +0.136413 ns     +0.133338 ns
   hold slack, ff_n40C_1v95            +0.047842 ns     +0.047823 ns
   clock slew, tt_025C_1v80            103.10 ps        103.10 ps
   port skew, ss_100C_1v60             0.472 ns         0.472 ns
   hold buffers (own check)            2.27%            2.27%
   worst SRAM read-data load           24.10 fF         24.10 fF
   worst output-port slew              0.664 ns         0.664 ns
   scan bits shifted (own check)       7,802            7,817
   ==================================  ===============  ===============

Setup is 3.1 ps lower on the base's own worst path (``flush_sq_index[1]``
to the clock gate of store entry 16), which the change does not touch;
1.1 ps of it is the mean core-clock arrival at ss_100C_1v60, to which the
port budgets refer, moving from 3.8464 ns to 3.8475 ns with the new sink and
the rerouted wires. The rest was not traced. The worst output-port slew and
SRAM load are the base's, since the round did not need to touch those nets.

V8 wrote the hand-off views of the ECO's final database with the release
commit's ``make views`` pointed at the ECO's flow folder (what ``make
views-eco1`` runs since) and checked them the same way. The check passed as
follows.

.. code-block:: text

   check_views: pass  832 database pins, 0 missing from the LEF
   check_views: pass  ss_100C_1v60: 92 arcs, largest difference 4.00 ps, at most 10 ps
   check_views: pass  tt_025C_1v80: 92 arcs, largest difference 3.62 ps, at most 10 ps
   check_views: pass  ff_n40C_1v95: 92 arcs, largest difference 2.91 ps, at most 10 ps
   check_views: 0 differences

4.1 Report excerpts
-------------------

The base's global route (R18, the same as R17) ended without overflow, as
its congestion report gives.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            361809        165093           45.63%             0 /  0 /  0
   met2            411971        189440           45.98%             0 /  0 /  0
   met3            414415        146812           35.43%             0 /  0 /  0
   met4            262559         76838           29.27%             0 /  0 /  0
   Total          1450754        578183           39.85%             0 /  0 /  0

The ECO's worst setup path in S28 is the base's own, and the ECO's routing
and deck checks found nothing.

.. code-block:: text

   slack setup/func/ss_100C_1v60 | 0.13334 ns (at least 0), flush_sq_index[1] to u_store_addr_queue/g_entry[16].u_gate/u_cell/GATE
   routing opens | 0 of 66863 signal nets open
   routing rules | 0 violations
   routing shorts | 0 shorts
   drc deck | ran 236 KLayout rules
   drc gds/wires | 0 shapes of the database are missing from the GDS

5. Left over from release 1.1
=============================

``pin_location`` of the ECO and ``pin_center`` of the clock tree stage are
one procedure, ``pin_center`` in ``flow/common.tcl``. Run again from R17's
databases with that change, the clock tree stage (run C4) and the ECO stage
(run E9) wrote databases byte-identical to R17's:

.. code-block:: text

   70d739e075673ac203e20c726dce708b  C4 4_1_cts.odb
   70d739e075673ac203e20c726dce708b  R17 4_1_cts.odb
   5defdb31509c6e880a002067f1a23647  E9 5_3_eco.odb
   5defdb31509c6e880a002067f1a23647  R17 5_3_eco.odb

E9 also ran the new second-round rule. R17's first round gained 0.296 ns on
the new extraction, so its second round sized as before and the database
did not change.

The retry on DRT-1231 was not seen. Run D3 took a copy of R17's routed
database through the round at four threads with a met1 and li1 blockage
over ``u_control/_0587_`` (``tests/cases/drt1231_blockage.tcl`` as
``ECO_PATCH``). The router found access to every pin and ended with 12
violations around the blockage, so the round stopped with ``eco: detailed
route try 1 failed without DRT-1231``, as it should for any other failure.
No way to make the router report a pin without an access point on a legal
placement was found, and the retry is still unexercised.

6. Not checked
==============

Count saturation at 0xFFFF and a load-pipe error alone in the cycle of a
clear are not reached by the bench. The scan shift check shifts the new bit
with its chain, but no test pattern exercises the ECO's logic in capture
mode. The ECO's names ``eco1_*`` for the change's cells repeat the prefix of
the base's own first ECO round (``eco1_split_*``); the change's cells carry
their unit's path, and the round's cells ``eco1_fix``.
