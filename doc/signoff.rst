.. ==========================================================================
.. signoff.rst : sign-off report of lsq
.. ==========================================================================

============================
Melodica-LSQ sign-off report
============================

1. Design
=========

Melodica-LSQ is the load-store queue of one core of an automotive lockstep
pair. The block ``lsq`` holds 24 store entries and 48 load entries, with the
store data in two banks of three SRAM macros. It is hardened flat on
sky130hd, restricted to the foundry's approved cells, at 79 MHz, in an
L-shaped die of 3,060 x 1,530 um.

Release 1.2.2 is the block of run R28, a fresh clone of commit 8267abb
built in an empty folder by ``make -j2 final eco2 THREADS=8``. The make
builds the base (the flow of release 1.1 with setup repair at global route
aimed at +0.1 ns, and, from release 1.2.2, the diode counted as diffusion
only and a buffer beside each SRAM input pin whose driver lies over 100 um
away), the first ECO (the error log of release 1.2) on the base's final
database, and the second ECO (the injection and clear requests across
resets) on the first ECO's final database. ``make signoff-base`` and ``make
signoff-eco2`` with ``SIGNOFF_FLAGS=--record``, at commit 1eab900,
which changed no flow file, ran the sign-off command with its
configurations ``signoff/lsq.toml`` (the base, run S38) and
``signoff/lsq_eco2.toml`` (the second ECO, run S39), the project's own
checks and the clock report on both. The block that is handed over is the
second ECO's. The release runs (``--release``) ran on the same databases
at commit c54abe0 (documents only after 1eab900): S42 for the base and S43
for the second ECO.

``lsq_eco2`` includes the same locked limits as ``lsq``. It reads the copy
patched by both ECOs' patches, its bench and its synthesis from
``build/eco2``, and its ``[frozen]`` table starts from the first ECO's final
database and keeps the ports, pins, pin order, outline, placement and clock
tree. The four gates that the change leaves without a load are its only
exceptions. Its goals bound the cells added at 20 and the nets rerouted at
150.

Release 1.2.1 (run R25, commit ee274c1, S34 to S37), release 1.2 (run R18,
commit d2805d0, S25 to S28), release 1.1 (run R15, commit 8d55e45, S18 and
S19) and release 1.0 (run R10, commit 8a5cc25, SIGNOFF OPEN) are the earlier
releases. Section 2 gives the verdicts and main figures of release 1.2.2.
The per-check tables of sections 3 to 5 are those of release 1.1 (S19 and
R15), whose checks and items release 1.2.2 repeats; the records of the runs
give the changes.

2. Verdict
==========

The runs of release 1.2.2 ended with the following verdicts.

.. code-block:: text

   S38: SIGNOFF PASS lsq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   S39: SIGNOFF PASS lsq_eco2: 30 passed; not applicable: lock, rebuilt, levels, record
   S40: lock 3 of 3 items passed (lsq)
   S41: lock 2 of 2 items passed (lsq_eco2)
   S42: SIGNOFF PASS lsq: 30 passed; not applicable: lock, frozen, rebuilt, levels
   S43: SIGNOFF PASS lsq_eco2: 31 passed; not applicable: lock, rebuilt, levels
   S44: lock 3 of 3 items passed (lsq)
   S45: lock 2 of 2 items passed (lsq_eco2)

Both blocks are signed off, with an empty pending list. S38 and S39 ran in
a clone outside the project's parent folder, where no locked copy lies, so
``lock`` had nothing to compare there; S40 and S41 ran that check alone from
the project's checkout on the same commit. Both runs wrote their figures to
``runs/signoff.csv`` (``--record``). The release runs S42 and S43 compared
with them (``record``, 17 of 17 items each) and ran the faults marked for
release (``faults``, 6 of 6 each); S44 and S45 ran ``lock`` alone for them,
from the project's checkout at commit c54abe0. For the second ECO the
``frozen`` check passed with its four exceptions and no other change, and
``goals`` with 3 cells added and 30 nets rerouted against the bounds of 20
and 150. Setup and
hold are met at every corner in both modes. The least setup slack is
+0.175 ns in the base and +0.175 ns in the second ECO's block, and the
least hold slack +0.046 ns and +0.046 ns, at ss_100C_1v60 and
ff_n40C_1v95.

The main figures of the base and of the second ECO's block are given in
the following table, with release 1.2.1's block for comparison.

.. table:: Main figures of release 1.2.2

   ==================================  ===============  ===============  ===============
   Figure                              Release 1.2.1    Base (S38)       ECO 2 (S39)
                                       (S35)
   ==================================  ===============  ===============  ===============
   setup slack, ss_100C_1v60           +0.133 ns        +0.175 ns        +0.175 ns
   hold slack, ff_n40C_1v95            +0.048 ns        +0.046 ns        +0.046 ns
   port skew, ss_100C_1v60             0.472 ns         0.423 ns         0.423 ns
   worst register clock slew, tt       103.10 ps        102.51 ps        102.51 ps
   power on the workload               123.6 mW         123.2 mW         123.2 mW
   static IR drop                      0.42%            0.42%            0.42%
   cell area (sign-off)                613,269 um2      614,591 um2      615,238 um2
   registers                           7,759            7,758            7,759
   synthesized cells                   51,200           51,205           51,200
   antenna diodes                      4,053 (base)     5,582            5,607
   GDS antenna check, worst piece      21 over (A1)     97.1% (A4)       94.4% (A5)
   cells added, removed                3, 4                              3, 4
   cells resized, moved                0, 0                              0, 0
   nets rerouted                       22                                30
   ==================================  ===============  ===============  ===============

The second ECO's worst setup path is the base's own, from
``flush_sq_index[1]`` to the clock gate of store entry 16, which neither
change touches. The second ECO adds no register and no clock sink, and its
synthesized cell count is that of the patched copy, whose synthesis is only
the reference for equivalence.

3. Checks of the sign-off command
=================================

Each item of the run is one row of the tables below, named as the run's
report names it. The mode and corner are taken out of the item's name into
columns of their own, and a blank mode or corner means that the item does
not depend on one. A result of ``fail`` would be a miss, and S19 has none. A
result marked ``estimate`` rests on the SRAMs' typical-only timing view or
on the assumed macro power (section 6).

3.1 Function
------------

The function checks run the testbench on the RTL and on both netlists and
measure its coverage and mutants. Their items are given in the following
table.

.. table:: Function checks, run S19

   ========  ========================  ====  ======  ============================  ============  ======
   Check     Item                      Mode  Corner  Figure                        Limit         Result
   ========  ========================  ====  ======  ============================  ============  ======
   design    keys                                    0 missing                                   pass
   design    files                                   0 missing                                   pass
   design    platform                                sky130hd                                    pass
   design    macros                                  0 missing                                   pass
   design    ports                                   0 not scalar or packed                      pass
   design    clocks                                  0 incomplete                                pass
   design    resets                                  0 incomplete                                pass
   design    rtl/system_tasks                        0 outside assertions                        pass
   design    rtl/tool_switches                       0 places                                    pass
   design    bench/runs                              12 runs                       at most 12    pass
   design    bench/parameters                        0 overrides                                 pass
   design    bench/inside                            0 places                                    pass
   design    bench/dpi                               0 calls                                     pass
   design    bench/writes                            0 places                                    pass
   bench     run/test=workload                       BENCH PASS                                  pass
   bench     run/test=forward                        BENCH PASS                                  pass
   bench     run/test=order                          BENCH PASS                                  pass
   bench     run/test=flush                          BENCH PASS                                  pass
   bench     run/test=backpressure                   BENCH PASS                                  pass
   bench     run/test=ecc                            BENCH PASS                                  pass
   bench     run/test=axil                           BENCH PASS                                  pass
   bench     run/test=reset_core                     BENCH PASS                                  pass
   bench     run/test=reset_reg                      BENCH PASS                                  pass
   bench     run/test=reset_both                     BENCH PASS                                  pass
   bench     run/test=random,seed=1                  BENCH PASS                                  pass
   bench     run/test=random,seed=2                  BENCH PASS                                  pass
   bench     dut                                     lsq_tb.dut                                  pass
   bench     clock/clk                               12.66 ns applied              12.66 ns      pass
   bench     clock/reg_clk                           25.32 ns applied              25.32 ns      pass
   bench     reset                                   low 0.0437 to 4.21% of a run  under 50%     pass
   coverage  pragmas                                 0 places                                    pass
   coverage  lines                                   100%, 701 of 701              at least 90%  pass
   coverage  branches                                98.855%, 259 of 262           at least 90%  pass
   mutants   all                                     100%, 30 of 30                at least 85%  pass
   mutants   control                                 100%, 20 of 20                at least 70%  pass
   gatesim   synth/test=workload                     4 of 4 starts                               pass
   gatesim   synth/test=forward                      4 of 4 starts                               pass
   gatesim   synth/test=order                        4 of 4 starts                               pass
   gatesim   synth/test=flush                        4 of 4 starts                               pass
   gatesim   synth/test=backpressure                 4 of 4 starts                               pass
   gatesim   synth/test=ecc                          4 of 4 starts                               pass
   gatesim   synth/test=axil                         4 of 4 starts                               pass
   gatesim   synth/test=reset_core                   4 of 4 starts                               pass
   gatesim   synth/test=reset_reg                    4 of 4 starts                               pass
   gatesim   synth/test=reset_both                   4 of 4 starts                               pass
   gatesim   synth/test=random,seed=1                4 of 4 starts                               pass
   gatesim   synth/test=random,seed=2                4 of 4 starts                               pass
   gatesim   final/test=workload                     4 of 4 starts                               pass
   gatesim   final/test=forward                      4 of 4 starts                               pass
   gatesim   final/test=order                        4 of 4 starts                               pass
   gatesim   final/test=flush                        4 of 4 starts                               pass
   gatesim   final/test=backpressure                 4 of 4 starts                               pass
   gatesim   final/test=ecc                          4 of 4 starts                               pass
   gatesim   final/test=axil                         4 of 4 starts                               pass
   gatesim   final/test=reset_core                   4 of 4 starts                               pass
   gatesim   final/test=reset_reg                    4 of 4 starts                               pass
   gatesim   final/test=reset_both                   4 of 4 starts                               pass
   gatesim   final/test=random,seed=1                4 of 4 starts                               pass
   gatesim   final/test=random,seed=2                4 of 4 starts                               pass
   ========  ========================  ====  ======  ============================  ============  ======

3.2 Logic
---------

The logic checks compare the final netlist with the synthesized netlist and
with the RTL, and look at its structure and clock crossings. Their items are
given in the following table.

.. table:: Logic checks, run S19

   =========  ==================  ====  ======  =====================  =============  ======
   Check      Item                Mode  Corner  Figure                 Limit          Result
   =========  ==================  ====  ======  =====================  =============  ======
   size       mapped                            0 unmapped types                      pass
   size       cells                             47836 cells            at most 70050  pass
   equiv      ports                             same port bits                        pass
   equiv      outputs                           352 of 352 equal                      pass
   equiv      registers                         7758 of 7758 equal                    pass
   equiv      clocks                            7758 of 7758 equal                    pass
   equiv      resets                            7758 of 7758 equal                    pass
   equiv      macros                            342 of 342 equal                      pass
   rtl        ports                             same port bits                        pass
   rtl        outputs                           352 of 352 equal                      pass
   rtl        registers                         7785 of 7785 equal                    pass
   rtl        clocks                            7762 of 7762 equal                    pass
   rtl        resets                            7762 of 7762 equal                    pass
   rtl        macros                            342 of 342 equal                      pass
   structure  latch                             0 unlisted                            pass
   structure  loop                              0 unlisted                            pass
   structure  constant_output                   0 unlisted                            pass
   structure  unread_input                      0 unlisted                            pass
   structure  undriven                          0 unlisted                            pass
   structure  drivers                           0 unlisted                            pass
   structure  listed                            0 unmatched names                     pass
   crossings  clocked             func          0 unclocked registers                 pass
   crossings  unlisted            func          0 unlisted                            pass
   crossings  synchroniser/rst_n                2 crossings                           pass
   frozen                                       nothing frozen                        n/a
   =========  ==================  ====  ======  =====================  =============  ======

3.3 Constraints
---------------

The constraint checks hold the corners, the parasitics and the SDC of both
modes to the specification's limits. Their items are given in the following
table.

.. table:: Constraint checks, run S19

   ===========  ================  ==========  ============  ==========================  ================  ======
   Check        Item              Mode        Corner        Figure                      Limit             Result
   ===========  ================  ==========  ============  ==========================  ================  ======
   corners      typical                                     tt_025C_1v80                                  pass
   corners      used                                        0 unused                                      pass
   corners      supply                                      1.6 V                       at most 1.8 V     pass
   corners      files                         ss_100C_1v60  0 unsuitable                                  pass
   corners      files                         tt_025C_1v80  0 unsuitable                                  pass
   corners      files                         ff_n40C_1v95  0 unsuitable                                  pass
   corners      span              func                      1 slow, 1 fast              one of each       pass
   corners      cells             func                      2.92 times slower at slow   over 1            pass
   corners      wires             func                      861 pF slow, 688.8 pF fast                    pass
   corners      span              scan_shift                1 slow, 1 fast              one of each       pass
   corners      cells             scan_shift                2.92 times slower at slow   over 1            pass
   corners      wires             scan_shift                861 pF slow, 688.8 pF fast                    pass
   parasitics                                 ss_100C_1v60  0 of 66572 nets without                       pass
   parasitics                                 tt_025C_1v80  0 of 66572 nets without                       pass
   parasitics                                 ff_n40C_1v95  0 of 66572 nets without                       pass
   sdc          read              func                      holds at 3 corners                            pass
   sdc          no_help           func                      holds at 3 corners                            pass
   sdc          derate            func                      holds at 3 corners                            pass
   sdc          period            func                      holds at 3 corners                            pass
   sdc          uncertainty       func                      holds at 3 corners                            pass
   sdc          input_delay       func                      holds at 3 corners                            pass
   sdc          output_delay      func                      holds at 3 corners                            pass
   sdc          driver            func                      holds at 3 corners                            pass
   sdc          load              func                      holds at 3 corners                            pass
   sdc          read              scan_shift                holds at 3 corners                            pass
   sdc          no_help           scan_shift                holds at 3 corners                            pass
   sdc          derate            scan_shift                holds at 3 corners                            pass
   sdc          period            scan_shift                holds at 3 corners                            pass
   sdc          uncertainty       scan_shift                holds at 3 corners                            pass
   sdc          input_delay       scan_shift                holds at 3 corners                            pass
   sdc          output_delay      scan_shift                holds at 3 corners                            pass
   sdc          driver            scan_shift                holds at 3 corners                            pass
   sdc          load              scan_shift                holds at 3 corners                            pass
   sdc          target/clk                                  12.66 ns                    at most 12.66 ns  pass
   sdc          target/reg_clk                              25.32 ns                    at most 25.32 ns  pass
   sdc          unmatched                                   0 unmatched                                   pass
   constrained  views                                       0 without Liberty                             pass
   constrained  input_delay       func                      0 found                                       pass
   constrained  output_delay      func                      0 found                                       pass
   constrained  clock             func                      0 found                                       pass
   constrained  endpoints         func                      0 found                                       pass
   constrained  loops             func                      0 found                                       pass
   constrained  generated_clocks  func                      0 found                                       pass
   constrained  crossings         func                      all timed or bounded                          pass
   constrained  input_delay       scan_shift                0 found                                       pass
   constrained  output_delay      scan_shift                0 found                                       pass
   constrained  clock             scan_shift                0 found                                       pass
   constrained  endpoints         scan_shift                0 found                                       pass
   constrained  loops             scan_shift                0 found                                       pass
   constrained  generated_clocks  scan_shift                0 found                                       pass
   constrained  crossings         scan_shift                all timed or bounded                          pass
   constrained  inputs                                      0 found                                       pass
   constrained  port_hold                                   0 found                                       pass
   constrained  held                                        0 found                                       pass
   constrained  registers                                   0 found                                       pass
   exceptions   reasons                                     0 of 4 without reason                         pass
   exceptions   paths                                       0 of 4 unmatched                              pass
   exceptions   blanket                                     none                                          pass
   ===========  ================  ==========  ============  ==========================  ================  ======

3.4 Slack
---------

Slack is timed in both modes at each corner, on parasitics that the command
extracts from the final layout. The worst slack of each kind is given in the
following table.

.. table:: Slack checks, run S19

   =====  ============  ==========  ============  ===========  =============  ==============
   Check  Item          Mode        Corner        Figure       Limit          Result
   =====  ============  ==========  ============  ===========  =============  ==============
   slack  recovery      func        ss_100C_1v60  7.2752 ns    at least 0 ns  pass
   slack  setup         func        ss_100C_1v60  0.077101 ns  at least 0 ns  pass, estimate
   slack  output_setup  func        ss_100C_1v60  2.2982 ns    at least 0 ns  pass
   slack  removal       func        ss_100C_1v60  0.82127 ns   at least 0 ns  pass
   slack  hold          func        ss_100C_1v60  0.31078 ns   at least 0 ns  pass, estimate
   slack  output_hold   func        ss_100C_1v60  0.58108 ns   at least 0 ns  pass
   slack  pulse_width   func        ss_100C_1v60  4.5354 ns    at least 0 ns  pass, estimate
   slack  min_period    func        ss_100C_1v60  10.869 ns    at least 0 ns  pass, estimate
   slack  recovery      func        tt_025C_1v80  9.6351 ns    at least 0 ns  pass
   slack  setup         func        tt_025C_1v80  3.0593 ns    at least 0 ns  pass, estimate
   slack  output_setup  func        tt_025C_1v80  4.1257 ns    at least 0 ns  pass
   slack  removal       func        tt_025C_1v80  0.38089 ns   at least 0 ns  pass
   slack  hold          func        tt_025C_1v80  0.10303 ns   at least 0 ns  pass, estimate
   slack  output_hold   func        tt_025C_1v80  0.29971 ns   at least 0 ns  pass
   slack  pulse_width   func        tt_025C_1v80  5.2291 ns    at least 0 ns  pass, estimate
   slack  min_period    func        tt_025C_1v80  10.869 ns    at least 0 ns  pass, estimate
   slack  recovery      func        ff_n40C_1v95  10.592 ns    at least 0 ns  pass
   slack  setup         func        ff_n40C_1v95  4.3168 ns    at least 0 ns  pass, estimate
   slack  output_setup  func        ff_n40C_1v95  4.8086 ns    at least 0 ns  pass
   slack  removal       func        ff_n40C_1v95  0.22468 ns   at least 0 ns  pass
   slack  hold          func        ff_n40C_1v95  0.044493 ns  at least 0 ns  pass, estimate
   slack  output_hold   func        ff_n40C_1v95  0.18569 ns   at least 0 ns  pass
   slack  pulse_width   func        ff_n40C_1v95  5.3301 ns    at least 0 ns  pass, estimate
   slack  min_period    func        ff_n40C_1v95  10.869 ns    at least 0 ns  pass, estimate
   slack  recovery      scan_shift  ss_100C_1v60  18.317 ns    at least 0 ns  pass
   slack  setup         scan_shift  ss_100C_1v60  15.934 ns    at least 0 ns  pass, estimate
   slack  output_setup  scan_shift  ss_100C_1v60  19.935 ns    at least 0 ns  pass
   slack  removal       scan_shift  ss_100C_1v60  0.66039 ns   at least 0 ns  pass
   slack  hold          scan_shift  ss_100C_1v60  0.31078 ns   at least 0 ns  pass, estimate
   slack  output_hold   scan_shift  ss_100C_1v60  0.58356 ns   at least 0 ns  pass
   slack  pulse_width   scan_shift  ss_100C_1v60  18.205 ns    at least 0 ns  pass, estimate
   slack  min_period    scan_shift  ss_100C_1v60  38.209 ns    at least 0 ns  pass, estimate
   slack  recovery      scan_shift  tt_025C_1v80  20.801 ns    at least 0 ns  pass
   slack  setup         scan_shift  tt_025C_1v80  17.502 ns    at least 0 ns  pass, estimate
   slack  output_setup  scan_shift  tt_025C_1v80  21.764 ns    at least 0 ns  pass
   slack  removal       scan_shift  tt_025C_1v80  0.29828 ns   at least 0 ns  pass
   slack  hold          scan_shift  tt_025C_1v80  0.10303 ns   at least 0 ns  pass, estimate
   slack  output_hold   scan_shift  tt_025C_1v80  0.30108 ns   at least 0 ns  pass
   slack  pulse_width   scan_shift  tt_025C_1v80  18.899 ns    at least 0 ns  pass, estimate
   slack  min_period    scan_shift  tt_025C_1v80  38.209 ns    at least 0 ns  pass, estimate
   slack  recovery      scan_shift  ff_n40C_1v95  21.802 ns    at least 0 ns  pass
   slack  setup         scan_shift  ff_n40C_1v95  18.103 ns    at least 0 ns  pass, estimate
   slack  output_setup  scan_shift  ff_n40C_1v95  22.448 ns    at least 0 ns  pass
   slack  removal       scan_shift  ff_n40C_1v95  0.1859 ns    at least 0 ns  pass
   slack  hold          scan_shift  ff_n40C_1v95  0.044493 ns  at least 0 ns  pass, estimate
   slack  output_hold   scan_shift  ff_n40C_1v95  0.18617 ns   at least 0 ns  pass
   slack  pulse_width   scan_shift  ff_n40C_1v95  19 ns        at least 0 ns  pass, estimate
   slack  min_period    scan_shift  ff_n40C_1v95  38.209 ns    at least 0 ns  pass, estimate
   =====  ============  ==========  ============  ===========  =============  ==============

3.5 Clocks and electrical
-------------------------

The clock checks measure the trees, the clock slew at the typical corner and
the spread of clock arrival at the port registers. The electrical checks
hold slew, capacitance and fanout to the Liberty and SDC limits. Their items
are given in the following table.

.. table:: Clock and electrical checks, run S19

   ==========  ==================  ==========  ============  ==========================  =================  ==============
   Check       Item                Mode        Corner        Figure                      Limit              Result
   ==========  ==================  ==========  ============  ==========================  =================  ==============
   clocks      tree                func                      7770 clock pins                                pass
   clocks      port_skew/reg_clk   func        ss_100C_1v60  0.22081 ns, 0 of 173 over   at most 0.7596 ns  pass
   clocks      port_skew/core_clk  func        ss_100C_1v60  0.46523 ns, 0 of 1131 over  at most 0.5 ns     pass
   clocks      slew                func        tt_025C_1v80  104.96 ps, 0 of 7758 over   at most 150 ps     pass
   clocks      port_skew/reg_clk   func        tt_025C_1v80  0.12146 ns, 0 of 173 over   at most 0.7596 ns  pass
   clocks      port_skew/core_clk  func        tt_025C_1v80  0.23798 ns, 0 of 1131 over  at most 0.5 ns     pass
   clocks      port_skew/reg_clk   func        ff_n40C_1v95  0.081222 ns, 0 of 173 over  at most 0.7596 ns  pass
   clocks      port_skew/core_clk  func        ff_n40C_1v95  0.16153 ns, 0 of 1131 over  at most 0.5 ns     pass
   clocks      tree                scan_shift                7770 clock pins                                pass
   clocks      port_skew/scan_clk  scan_shift  ss_100C_1v60  0.4668 ns, 0 of 1380 over   at most 1.2 ns     pass
   clocks      slew                scan_shift  tt_025C_1v80  104.96 ps, 0 of 7758 over   at most 150 ps     pass
   clocks      port_skew/scan_clk  scan_shift  tt_025C_1v80  0.23945 ns, 0 of 1380 over  at most 1.2 ns     pass
   clocks      port_skew/scan_clk  scan_shift  ff_n40C_1v95  0.16089 ns, 0 of 1380 over  at most 1.2 ns     pass
   electrical  slew                func        ss_100C_1v60  0 over, worst 0.6696 ns     at most 0.75 ns    pass
   electrical  capacitance         func        ss_100C_1v60  0 over, worst 23.53 fF      at most 27.56 fF   pass, estimate
   electrical  fanout              func        ss_100C_1v60  0 over, worst 2             at most 4          pass
   electrical  slew                func        tt_025C_1v80  0 over, worst 0.4322 ns     at most 0.75 ns    pass
   electrical  capacitance         func        tt_025C_1v80  0 over, worst 22.58 fF      at most 27.56 fF   pass, estimate
   electrical  fanout              func        tt_025C_1v80  0 over, worst 2             at most 4          pass
   electrical  slew                func        ff_n40C_1v95  0 over, worst 0.2918 ns     at most 0.75 ns    pass
   electrical  capacitance         func        ff_n40C_1v95  0 over, worst 20.36 fF      at most 27.56 fF   pass, estimate
   electrical  fanout              func        ff_n40C_1v95  0 over, worst 2             at most 4          pass
   electrical  slew                scan_shift  ss_100C_1v60  0 over, worst 0.6696 ns     at most 0.75 ns    pass
   electrical  capacitance         scan_shift  ss_100C_1v60  0 over, worst 23.53 fF      at most 27.56 fF   pass, estimate
   electrical  fanout              scan_shift  ss_100C_1v60  0 over, worst 2             at most 4          pass
   electrical  slew                scan_shift  tt_025C_1v80  0 over, worst 0.4322 ns     at most 0.75 ns    pass
   electrical  capacitance         scan_shift  tt_025C_1v80  0 over, worst 22.58 fF      at most 27.56 fF   pass, estimate
   electrical  fanout              scan_shift  tt_025C_1v80  0 over, worst 2             at most 4          pass
   electrical  slew                scan_shift  ff_n40C_1v95  0 over, worst 0.2918 ns     at most 0.75 ns    pass
   electrical  capacitance         scan_shift  ff_n40C_1v95  0 over, worst 20.36 fF      at most 27.56 fF   pass, estimate
   electrical  fanout              scan_shift  ff_n40C_1v95  0 over, worst 2             at most 4          pass
   electrical  port_buffers                                  0 unbuffered ports                             pass
   ==========  ==================  ==========  ============  ==========================  =================  ==============

3.6 Layout
----------

The layout checks cover placement, the macros, the power grid, routing,
antenna rules, power and static IR drop. Power is simulated on the
``workload`` run of the testbench, and the drop is computed from it with
ideal supplies at the 110 met5 strap ends of each net. The items are given
in the following table.

.. table:: Layout checks, run S19

   =========  =========================================  ====  ============  ========================  =============  ==============
   Check      Item                                       Mode  Corner        Figure                    Limit          Result
   =========  =========================================  ====  ============  ========================  =============  ==============
   placement  placed                                                         0 unplaced                               pass
   placement  inside                                                         0 outside the die                        pass
   placement  legal                                                          clean                                    pass
   placement  taps                                                           13.8 um                   at most 15 um  pass
   macros     inside                                                         0 outside the die                        pass
   macros     on_grid                                                        0 off grid                               pass
   macros     overlap                                                        0 overlaps                               pass
   macros     supply/sky130_sram_1kbyte_1rw1r_32x256_8                       0 faults                                 pass
   macros     lef/sky130_sram_1kbyte_1rw1r_32x256_8                          0 differences                            pass
   macros     liberty/sky130_sram_1kbyte_1rw1r_32x256_8                      0 differences                            pass
   macros     model/sky130_sram_1kbyte_1rw1r_32x256_8                        0 differences                            pass
   grid       nets                                                           0 missing                                pass
   grid       pins                                                           0 unconnected                            pass
   grid       ports                                                          0 crossed                                pass
   grid       fed/VDD                                                        fed                                      pass
   grid       connected/VDD                                                  0 cut off                                pass
   grid       fed/VSS                                                        fed                                      pass
   grid       connected/VSS                                                  0 cut off                                pass
   routing    inside                                                         0 outside the die                        pass
   routing    opens                                                          0 of 66800 nets open                     pass
   routing    rules                                                          0 violations                             pass
   routing    shorts                                                         0 shorts                                 pass
   routing    top_layer                                                      0 nets above met4                        pass
   routing    top_supply_layer                                               0 nets above met5                        pass
   antenna    nets                                                           0 nets                                   pass
   power      annotated                                                      100% of pins              at least 95%   pass
   power      total                                      func  tt_025C_1v80  123.5 mW on the workload                 pass, estimate
   power      period/clk                                                     12.66 ns in both                         pass
   power      period/reg_clk                                                 25.32 ns in both                         pass
   ir         drop/VDD                                   func  tt_025C_1v80  0.42261%, 7.61 mV         at most 3%     pass, estimate
   ir         drop/VSS                                   func  tt_025C_1v80  0.40394%, 7.27 mV         at most 3%     pass, estimate
   =========  =========================================  ====  ============  ========================  =============  ==============

The command's ``antenna`` check runs ``check_antennas`` on the database,
which reads the gate and diffusion areas of the masters in it: the run-time
LEFs' (the SRAM input pins with 0.06 um2, the diode with no gate area since
release 1.2.2) and no metal or gate inside a macro. The own check
``check-antennas`` (section 4) holds the GDS itself to the same rule, and
S38 and S39 show it failing on a planted fault.

3.7 Decks
---------

DRC and LVS run the kit's decks on the GDS, with the SRAMs as black boxes.
Their items are given in the following table.

.. table:: Deck checks, run S19

   =====  =======================================  ====  ======  =======================================  =====  ==============
   Check  Item                                     Mode  Corner  Figure                                   Limit  Result
   =====  =======================================  ====  ======  =======================================  =====  ==============
   drc    gds/wires                                              0 missing shapes                                pass
   drc    gds/cells                                              0 differences                                   pass
   drc    deck                                                   236 rules run                                   pass
   lvs    gds/wires                                              0 missing shapes                                pass
   lvs    gds/cells                                              0 differences                                   pass
   lvs    gds/macros                                             0 differences                                   pass
   lvs    macro/sky130_sram_1kbyte_1rw1r_32x256_8                0 faults at the edge                            pass
   lvs    opens                                                  0 opens                                         pass, estimate
   lvs    shorts                                                 0 shorts                                        pass, estimate
   lvs    cell_pins                                              0 unlabelled                                    pass
   lvs    ports                                                  0 port faults                                   pass, estimate
   lvs    devices                                                0 outside cells                                 pass
   lvs    top/lsq                                                321264 instances, 67639 nets, 832 ports         pass, estimate
   =====  =======================================  ====  ======  =======================================  =====  ==============

3.8 Project
-----------

The project checks cover the locked files, the goals of the specification's
limits, the planted faults of the own checks and the record of the main
figures. S19 compared the 15 main figures with the values that S18 wrote to
``runs/signoff.csv``, and each was equal. The items are given in the
following table.

.. table:: Project checks, run S19

   =======  ==============================  ====  ======  ===============================  ===================  ======
   Check    Item                            Mode  Corner  Figure                           Limit                Result
   =======  ==============================  ====  ======  ===============================  ===================  ======
   lock     files                                         0 of 1 changed                                        pass
   lock     limits                                        0 not included                                        pass
   goals    bench_loads_per_cycle                         1.991                            at least 1.95        pass
   goals    bench_stores_per_cycle                        0.995                            at least 0.98        pass
   goals    bench_drains_per_cycle                        0.995                            at least 0.98        pass
   goals    die_area_um2                                  4681800 um2                      at most 4700000 um2  pass
   faults   excluded_cell_in_final_netlist                caught, exit 2                                        pass
   faults   bvalid_not_reset                              caught, exit 2                                        pass
   faults   hold_buffers_over_share                       caught, exit 2                                        pass
   faults   utilization_over_bound                        caught, exit 2                                        pass
   faults   scan_enable_tied_low                          caught, exit 2                                        pass
   rebuilt                                                no view listed                                        n/a
   levels                                                 no hardened macro                                     n/a
   record   listed                                        0 not in runs/signoff.csv                             pass
   record   measured                                      0 not measured                                        pass
   record   bench_drains_per_cycle                        0.995, recorded 0.995            within 0.0199        pass
   record   bench_loads_per_cycle                         1.991, recorded 1.991            within 0.0398        pass
   record   bench_stores_per_cycle                        0.995, recorded 0.995            within 0.0199        pass
   record   cell_area_um2                                 6.1225e+05, recorded 6.1225e+05  within 1.22e+04      pass
   record   core_area_um2                                 4.5804e+06, recorded 4.5804e+06  within 9.16e+04      pass
   record   die_area_um2                                  4.6818e+06, recorded 4.6818e+06  within 9.36e+04      pass
   record   excepted_endpoints                            0, recorded 0                    within 0.02          pass
   record   exceptions                                    4, recorded 4                    within 0.02          pass
   record   hold_slack_ns                                 0.044493, recorded 0.044493      within 0.253         pass
   record   period_ns                                     12.66, recorded 12.66            within 0.253         pass
   record   power_mw                                      123.49, recorded 123.49          within 2.47          pass
   record   setup_slack_ns                                0.077101, recorded 0.077101      within 0.253         pass
   record   synth_cells                                   51205, recorded 51205            within 1.02e+03      pass
   record   timed_endpoints                               37164, recorded 37164            within 743           pass
   record   wire_length_um                                4.1826e+06, recorded 4.1826e+06  within 8.37e+04      pass
   =======  ==============================  ====  ======  ===============================  ===================  ======

4. Own checks
=============

The project's own checks cover the targets that the sign-off command does
not measure. ``make signoff`` runs them right after the command, whatever
its verdict, and fails if the command or any own check fails. The figures of
the make of S39, on the final database, GDS, netlist and patched RTL of the
second ECO that S39 also judged, are given in the following table. The
antenna check ran by its own make target on the same files (run A5), since
the Makefile's list of own checks lacked it at that commit.

.. table:: Own checks of the second ECO's block, release 1.2.2

   =================  ==========  ======  ==========================================  ============  ======
   Target             Mode        Corner  Figure                                      Limit         Result
   =================  ==========  ======  ==========================================  ============  ======
   check-scan         scan_shift          8 chains, 7759 of 7759 flops, 0 mismatches  0 mismatches  pass
   check-xprop        func                0 unknown outputs in 978 core cycles        0 unknown     pass
   check-hold-share                       2.03%, 2444 buffers, 12232 of 601207 um2    under 8%      pass
   check-utilization                      52.2% of the L core                         at most 62%   pass
   check-cells-final                      0 excluded of 323728 kit instances          0 excluded    pass
   check-antennas                         0 pieces over, worst 94.4% (met1), A5       0 over        pass
   =================  ==========  ======  ==========================================  ============  ======

``check-scan`` shifts the chains' bits at 40 ns, with ``test_mode`` and
``scan_enable`` high, in a simulation of the final netlist on logic models
of the cells without delays. ``check-xprop`` simulates the RTL patched by
both ECOs with four-state logic through 978 core cycles, 976 register
cycles and 14 transfers, and samples every valid, ready, interrupt and scan
output, ``cmt_store_ready`` included. ``check-utilization`` counts the
standard cells, the taps (36032 um2) and the macros (1144275 um2) over the
3415215 um2 of the L core. The command's ``utilisation_pct`` of 39.2%
counts over the bounding box instead. The hold buffers are all
``clkbuf_2``, because no delay cell is approved. ``check-antennas`` holds
the GDS to the technology LEF's antenna rule with the gates and metal inside
the macros as drawn and each driver or diode counted from the layer that
joins it (verification plan, section 6.2); its only piece above 90% of its
limit is the met1 of ``u_load_queue/net20737``, at 378 against 400. The
base's own checks in the make of S38 passed with 7802 bits and 0
mismatches, 0 unknown outputs, 2.04% of hold buffers (12232 of 600622
um2), 52.1% and 0 excluded of 323657 instances, and its antenna check (A4)
with no piece over its limit and one at 97.1%.

5. Clock report
===============

``make clock-report`` times the final database with
``flow/clock_report.tcl`` in one OpenROAD run per corner, each with that
corner's cell view, the SRAM's typical view, the flow's extraction and the
functional SDC. ``make signoff`` runs it after the own checks, and the
figures below come from the make of run S18 on R15's final database. Every
arrival is the late arrival of the rising clock edge at the pin, so it
includes the SDC's 5% late derate and stands 5% above the underated delay of
the tree.

5.1 Insertion delay
-------------------

The registers are grouped by the clock port at the root of their clock pin
and by whether a clock gate lies on the way. The arrivals of each group are
given in the following table.

.. table:: Insertion delay by branch, run R15 (clock report of S18)

   ====================  ====  ============  ========  ========  ========  ========
   Branch                Pins  Corner        Least     Mean      Greatest  Spread
   ====================  ====  ============  ========  ========  ========  ========
   ``core_clk`` ungated  3382  ss_100C_1v60  3.631 ns  4.072 ns  4.439 ns  0.809 ns
   ``core_clk`` ungated  3382  tt_025C_1v80  2.050 ns  2.289 ns  2.485 ns  0.435 ns
   ``core_clk`` ungated  3382  ff_n40C_1v95  1.358 ns  1.510 ns  1.638 ns  0.280 ns
   ``core_clk`` gated    4200  ss_100C_1v60  3.542 ns  4.014 ns  4.586 ns  1.045 ns
   ``core_clk`` gated    4200  tt_025C_1v80  1.943 ns  2.203 ns  2.527 ns  0.584 ns
   ``core_clk`` gated    4200  ff_n40C_1v95  1.279 ns  1.443 ns  1.655 ns  0.376 ns
   ``reg_clk``           176   ss_100C_1v60  3.867 ns  3.970 ns  4.201 ns  0.334 ns
   ``reg_clk``           176   tt_025C_1v80  2.118 ns  2.175 ns  2.304 ns  0.186 ns
   ``reg_clk``           176   ff_n40C_1v95  1.407 ns  1.445 ns  1.530 ns  0.124 ns
   SRAM clock pins       12    ss_100C_1v60  3.186 ns  3.980 ns  4.378 ns  1.192 ns
   SRAM clock pins       12    tt_025C_1v80  1.796 ns  2.237 ns  2.443 ns  0.646 ns
   SRAM clock pins       12    ff_n40C_1v95  1.184 ns  1.471 ns  1.600 ns  0.416 ns
   ====================  ====  ============  ========  ========  ========  ========

5.2 Port registers
------------------

The clock report finds the port registers by tracing from the ports through
the combinational cells of the database. It finds 1,115 on ``clk`` and 174
on ``reg_clk``, where the sign-off command counts 1,131 and 173 and times
without derate, so its port skew items in section 3.5 differ from these
figures. The offset is the greater distance of the least or greatest arrival
from the mean. The figures are given in the following table.

.. table:: Port register arrival, run R15 (clock report of S18)

   ============  ====  ============  ========  ========  ========  ========
   Clock         Pins  Corner        Least     Mean      Greatest  Offset
   ============  ====  ============  ========  ========  ========  ========
   ``core_clk``  1115  ss_100C_1v60  3.663 ns  4.110 ns  4.431 ns  0.447 ns
   ``core_clk``  1115  tt_025C_1v80  2.067 ns  2.308 ns  2.484 ns  0.242 ns
   ``core_clk``  1115  ff_n40C_1v95  1.369 ns  1.520 ns  1.637 ns  0.151 ns
   ``reg_clk``   174   ss_100C_1v60  3.867 ns  3.970 ns  4.201 ns  0.231 ns
   ``reg_clk``   174   tt_025C_1v80  2.118 ns  2.176 ns  2.304 ns  0.128 ns
   ``reg_clk``   174   ff_n40C_1v95  1.407 ns  1.446 ns  1.530 ns  0.085 ns
   ============  ====  ============  ========  ========  ========  ========

The greatest offset on ``core_clk``, 0.447 ns at ss_100C_1v60, stays within
the 0.5 ns limit of the port skew item even with the derate.

5.3 Cost of the clock derate
----------------------------

The report times the worst slack once with the SDC's derate and once with
the derate removed from the clock paths only, so the difference is what the
derate on the insertion delay costs. Setup is taken at the slow and typical
corners and hold at the fast corner. The slacks cover paths through the
SRAMs, so they are estimates (section 6). They are given in the following
table.

.. table:: Worst slack with and without clock derate, run R15 (clock report of S18)

   ============  =====  ===========  ========  ========
   Corner        Slack  With derate  Without   Cost
   ============  =====  ===========  ========  ========
   ss_100C_1v60  setup  0.081 ns     0.395 ns  0.313 ns
   tt_025C_1v80  setup  3.062 ns     3.236 ns  0.174 ns
   ff_n40C_1v95  hold   0.046 ns     0.134 ns  0.088 ns
   ============  =====  ===========  ========  ========

5.4 SRAM read-data loads
------------------------

The worst load on the read-data pins of each macro, against the 27.56 fF
limit of the SRAM's Liberty view, is given in the following table. The worst
pin of each macro is the same at all three corners, except ``dout1[0]`` of
``u_bank_b_check`` at tt_025C_1v80 and ff_n40C_1v95 and ``dout1[17]`` of
``u_bank_b_low`` at tt_025C_1v80, where the load in the table is that pin's.

.. table:: SRAM read-data loads, run R15 (clock report of S18)

   ==================  ===============  ============  ============  ============  ============
   Macro               Worst pin at ss  ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95  Margin at ss
   ==================  ===============  ============  ============  ============  ============
   ``u_bank_a_check``  ``dout1[3]``     18.10 fF      17.85 fF      16.00 fF      34%
   ``u_bank_a_high``   ``dout1[0]``     15.80 fF      14.60 fF      13.57 fF      43%
   ``u_bank_a_low``    ``dout1[12]``    19.41 fF      18.66 fF      17.27 fF      30%
   ``u_bank_b_check``  ``dout1[11]``    18.90 fF      17.66 fF      15.99 fF      31%
   ``u_bank_b_high``   ``dout1[22]``    23.44 fF      21.34 fF      19.74 fF      15%
   ``u_bank_b_low``    ``dout1[25]``    23.53 fF      22.58 fF      20.36 fF      15%
   ==================  ===============  ============  ============  ============  ============

Every pin is within the limit at every corner. The least margin is that of
``u_bank_b_low`` ``dout1[25]``, whose 23.53 fF at ss_100C_1v60 is also the
worst capacitance item of section 3.5. ``u_bank_b_high`` ``dout1[22]``
follows at 23.44 fF, and both margins round to 15%. The limit comes from the
typical-only view, so every margin in the table is an estimate.

6. Estimates
============

The kit gives the SRAM macro a timing view at tt_025C_1v80 only. The flow
and the sign-off command use it at every corner, with a 10% derate on the
macro arcs in place of the 5% of the cells. Every setup and hold figure
covers the paths through the macros, and the minimum period and pulse width
checks include the macros' clock pins, so those rows of section 3.4 are
estimates. The capacitance limit of the macros' read-data pins (27.56 fF)
comes from the same view, so the capacitance rows and the loads of
section 5.4 are estimates too.

Power and IR drop rest on an assumed macro power. Of the 123.5 mW of S19,
the six macros take 48.4 mW, of which 18.4 mW comes from their typical view
and 30.0 mW from the 5 mW per macro of the specification's limits. The
static drop of 0.42% on ``VDD`` and 0.40% on ``VSS`` is computed from that
power, so it is an estimate as well.

LVS treats the SRAMs as black boxes and compares the wiring only up to their
pins, so its comparison rows count as estimates. DRC does not look inside
the macros either.

7. Pending list
===============

The pending list is empty. Commit 8d55e45 removes ``signoff/pending``, so
S34 to S37, like S18 and S19, could hold no item open, and every item that
they judged passed on its own figure.

8. Not run
==========

The report's list of checks that were not run is empty for S19. Three checks
had nothing to judge, for the reasons given in the following table.

.. table:: Checks without a result, run S19

   =======  ==================================================
   Check    Reason
   =======  ==================================================
   frozen   the configuration freezes nothing
   rebuilt  no committed view is compared with a rebuilt one
   levels   no macro is a hardened block of this project
   =======  ==================================================

S19 applied the release bars and checked the outline goal on
``die_area_um2``, which passed. The own checks and the clock report ran in
the make of S18, after the command, and not in S19. The clock report times
the functional mode only.

The command's notes name what its checks left out, as follows:

* equivalence to the synthesized netlist and to the RTL was proved only with
  ``scan_enable`` = 0 and ``test_mode`` = 0, and the eight scan outputs were
  not compared
* crossings were searched in ``func`` only, because ``scan_shift`` only
  shifts the chains
* power leaves out glitches, because the activity comes from a simulation
  without cell delays
* DRC did not check density, and neither DRC nor LVS looked inside the SRAMs
* the router's checker skips some LEF58_ENCLOSURE rules of the LEF

Scan capture is not a signed-off mode of the block.
