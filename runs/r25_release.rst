.. ==========================================================================
.. r25_release.rst : injection handshake ECO and release run R25
.. ==========================================================================

==============================================================
Runs R24 to V9: the injection handshake ECO, release 1.2.1
==============================================================

Release 1.2.1 mends the error-injection and count-clear requests between
the register and core domains of release 1.2, as a second functional ECO on
the first ECO's final database. These runs rebuild release 1.2, try the
netlist change on it, and build release 1.2.1 (run R25). Eight threads
throughout, unless a run says otherwise.

1. Faults
=========

Three faults of release 1.2 were seen at the block's ports, with the clocks
and reset lengths of the interface specification. Each side cleared its end
of the request and acknowledge toggles on its own view of a reset, and the
two views lie a cycle or more apart at both ends of a reset.

.. table:: Faults of release 1.2

   ====  ============================================  ==============================================
   Case  Seen                                          Cause
   ====  ============================================  ==============================================
   1     an INJECT arm performed at the ``reg_clk``    ``lsq_regs`` cleared ``inject_toggle`` while
         edge r + 2 or r + 4, the core domain out of   ``core_in_reset``, the registered copy of the
         reset from r + 2, is dropped: INJECT reads    core's reset, was still high; the count clear
         0, the store is not flipped, CE_COUNT stays   toggle was cleared in the same way
         0
   2     INJECT reads 1 in the first reads of a core   the core returned ``inject_ack_toggle`` to 0 at
         reset after an odd number of consumed         its reset, two ``reg_clk`` edges before the
         injections, with nothing pending              register side cleared its toggle
   3     a store whose D1 is in x + 4 or x + 5, the    the core masked the request with
         register domain in reset from x + 4, takes    ``reg_in_reset``, which rises three ``clk``
         a pending injection (CE_COUNT 1 after its     edges after the domain enters reset
         drain)
   ====  ============================================  ==============================================

2. Change
=========

The change is written as ``eco/lsq_eco2.patch`` of ``rtl/``, ``tb/`` and
``design.json``, applied after ``eco/lsq_eco1.patch`` to a copy in
``build/eco2``. The register domain resets its toggles by its own reset
alone. The core domain masks both requests with the register domain's
synchronized reset (``reg_domain_rst_n``) from the edge at which that domain
enters reset, copies the injection toggle into ``inject_ack_toggle`` while
either domain is in reset, and lets ``clear_seen`` follow the clear toggle
in every cycle. INJECT reads the toggle XOR the acknowledge, masked by the
core's synchronized reset (``core_rst_n``), which cancels a pending
injection a cycle before the acknowledge follows. A first version kept
``clear_seen`` and the acknowledge at zero while ``reg_in_reset`` was high,
and was replaced because ``reg_in_reset`` is also set by a core reset and
falls only at r + 3, so the acknowledge would have returned to zero after
every core reset and made an injection pending after an odd count.

The bench's ``registers`` run gains the directed cases of ``inject_reset``
(verification plan, section 3.6), written from the interface specification
and the fault report by another author than the RTL. A thirteenth run of
its own failed the sign-off command's ``design`` check (``bench/runs: 13
runs (at most 12)``), so the cases run inside ``registers``. On the release
1.2 RTL the run fails 16 checks, as the following lines show (each group
alone fails 8, 4 and 4).

.. code-block:: text

   BENCH FAIL cycle 4875 (61717503): arm at reg_clk edge r+2, core domain out of reset from edge r+2, first read after the arm: INJECT reads 0, expected 1
   BENCH FAIL cycle 5429 (68731143): core-domain reset after 1 injection(s) consumed since the last one, phase 0, read address taken at edge e+4 (e: the core domain enters reset, leaves it at e+8): INJECT reads 1, expected 0
   BENCH FAIL cycle 7545 (95519703): store data D1 in cycle x+4, register domain in reset from edge x+4, after the drain: CE_COUNT reads 1, expected 0
   BENCH FAIL cycle 8155 (103242303): 16 injection checks failed

On the patched copy all twelve runs pass. Run F2 (``make function-eco2``)
passed ``design``, ``bench``, ``coverage`` (100% of 704 lines, 98.86% of
263 branches) and ``mutants`` (30 of 30, 20 of 20 in control). The
four-state check passed on the patched copy with 0 unknown samples.

3. Netlist change
=================

``eco/lsq_eco2.tcl`` finds every gate by its connections and stops on any
other structure. It adds 3 cells (``u_ecc_log/eco2_request_off``, an
``or2_1`` of ``reg_in_reset`` and the inverted ``reg_domain_rst_n`` ahead of
the pending injection's NOR; ``u_ecc_log/eco2_ack_next``, a ``mux2_1`` at
``inject_ack_toggle``'s D; ``u_regs/eco2_inject_seen``, an ``and2_1`` of the
INJECT compare and ``core_rst_n``), moves the request toggles' reset pins
to ``reg_rst_n``, ``clear_seen``'s D to ``clear_toggle``, the first ECO's
``eco1_no_clear`` inputs to the inverted ``reg_domain_rst_n``, and the INJECT
read NAND's second input to the acknowledge. It removes ``u_ecc_log/_647_``,
``_649_`` and ``_334_`` and ``u_regs/_1720_``, which no longer have a load.

R24 is a fresh clone of commit 3d79c50 (release 1.2's clock stage), whose
first ``make -j2 final eco1`` stopped in synthesis when two ``do-yosys``
runs wrote one ``mem.json`` at once. Pulled to commit 7793769 (the flow's
synthesis serial) and started again in an empty folder, it built in 107.5
minutes. Its base and first ECO equal R18's: 66,670 cells and 602,503 um2,
and 66,723 cells, with the same flow slack (+0.135 and +0.128 ns of setup,
+0.049 ns of hold). Run T1 sourced both netlist changes on R24's
global-route database: the sign-off command's ``equiv`` check passed
against the patched synthesis, and with the first change alone it failed
on 119 registers. The first ECO's script, moved onto the shared
``eco/eco_edit.tcl``, gives the same netlist, DEF and chain table there
(md5 3cd0b8b2, 083fccc8, b6d9e172).

.. table:: Trials of the second ECO on R24's first-ECO database

   =====  ========  ===========================================  ============================================
   Run    Commit    Round                                        Result
   =====  ========  ===========================================  ============================================
   E15    956e186   round 1 sized 3 start cells for a path from  66,723 cells, flow setup +0.127 ns; frozen
                    ``test_mode`` through the register reset     placement would fail on the resized cells
                    synchronizer (+0.055 ns), round 2 added a
                    ``buf_8`` for 1.75 ns of slew on the INJECT
                    compare, whose new ``and2_1`` the settling
                    pass had pulled towards the core reset's
                    buffers
   E16    ee274c1   ``ECO_SIZING=0``, new gates beside their     66,722 cells, flow setup +0.128 ns, hold
                    loads: 21 nets changed, round 2 had          +0.049 ns; frozen 7 of 7 with 4 exceptions,
                    nothing to repair                            equiv, rtl, structure, crossings, placement
                                                                 pass; 3 cells added, 4 removed, 0 resized or
                                                                 moved, 22 nets rerouted
   =====  ========  ===========================================  ============================================

The ``test_mode`` path of E15 exists in the flow only, which times the test
pins as data inputs at the functional period. In the functional mode of
sign-off ``test_mode`` is held at 0, and in scan shift the path is timed at
40 ns.

4. Release run R25
==================

R25 is a fresh clone of commit ee274c1 into an empty build folder, built by
one ``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8`` from 15:01, with
no restart and no change to the clone. An earlier start at commit 956e186
was stopped after 24 minutes, when E15 showed the resized cells. Its stages ended
as given in the following table.

.. table:: Stage times of R25

   ======================  =====  ==================================================
   Stage                   End    Flow report
   ======================  =====  ==================================================
   scan                    15:03  51,205 cells from synthesis
   detailed placement      15:14
   clock tree              15:20
   global route            15:29
   detailed route          16:09
   ECO, two rounds         16:28
   final                   16:30  setup +0.135 ns, hold +0.049 ns, 66,670 cells
   first ECO, final        16:52  setup +0.128 ns, hold +0.049 ns, 66,723 cells
   second ECO, final       17:07  setup +0.128 ns, hold +0.049 ns, 66,722 cells
   sign-off S34, checks    17:10  SIGNOFF PASS, own checks pass
   sign-off S35, checks    17:56  SIGNOFF PASS, own checks pass
   ======================  =====  ==================================================

The final DEF of each level equals that of R24 and E16 (md5 d909de6a for
the base, 44caedc8 for the first ECO, f9a56bf9 for the second), so S33 and
S35 judged the same layout. The sign-off runs and the release runs ended as
follows.

.. code-block:: text

   S34: SIGNOFF PASS lsq: 30 passed; not applicable: frozen, rebuilt, levels, record
   S35: SIGNOFF PASS lsq_eco2: 31 passed; not applicable: rebuilt, levels, record
   S36: SIGNOFF PASS lsq: 31 passed; not applicable: frozen, rebuilt, levels
   S37: SIGNOFF PASS lsq_eco2: 32 passed; not applicable: rebuilt, levels

The main figures of the block that is handed over are given in the
following table, before and after the second ECO.

.. table:: Release 1.2 and release 1.2.1

   ==============================  ===============  ===============
   Figure                          Release 1.2      Release 1.2.1
                                   (S26)            (S35)
   ==============================  ===============  ===============
   setup slack, ss_100C_1v60       +0.133 ns        +0.133 ns
   hold slack, ff_n40C_1v95        +0.048 ns        +0.048 ns
   port skew, ss_100C_1v60         0.472 ns         0.472 ns
   worst clock slew, tt            103.10 ps        103.10 ps
   worst slew, ss_100C_1v60        0.663 ns         0.663 ns
   power on the workload           123.6 mW         123.6 mW
   clock power                     17.04 mW         17.05 mW
   cell area (sign-off)            613,261 um2      613,269 um2
   cells (flow)                    66,723           66,722
   registers                       7,759            7,759
   timed endpoints                 37,168           37,168
   ==============================  ===============  ===============

The worst setup path is the base's, from ``flush_sq_index[1]`` to the clock
gate of store entry 16, in both. The new gates' paths lie far from it: the
register domain's reset reaches the log from a ``reg_clk`` flop through the
synchronizer's mux, a full ``clk`` period in the functional mode.

The worst setup path of S35 (functional mode, ss_100C_1v60) is the base's,
shortened here to its data path.

.. code-block:: text

   Startpoint: flush_sq_index[1] (input port clocked by core_clk)
   Endpoint: u_store_addr_queue/g_entry[16].u_gate/u_cell
             (rising clock gating-check end-point clocked by core_clk)
                              5.7000    9.7412 ^ input external delay
     3   39.8950    0.0899    0.2156   10.0246 ^ input209/X (sky130_fd_sc_hd__buf_16)
     2    8.7863    0.2313    0.1402   11.7179 ^ u_order_check/_19199_/Y (sky130_fd_sc_hd__o21ai_2)
     2   35.0440    0.1262    0.1502   12.8049 v u_store_addr_queue/_720_/Y (sky130_fd_sc_hd__nand2_8)
     2  117.1798    0.6734    0.5746   14.0037 ^ u_store_addr_queue/_877_/Y (sky130_fd_sc_hd__nor2_8)
                                       14.0227   data arrival time
                             -0.4214   14.1560   library setup time
                                        0.1333   slack (MET)

R25's global route (base, ``flow/logs/5_1_global_route.log``) ended as
follows, the same as R18's.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            361809        165093           45.63%             0 /  0 /  0
   met2            411971        189440           45.98%             0 /  0 /  0
   met3            414415        146812           35.43%             0 /  0 /  0
   met4            262559         76838           29.27%             0 /  0 /  0
   Total          1450754        578183           39.85%             0 /  0 /  0

S35's routing, DRC and LVS items on the second ECO's block read as follows.

.. code-block:: text

   routing opens 0 of 66862 signal nets open
   routing shorts 0 shorts
   routing rules 0 violations
   antenna nets 0 nets break an antenna rule
   drc deck ran 236 KLayout rules; markers in build/signoff/lsq_eco2/drc
   drc gds/wires 0 shapes of the database are missing from the GDS
   lvs top/lsq compared 321394 instances, 67701 nets and 832 ports

5. Four-state check
===================

The four-state check (``scripts/xprop_tb.sv``) left ``cmt_store_ready``
unconnected, did not sample it after reset, and took the commit beat that
carries a store on ``cmt_ready`` alone. A copy of the RTL whose
``cmt_store_ready`` kept its value in reset (run X1) passed it with 0
unknown samples. The check now samples it and waits for both readies, and
on the same copy it fails as follows.

.. code-block:: text

   xprop_tb: 25.32 ns: cmt_store_ready is x
   FIGURE xprop_unknown_outputs 11
   xprop_tb: 11 unknown control output samples after reset
   check_xprop: FAIL

No other valid, ready or interrupt output was left out. The check passed on
the base RTL, on release 1.2's patched copy and on release 1.2.1's (978 core
cycles, 976 register cycles, 14 transfers, 0 unknown samples), and in R25's
make on the base and on the second ECO's copy (0 unknown samples on each).

6. Not done or not checked
==========================

- The flow's ECO round times ``test_mode`` and ``scan_enable`` as data
  inputs at the functional period, so the second ECO's rounds size nothing
  (``ECO_SIZING=0``). Sign-off times the path of E15 in scan shift only.
- No directed case reads INJECT in the first cycle of a core-domain reset
  with an injection pending, where the read's mask by ``core_rst_n`` acts,
  or performs a COUNT_CLEAR at the edge at which either domain enters or
  leaves reset.
- ``reg_in_reset`` still masks the pending injection in the core domain.
  It adds nothing that the register domain's synchronized reset does not,
  except one cycle at the end of a core-domain reset in which no store can
  be in D1, and it keeps the two registered reset copies in use.
- The views V9 were checked by ``make check-views-eco2`` only, as release
  1.2's were.
