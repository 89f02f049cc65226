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

The figures below come from the whole sign-off run S5, made by
``signoff run signoff/lsq.toml`` (version 1.6d) on the final database of
run R3 (RTL 2b1ef07, flow commit 07ab901, 63,031 cells). The configuration
is that of commit 0a835ee, with the pending list of the commit that follows
it. The project's own checks were run by their make targets on the same
database and netlist.

2. Verdict
==========

S5 ended with the following verdict and figures.

.. code-block:: text

   SIGNOFF OPEN lsq (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, record
   figures: bench_loads_per_cycle=1.991 bench_stores_per_cycle=0.995 bench_drains_per_cycle=0.995 synth_cells=51205 die_area_um2=4.6818e+06 core_area_um2=4.5804e+06 cell_area_um2=5.7966e+05 wire_length_um=4.1026e+06 power_mw=120.64 period_ns=12.66 setup_slack_ns=0.16023 hold_slack_ns=0.042485 timed_endpoints=37164 exceptions=4 excepted_endpoints=0

The block is not signed off. Of the 34 checks, 28 pass and four have
nothing to judge. The clocks and electrical checks are open, because every
item that fails in them stands on the pending list (section 6). Setup and
hold are met at every corner in both modes, and DRC, LVS, the antenna rules
and the static IR drop pass.

3. Checks of the sign-off command
=================================

Each item of the run is one row of the tables below, named as the run's
report names it. The mode and corner are taken out of the item's name into
columns of their own, and a blank mode or corner means that the item does
not depend on one. A result of ``open`` is a miss that stands on the pending
list. A result marked ``estimate`` rests on the SRAMs' typical-only timing
view or on the assumed macro power (section 5).

3.1 Function
------------

The function checks run the testbench on the RTL and on both netlists and
measure its coverage and mutants. Their items are given in the following
table.

.. table:: Function checks, run S5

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

.. table:: Logic checks, run S5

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

.. table:: Constraint checks, run S5

   ===========  ================  ==========  ============  ============================  ================  ======
   Check        Item              Mode        Corner        Figure                        Limit             Result
   ===========  ================  ==========  ============  ============================  ================  ======
   corners      typical                                     tt_025C_1v80                                    pass
   corners      used                                        0 unused                                        pass
   corners      supply                                      1.6 V                         at most 1.8 V     pass
   corners      files                         ss_100C_1v60  0 unsuitable                                    pass
   corners      files                         tt_025C_1v80  0 unsuitable                                    pass
   corners      files                         ff_n40C_1v95  0 unsuitable                                    pass
   corners      span              func                      1 slow, 1 fast                one of each       pass
   corners      cells             func                      2.9 times slower at slow      over 1            pass
   corners      wires             func                      841.6 pF slow, 673.9 pF fast                    pass
   corners      span              scan_shift                1 slow, 1 fast                one of each       pass
   corners      cells             scan_shift                2.9 times slower at slow      over 1            pass
   corners      wires             scan_shift                841.6 pF slow, 673.9 pF fast                    pass
   parasitics                                 ss_100C_1v60  0 of 62947 nets without                         pass
   parasitics                                 tt_025C_1v80  0 of 62947 nets without                         pass
   parasitics                                 ff_n40C_1v95  0 of 62947 nets without                         pass
   sdc          read              func                      holds at 3 corners                              pass
   sdc          no_help           func                      holds at 3 corners                              pass
   sdc          derate            func                      holds at 3 corners                              pass
   sdc          period            func                      holds at 3 corners                              pass
   sdc          uncertainty       func                      holds at 3 corners                              pass
   sdc          input_delay       func                      holds at 3 corners                              pass
   sdc          output_delay      func                      holds at 3 corners                              pass
   sdc          driver            func                      holds at 3 corners                              pass
   sdc          load              func                      holds at 3 corners                              pass
   sdc          read              scan_shift                holds at 3 corners                              pass
   sdc          no_help           scan_shift                holds at 3 corners                              pass
   sdc          derate            scan_shift                holds at 3 corners                              pass
   sdc          period            scan_shift                holds at 3 corners                              pass
   sdc          uncertainty       scan_shift                holds at 3 corners                              pass
   sdc          input_delay       scan_shift                holds at 3 corners                              pass
   sdc          output_delay      scan_shift                holds at 3 corners                              pass
   sdc          driver            scan_shift                holds at 3 corners                              pass
   sdc          load              scan_shift                holds at 3 corners                              pass
   sdc          target/clk                                  12.66 ns                      at most 12.66 ns  pass
   sdc          target/reg_clk                              25.32 ns                      at most 25.32 ns  pass
   sdc          unmatched                                   0 unmatched                                     pass
   constrained  views                                       0 without Liberty                               pass
   constrained  input_delay       func                      0 found                                         pass
   constrained  output_delay      func                      0 found                                         pass
   constrained  clock             func                      0 found                                         pass
   constrained  endpoints         func                      0 found                                         pass
   constrained  loops             func                      0 found                                         pass
   constrained  generated_clocks  func                      0 found                                         pass
   constrained  crossings         func                      all timed or bounded                            pass
   constrained  input_delay       scan_shift                0 found                                         pass
   constrained  output_delay      scan_shift                0 found                                         pass
   constrained  clock             scan_shift                0 found                                         pass
   constrained  endpoints         scan_shift                0 found                                         pass
   constrained  loops             scan_shift                0 found                                         pass
   constrained  generated_clocks  scan_shift                0 found                                         pass
   constrained  crossings         scan_shift                all timed or bounded                            pass
   constrained  inputs                                      0 found                                         pass
   constrained  port_hold                                   0 found                                         pass
   constrained  held                                        0 found                                         pass
   constrained  registers                                   0 found                                         pass
   exceptions   reasons                                     0 of 4 without reason                           pass
   exceptions   paths                                       0 of 4 unmatched                                pass
   exceptions   blanket                                     none                                            pass
   ===========  ================  ==========  ============  ============================  ================  ======

3.4 Slack
---------

Slack is timed in both modes at each corner, on parasitics that the command
extracts from the final layout. The worst slack of each kind is given in the
following table.

.. table:: Slack checks, run S5

   =====  ============  ==========  ============  ===========  =============  ==============
   Check  Item          Mode        Corner        Figure       Limit          Result
   =====  ============  ==========  ============  ===========  =============  ==============
   slack  recovery      func        ss_100C_1v60  6.5836 ns    at least 0 ns  pass
   slack  setup         func        ss_100C_1v60  0.16023 ns   at least 0 ns  pass, estimate
   slack  output_setup  func        ss_100C_1v60  1.9641 ns    at least 0 ns  pass
   slack  removal       func        ss_100C_1v60  0.80302 ns   at least 0 ns  pass
   slack  hold          func        ss_100C_1v60  0.27981 ns   at least 0 ns  pass, estimate
   slack  output_hold   func        ss_100C_1v60  0.42558 ns   at least 0 ns  pass
   slack  pulse_width   func        ss_100C_1v60  4.616 ns     at least 0 ns  pass, estimate
   slack  min_period    func        ss_100C_1v60  10.869 ns    at least 0 ns  pass, estimate
   slack  recovery      func        tt_025C_1v80  9.2233 ns    at least 0 ns  pass
   slack  setup         func        tt_025C_1v80  3.2826 ns    at least 0 ns  pass, estimate
   slack  output_setup  func        tt_025C_1v80  3.8518 ns    at least 0 ns  pass
   slack  removal       func        tt_025C_1v80  0.39242 ns   at least 0 ns  pass
   slack  hold          func        tt_025C_1v80  0.0951 ns    at least 0 ns  pass, estimate
   slack  output_hold   func        tt_025C_1v80  0.20453 ns   at least 0 ns  pass
   slack  pulse_width   func        tt_025C_1v80  5.2627 ns    at least 0 ns  pass, estimate
   slack  min_period    func        tt_025C_1v80  10.869 ns    at least 0 ns  pass, estimate
   slack  recovery      func        ff_n40C_1v95  10.328 ns    at least 0 ns  pass
   slack  setup         func        ff_n40C_1v95  4.4595 ns    at least 0 ns  pass, estimate
   slack  output_setup  func        ff_n40C_1v95  4.6477 ns    at least 0 ns  pass
   slack  removal       func        ff_n40C_1v95  0.24015 ns   at least 0 ns  pass
   slack  hold          func        ff_n40C_1v95  0.042485 ns  at least 0 ns  pass, estimate
   slack  output_hold   func        ff_n40C_1v95  0.1238 ns    at least 0 ns  pass
   slack  pulse_width   func        ff_n40C_1v95  5.3543 ns    at least 0 ns  pass, estimate
   slack  min_period    func        ff_n40C_1v95  10.869 ns    at least 0 ns  pass, estimate
   slack  recovery      scan_shift  ss_100C_1v60  17.235 ns    at least 0 ns  pass
   slack  setup         scan_shift  ss_100C_1v60  16.222 ns    at least 0 ns  pass, estimate
   slack  output_setup  scan_shift  ss_100C_1v60  19.601 ns    at least 0 ns  pass
   slack  removal       scan_shift  ss_100C_1v60  0.9026 ns    at least 0 ns  pass
   slack  hold          scan_shift  ss_100C_1v60  0.27981 ns   at least 0 ns  pass, estimate
   slack  output_hold   scan_shift  ss_100C_1v60  0.42881 ns   at least 0 ns  pass
   slack  pulse_width   scan_shift  ss_100C_1v60  18.286 ns    at least 0 ns  pass, estimate
   slack  min_period    scan_shift  ss_100C_1v60  38.209 ns    at least 0 ns  pass, estimate
   slack  recovery      scan_shift  tt_025C_1v80  20.185 ns    at least 0 ns  pass
   slack  setup         scan_shift  tt_025C_1v80  17.685 ns    at least 0 ns  pass, estimate
   slack  output_setup  scan_shift  tt_025C_1v80  21.489 ns    at least 0 ns  pass
   slack  removal       scan_shift  tt_025C_1v80  0.49902 ns   at least 0 ns  pass
   slack  hold          scan_shift  tt_025C_1v80  0.0951 ns    at least 0 ns  pass, estimate
   slack  output_hold   scan_shift  tt_025C_1v80  0.20668 ns   at least 0 ns  pass
   slack  pulse_width   scan_shift  tt_025C_1v80  18.933 ns    at least 0 ns  pass, estimate
   slack  min_period    scan_shift  tt_025C_1v80  38.209 ns    at least 0 ns  pass, estimate
   slack  recovery      scan_shift  ff_n40C_1v95  21.408 ns    at least 0 ns  pass
   slack  setup         scan_shift  ff_n40C_1v95  18.243 ns    at least 0 ns  pass, estimate
   slack  output_setup  scan_shift  ff_n40C_1v95  22.287 ns    at least 0 ns  pass
   slack  removal       scan_shift  ff_n40C_1v95  0.32013 ns   at least 0 ns  pass
   slack  hold          scan_shift  ff_n40C_1v95  0.042485 ns  at least 0 ns  pass, estimate
   slack  output_hold   scan_shift  ff_n40C_1v95  0.12483 ns   at least 0 ns  pass
   slack  pulse_width   scan_shift  ff_n40C_1v95  19.024 ns    at least 0 ns  pass, estimate
   slack  min_period    scan_shift  ff_n40C_1v95  38.209 ns    at least 0 ns  pass, estimate
   =====  ============  ==========  ============  ===========  =============  ==============

3.5 Clocks and electrical
-------------------------

The clock checks measure the trees, the clock slew at the typical corner and
the spread of clock arrival at the port registers. The electrical checks
hold slew, capacitance and fanout to the Liberty and SDC limits. Their items
are given in the following table.

.. table:: Clock and electrical checks, run S5

   ==========  ==================  ==========  ============  ==========================  =================  ==============
   Check       Item                Mode        Corner        Figure                      Limit              Result
   ==========  ==================  ==========  ============  ==========================  =================  ==============
   clocks      tree                func                      7770 clock pins                                pass
   clocks      port_skew/reg_clk   func        ss_100C_1v60  0.03203 ns, 0 of 173 over   at most 0.7596 ns  pass
   clocks      port_skew/core_clk  func        ss_100C_1v60  0.54506 ns, 3 of 1127 over  at most 0.5 ns     open
   clocks      slew                func        tt_025C_1v80  115.18 ps, 0 of 7758 over   at most 150 ps     pass
   clocks      port_skew/reg_clk   func        tt_025C_1v80  0.021173 ns, 0 of 173 over  at most 0.7596 ns  pass
   clocks      port_skew/core_clk  func        tt_025C_1v80  0.27601 ns, 0 of 1127 over  at most 0.5 ns     pass
   clocks      port_skew/reg_clk   func        ff_n40C_1v95  0.014964 ns, 0 of 173 over  at most 0.7596 ns  pass
   clocks      port_skew/core_clk  func        ff_n40C_1v95  0.17075 ns, 0 of 1127 over  at most 0.5 ns     pass
   clocks      tree                scan_shift                7770 clock pins                                pass
   clocks      port_skew/scan_clk  scan_shift  ss_100C_1v60  0.54835 ns, 0 of 1376 over  at most 1.2 ns     pass
   clocks      slew                scan_shift  tt_025C_1v80  115.18 ps, 0 of 7758 over   at most 150 ps     pass
   clocks      port_skew/scan_clk  scan_shift  tt_025C_1v80  0.27825 ns, 0 of 1376 over  at most 1.2 ns     pass
   clocks      port_skew/scan_clk  scan_shift  ff_n40C_1v95  0.17185 ns, 0 of 1376 over  at most 1.2 ns     pass
   electrical  slew                func        ss_100C_1v60  340 over, worst 0.9797 ns   at most 0.75 ns    open
   electrical  capacitance         func        ss_100C_1v60  1 over, worst 28.28 fF      at most 27.56 fF   open, estimate
   electrical  fanout              func        ss_100C_1v60  0 over, worst 2             at most 4          pass
   electrical  slew                func        tt_025C_1v80  0 over, worst 0.5686 ns     at most 0.75 ns    pass
   electrical  capacitance         func        tt_025C_1v80  0 over, worst 25.78 fF      at most 27.56 fF   pass, estimate
   electrical  fanout              func        tt_025C_1v80  0 over, worst 2             at most 4          pass
   electrical  slew                func        ff_n40C_1v95  0 over, worst 0.385 ns      at most 0.75 ns    pass
   electrical  capacitance         func        ff_n40C_1v95  0 over, worst 23.29 fF      at most 27.56 fF   pass, estimate
   electrical  fanout              func        ff_n40C_1v95  0 over, worst 2             at most 4          pass
   electrical  slew                scan_shift  ss_100C_1v60  340 over, worst 0.9797 ns   at most 0.75 ns    open
   electrical  capacitance         scan_shift  ss_100C_1v60  1 over, worst 28.28 fF      at most 27.56 fF   open, estimate
   electrical  fanout              scan_shift  ss_100C_1v60  0 over, worst 2             at most 4          pass
   electrical  slew                scan_shift  tt_025C_1v80  0 over, worst 0.5686 ns     at most 0.75 ns    pass
   electrical  capacitance         scan_shift  tt_025C_1v80  0 over, worst 25.78 fF      at most 27.56 fF   pass, estimate
   electrical  fanout              scan_shift  tt_025C_1v80  0 over, worst 2             at most 4          pass
   electrical  slew                scan_shift  ff_n40C_1v95  0 over, worst 0.385 ns      at most 0.75 ns    pass
   electrical  capacitance         scan_shift  ff_n40C_1v95  0 over, worst 23.29 fF      at most 27.56 fF   pass, estimate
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

.. table:: Layout checks, run S5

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
   routing    opens                                                          0 of 63175 nets open                     pass
   routing    rules                                                          0 violations                             pass
   routing    shorts                                                         0 shorts                                 pass
   routing    top_layer                                                      0 nets above met4                        pass
   routing    top_supply_layer                                               0 nets above met5                        pass
   antenna    nets                                                           0 nets                                   pass
   power      annotated                                                      100% of pins              at least 95%   pass
   power      total                                      func  tt_025C_1v80  120.6 mW on the workload                 pass, estimate
   power      period/clk                                                     12.66 ns in both                         pass
   power      period/reg_clk                                                 25.32 ns in both                         pass
   ir         drop/VDD                                   func  tt_025C_1v80  0.41783%, 7.52 mV         at most 3%     pass, estimate
   ir         drop/VSS                                   func  tt_025C_1v80  0.3995%, 7.19 mV          at most 3%     pass, estimate
   =========  =========================================  ====  ============  ========================  =============  ==============

3.7 Decks
---------

DRC and LVS run the kit's decks on the GDS, with the SRAMs as black boxes.
Their items are given in the following table.

.. table:: Deck checks, run S5

   =====  =======================================  ====  ======  =======================================  =====  ==============
   Check  Item                                     Mode  Corner  Figure                                   Limit  Result
   =====  =======================================  ====  ======  =======================================  =====  ==============
   drc    gds/wires                                              0 missing shapes                                pass
   drc    gds/cells                                              0 differences                                   pass
   drc    deck                                                   236 rules, 0 markers                            pass
   lvs    gds/wires                                              0 missing shapes                                pass
   lvs    gds/cells                                              0 differences                                   pass
   lvs    gds/macros                                             0 differences                                   pass
   lvs    macro/sky130_sram_1kbyte_1rw1r_32x256_8                0 faults at the edge                            pass
   lvs    opens                                                  0 opens                                         pass, estimate
   lvs    shorts                                                 0 shorts                                        pass, estimate
   lvs    cell_pins                                              0 unlabelled                                    pass
   lvs    ports                                                  0 port faults                                   pass, estimate
   lvs    devices                                                0 outside cells                                 pass
   lvs    top/lsq                                                287092 instances, 64010 nets, 832 ports         pass, estimate
   =====  =======================================  ====  ======  =======================================  =====  ==============

3.8 Project
-----------

The project checks cover the locked files, the goals of the specification's
limits, the planted faults of the own checks and the record of the main
figures. Their items are given in the following table, together with the
outline goal, which S5 did not check.

.. table:: Project checks, run S5

   =======  ==============================  ====  ======  ==================  ==============  =============
   Check    Item                            Mode  Corner  Figure              Limit           Result
   =======  ==============================  ====  ======  ==================  ==============  =============
   lock     files                                         0 of 1 changed                      pass
   lock     limits                                        0 not included                      pass
   goals    bench_loads_per_cycle                         1.991               at least 1.95   pass
   goals    bench_stores_per_cycle                        0.995               at least 0.98   pass
   goals    bench_drains_per_cycle                        0.995               at least 0.98   pass
   goals    die_area_um2                                  4681800 um2         at most 4.70e6  not run in S5
   faults   excluded_cell_in_final_netlist                caught, exit 2                      pass
   faults   bvalid_not_reset                              caught, exit 2                      pass
   faults   hold_buffers_over_share                       caught, exit 2                      pass
   faults   utilization_over_bound                        caught, exit 2                      pass
   faults   scan_enable_tied_low                          caught, exit 2                      pass
   rebuilt                                                no view listed                      n/a
   levels                                                 no hardened macro                   n/a
   record                                                 15 figures written                  n/a
   =======  ==============================  ====  ======  ==================  ==============  =============

4. Own checks
=============

The project's own checks cover the targets that the sign-off command does
not measure. They were run by their make targets (``make check-scan
check-xprop check-hold-share check-utilization check-cells-final``) on the
final database and netlist of R3, which S5 also judged, and not inside S5.
Their figures are given in the following table.

.. table:: Own checks on the final database of run R3

   =================  ==========  ======  =============================================  ============  ======
   Target             Mode        Corner  Figure                                         Limit         Result
   =================  ==========  ======  =============================================  ============  ======
   check-scan         scan_shift          8 chains, 7758 of 7758 flops, 0 mismatches     0 mismatches  pass
   check-xprop        func                0 unknown outputs in 978 core cycles           0 unknown     pass
   check-hold-share                       2.35%, 2652 buffers, 13273 of 565865 um2       under 8%      pass
   check-utilization                      51.1% of the L core                            at most 62%   pass
   check-cells-final                      0 excluded of 287086 kit instances             0 excluded    pass
   =================  ==========  ======  =============================================  ============  ======

``check-scan`` shifts 7802 bits through every chain at 40 ns, with
``test_mode`` and ``scan_enable`` high, in a simulation of the final netlist
on logic models of the cells without delays. Chains 0 to 6 hold 970 flops
and chain 7 holds 968, as in the flow's chain table. ``check-xprop``
simulates the RTL with four-state logic through 978 core cycles, 976
register cycles and 14 transfers. ``check-utilization`` counts the standard
cells (565865 um2), the taps (36032 um2) and the macros (1144275 um2) over
the 3415215 um2 of the L core. The command's ``utilisation_pct`` of 38.4%
counts over the bounding box instead. The hold buffers are all
``clkbuf_2``, because no delay cell is approved.

5. Estimates
============

The kit gives the SRAM macro a timing view at tt_025C_1v80 only. The flow
and the sign-off command use it at every corner, with a 10% derate on the
macro arcs in place of the 5% of the cells. Every setup and hold figure
covers the paths through the macros, and the minimum period and pulse width
checks include the macros' clock pins, so those rows of section 3.4 are
estimates. The capacitance limit of the macros' read-data pins (27.56 fF)
comes from the same view, so the capacitance rows are estimates too.

Power and IR drop rest on an assumed macro power. Of the 120.6 mW of S5,
the six macros take 48.4 mW, of which 18.4 mW comes from their typical view
and 30.0 mW from the 5 mW per macro of the specification's limits. The
static drop of 0.42% on ``VDD`` and 0.40% on ``VSS`` is computed from that
power, so it is an estimate as well.

LVS treats the SRAMs as black boxes and compares the wiring only up to their
pins, so its comparison rows count as estimates. DRC does not look inside
the macros either.

6. Open items
=============

The three rows of ``signoff/pending`` cover every failing item of S5. The
rows are given in the following table.

.. table:: Pending rows, run S5

   ===================================================  ======================================  =========================================
   Row                                                  Miss                                    Cause
   ===================================================  ======================================  =========================================
   ``lsq:electrical:slew/*``                            340 pins over 0.75 ns at ss_100C_1v60,  long nets whose extracted slew lies above
                                                        worst 0.9797 ns, both modes             the placement estimate that the ECO
                                                                                                repairs on
   ``lsq:electrical:capacitance/*``                     SRAM ``u_bank_b_check`` ``dout1[5]``    the ECO's placement estimate puts that
                                                        28.28 fF against 27.56 fF at            net under the limit
                                                        ss_100C_1v60, both modes
   ``lsq:clocks:port_skew/func/ss_100C_1v60/core_clk``  0.54506 ns against 0.5 ns, 3 of 1127    a leaf buffer of the clock leaf repair
                                                        port registers                          under part of a gated tree
   ===================================================  ======================================  =========================================

The failing lines of S5, without the reasons that the pending list adds,
are the following.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 340 pins over; worst place12471/A 0.9797 ns (at most 0.75), u_pipe_1/_2365_/A 0.9373 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_store_data/u_bank_b_check/u_macro/dout1[5] 28.28 fF (at most 27.56)
   fail slew/scan_shift/ss_100C_1v60: 340 pins over; worst place12471/A 0.9797 ns (at most 0.75), u_pipe_1/_2365_/A 0.9373 ns (at most 0.75)
   fail capacitance/scan_shift/ss_100C_1v60: 1 pins over; worst u_store_data/u_bank_b_check/u_macro/dout1[5] 28.28 fF (at most 27.56)
   fail port_skew/func/ss_100C_1v60/core_clk: 0.54506 ns (at most 0.5), u_store_addr_queue/g_entry[2].addr_q[37]$_DFF_P_/CLK at 4.465, mean 3.92; 3 of 1127 port registers over

7. Not run
==========

The report's list of checks that were not run is empty for S5. Four checks
had nothing to judge, for the reasons given in the following table.

.. table:: Checks without a result, run S5

   =========  ==============================================================
   Check      Reason
   =========  ==============================================================
   frozen     the configuration freezes nothing
   rebuilt    no committed view is compared with a rebuilt one
   levels     no macro is a hardened block of this project
   record     S5 wrote its 15 main figures to ``runs/signoff.csv`` and
              compared none
   =========  ==============================================================

S5 was not run with ``--release``, so the release bars, under which no item
may stay open, have not been applied to the block. The outline goal on
``die_area_um2`` was not part of S5, and the own checks ran beside it rather
than inside ``make signoff``.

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
* the copies in which the faults were planted lacked 216 built files of over
  1 MB, other than those that a fault names as its input

Scan capture is not a signed-off mode of the block.
