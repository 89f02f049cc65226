.. ==========================================================================
.. c5_clock_tree.rst : release 1.2's clock tree read, and the new tree's trials
.. ==========================================================================

=====================================================================
Runs R19 to R23: the clock tree of release 1.2 and release 1.3's tree
=====================================================================

Release 1.2's tree is the tree builder's, with its leaf nets split after it
and its branches brought together by ``clkbuf_2`` chains at their roots.
These runs read where its delay goes and try the tree of the
specification's clock tree section (section 2.1) on the same placement.
Eight threads for flow stages, four for the trials and reports.

1. Release 1.2's tree
=====================

R19 is a fresh clone of commit 8208366 built by ``make final`` into an
empty folder. Its base equals R18's: the sign-off command's power and
timing groups on its final database (``--only power,timing``) read
+0.13641 ns of setup, +0.047842 ns of hold and 123.55 mW, R18's figures.
The project's tree report (``flow/clock_tree_report.tcl``, ``make
clock-tree``) read R19's final database with the flow's extraction at
ss_100C_1v60. Every arrival below carries the SDC's 5% late derate, as
the clock report's figures do.

1.1 Clock paths
---------------

The latest ``core_clk`` register is an address bit of load entry 28. Its
clock crosses the port's root buffer, a ``clkbuf_2`` of the balancing chain,
four levels of the tree builder's ``clkbuf_16`` repeaters, the entry's gate,
two levels of the entry's own tree and a leaf repair buffer:

.. code-block:: text

   pin                                      master     fanout  arrival   incr   slew  x,y um
   clk_root28889/X                          clkbuf_16       2    0.479  0.434  0.329  651,18
   gated_delay_030526/X                     clkbuf_2        1    0.853  0.340  0.102  460,586
   clkbuf_0_clk/X                           clkbuf_16       2    1.189  0.336  0.166  461,589
   clkbuf_1_1__f_clk/X                      clkbuf_16       6    1.634  0.439  0.266  515,695
   delaybuf_9_core_clk/X                    clkbuf_16       6    2.223  0.578  0.383  530,777
   clkbuf_leaf_13_clk/X                     clkbuf_16       3    2.627  0.384  0.078  722,763
   u_load_queue/delaybuf_0_core_clk/X       clkbuf_16       2    2.869  0.242  0.072  732,763
   u_load_queue/g_entry[28].u_gate/u_cell/GCLK  sdlclkp_4   1    3.198  0.328  0.092  756,779
   clkbuf_0_u_load_queue/g_entry[28].entry_clk/X  clkbuf_16 9    3.664  0.466  0.360  755,774
   clkbuf_3_6_0_u_load_queue/g_entry[28].entry_clk/X  clkbuf_16  8  4.221  0.516  0.253  983,687
   clkleaf_114030031/X                      clkbuf_4        2    4.597  0.347  0.083  859,793
   u_load_queue/g_entry[28].addr_q[13]$_DFF_P_/CLK  sdfxtp_1     4.597  0.000  0.083  841,790

The register nearest the mean (4.035 ns over 7,582 ``core_clk``
registers), in load entry 23, has the same path to ``clkbuf_0_clk`` and
then ``clkbuf_1_0__f_clk`` (0.607 ns, fanout 9, 0.496 ns of slew), one
repeater, the entry's gate at 2.548 ns, the entry's two levels and a leaf
(4.035 ns). The worst setup path of R18 ends at the enable of store entry
16's gate (slack +0.138 ns). Its capture clock reaches the gate's clock pin
at 2.537 ns, 1.5 ns before the mean register, through the same trunk, a
``delaybuf`` and a ``clkbuf_leaf``.

Each ``clkbuf_16`` level costs 0.24 to 0.61 ns. The chain's ``clkbuf_2``
(0.340 ns) stands ahead of all of ``core_clk``'s flops, and 14 such
buffers in series ahead of ``reg_clk``'s.

1.2 Clock cells
---------------

The clock cells by kind are given in the following table. A level is the
count of clock nets from the port, so a cell takes the level of its input
net, and the gates count as one level.

.. table:: Clock cells of R19 by kind

   ==================  ========================  =======  ==================
   Kind                Master                    Cells    Levels
   ==================  ========================  =======  ==================
   port root           ``clkbuf_16``             2        1
   balancing chain     ``clkbuf_2``              15       2 (clk), 2 to 15
                                                          (reg_clk)
   tree builder        ``clkbuf_16``             1,099    2 to 10, 16 to 18
   entry clock gate    ``sdlclkp_4``             72       6 (36), 7 (23),
                                                          8 (13)
   leaf repair         ``clkbuf_4``, ``_8``      1,635    8 to 11, 19
   port skew           ``clkbuf_4``, ``_8``      14       9
   SRAM buffer         ``clkbuf_8``              12       7, 8
   ==================  ========================  =======  ==================

1.3 Power
---------

The sign-off command's power check on R19's final database, on the
workload's activity at tt_025C_1v80, reads the groups given in the
following table.

.. table:: Power of R19 by group

   ==============  =========
   Group           Power
   ==============  =========
   clock           17.04 mW
   sequential      18.73 mW
   combinational   39.42 mW
   macro           48.36 mW
   total           123.55 mW
   ==============  =========

The clock group is 14% of the total for 2,849 clock cells and their wire.

1.4 The picture
---------------

``runs/r19_clock_tree.png`` shows the tree of R19 by level. The trunk leaves
the pins at x = 645 um northward to ``clkbuf_0_clk`` at (461, 589) um, and
both halves of the tree lie over the west half of the L, where the
registers are. The east arm holds only the drain's registers and four of the
SRAMs, which one green level-6 net reaches.

.. image:: r19_clock_tree.png
   :width: 100%

2. Trials of the new tree
=========================

The trials ran the clock stage of ``flow/cts.tcl`` as it stood on a copy of
R19's placed database, up to the end of the balance, and read the
``cts:`` lines of the stage. Each figure is the clock stage's own placement
estimate at ss_100C_1v60 with the 5% late derate. The global-route runs
took the stage into the flow's build folder and through ``make
global-route``. What each trial changed and what it read are given in the
following table.

.. table:: Clock tree trials

   =====  ==================================================  ===============  ===============  ==================
   Run    Change                                              Mean ungated /   All core_clk     Outcome
                                                              gated            registers
   =====  ==================================================  ===============  ===============  ==================
   C5     inverter tree, siblings matched on their mean       3.188 / 3.272    2.962 to 3.723   kept the tree
          latency, platform met3 wire
   C6     two gate inverters for a gate over 0.2 pF, root     3.106 to 5.359   n/a              stopped at the
          inverter driving two top inverters                  (gated, before                    tree
                                                              balance)
   C7     one gate inverter, siblings centred on the middle   2.934 / 3.037    2.588 to 3.423   kept
          of their range
   C8     C7 with a top-down lift to within 0.55 ns of the    3.048 / 3.133    2.846 to 3.382   taken to G9
          latest register
   C9     wire scaled as global routing scales met3 (G9),     3.450 / 3.561    3.024 to 3.891   dropped
          gate inverters split over 0.35 pF, upper groups
          of six within 0.4 pF
   C10    C9 with upper groups of four within 0.3 pF          3.414 / 3.510    2.952 to 3.939   dropped
   C11    C10 with one gate inverter and port leaves sized    3.416 / 3.503    2.867 to 3.947   taken to G10
          toward the mean
   C12    gated leaves held to ``clkinv_8``                   3.386 (gated,    n/a              stopped at the
                                                              before balance)                   tree, kept
   C13    C12 with 0.50 ns inner slew limit and the lift      3.553 / 3.644    3.033 to 3.892   dropped
   C14    C13 without the lift                                3.346 / 3.435    3.038 to 3.892   best by insertion
   C15    C14 with six ungated levels below the upper ones    3.560 / 3.427    2.912 to 4.287   dropped
   C16    C14 with the gates sized and the two top            3.423 / 3.515    3.206 to 3.889   taken to R20
          inverters matched
   =====  ==================================================  ===============  ===============  ==================

C8 looked within the targets on the platform's met3 wire. Through global
route (G9) the same tree read a mean of 3.29 ns and 2.95 to 3.75 ns on
global-route parasitics, because every level came out 0.01 to 0.03 ns
slower than the placement estimate (0.03 ns on the top level, 0.02 ns on
the gate inverters, 0.02 ns on the leaves). From C9 on, the stage times
the tree with met3 scaled as global routing scales it at the slow corner,
and the leaf groups use the same wire, so that the trials read what the
routed tree will be.

The lift of C8 raised the early subtrees toward the latest register, which
cut the spread on the light wire but raised the means by 0.1 ns, and on
the scaled wire (C9, C13) it lowered the earliest register as well, since
sizing a cell down unloads its parent and speeds its siblings. Two gate
inverters per entry (C6, C9) made the gate drive two inverters apart, and
the gate took 0.6 to 1.1 ns in place of 0.47 ns. Six ungated levels (C15)
made the ungated side later than the gated one by as much as the four
levels had made it earlier.

After C14, the registers of each gate's subtree lie within 0.19 ns of each
other (0.09 ns at the median), and the spread comes from subtrees that part
higher up. Under the upper levels the gated subtrees reach their registers
0.2 to 0.5 ns later than the districts beside them, and a gate inverter
that carries a whole entry has no room to slow down within its slew limit,
so the early gates stay early. The two top inverters were also left
unmatched (3.04 to 3.75 ns under one, 3.26 to 3.89 ns under the other).
C16 sizes each gate in its series (``sdlclkp`` 4, 2, 1) in place of its
inverter and matches the root's two children, which took the spread from
0.85 to 0.68 ns for 0.08 ns more mean insertion.

3. Run R20, stopped after global route
======================================

R20 was a release run of commit f748128 (C16 with the port buffers), a
fresh clone built by ``make -j2 signoff SIGNOFF_FLAGS=--record``. It was
stopped in detailed routing, because global route ended at -0.538 ns of
setup and -0.048 ns of hold at ff_n40C_1v95, against +0.102 ns and
+0.041 ns in R19. The clock stage had read the tree as given in the
following lines.

.. code-block:: text

   cts: 1113 input registers and SRAM clock pins, 55 leaf nets delayed, now 3.088 to 3.936 ns for a mean of 3.474 ns
   cts: repaired     ungated   3382 pins, insertion delay 3.160 to 3.699 ns, mean 3.451 ns
   cts: repaired     gated     4200 pins, insertion delay 3.240 to 3.887 ns, mean 3.511 ns
   cts: repaired     register   176 pins, insertion delay 3.275 to 3.334 ns, mean 3.304 ns
   cts: ss_100C_1v60  setup WNS  -0.298 TNS    -0.298   hold WNS   0.381 TNS     0.000
   global_route: ss_100C_1v60  setup WNS  -0.538 TNS    -6.659   hold WNS   0.163 TNS     0.000
   global_route: ff_n40C_1v95  setup WNS   4.126 TNS     0.000   hold WNS  -0.048 TNS    -0.074

Every failing path started at an input and took its launch clock from the
SDC's reference register at 3.96 ns, while the ``core_clk`` registers lay
at 3.03 to 4.06 ns with a mean of 3.44 ns on the same estimate. The SDC
picks the register nearest the mean when it is read, and the global route
stage read it in ``load_stage``, before any wire was estimated. On R20's
global-route database with the SDC read again after the estimate, the same
session read -0.022 ns of setup (``cmt_store_ready``) and -0.048 ns of hold,
where the stage had read -0.516 ns. The global route stage now reads the
SDC again after its first estimate (commit 6cc27a9).

A session at tt_025C_1v80 on the same estimate found 34 register clock
pins over 150 ps, the worst 177 ps, behind ``clkbuf_4`` port buffers that
drove eight or nine pins, and then behind gated leaves sized down to
0.20 ns at the slow corner (160 ps). R19's tree read 118 ps there, and
103 ps at sign-off. The port buffers now take a ``clkbuf_8`` over four
pins, and the leaves stop at 0.18 ns (commit 99cb361).

4. Runs R21 and R22
===================

R21 was the release run of commit 99cb361, a fresh clone built by ``make
-j2 signoff SIGNOFF_FLAGS=--record``. Its clock stage and global route read
the lines below, and its ECO round entered at +0.425 ns of setup and
+0.026 ns of hold on the flow's extraction.

.. code-block:: text

   cts: repaired     ungated   3382 pins, insertion delay 3.160 to 3.732 ns, mean 3.488 ns
   cts: repaired     gated     4200 pins, insertion delay 3.240 to 3.947 ns, mean 3.533 ns
   cts: ss_100C_1v60  setup WNS  -0.331 TNS    -0.331   hold WNS   0.371 TNS     0.000
   global_route: ss_100C_1v60  setup WNS  -0.104 TNS    -0.104   hold WNS   0.206 TNS     0.000
   global_route: ff_n40C_1v95  setup WNS   4.217 TNS     0.000   hold WNS  -0.028 TNS    -0.028
   eco: eco_before setup 0.425 ns (target 0.170), hold 0.026 ns (target 0.030), 15 slew pins, 0 capacitance pins, 0 antenna nets

Its sign-off run of the base (S30) failed two checks and was stopped with
the make:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 268 s
           fail slew/func/ss_100C_1v60: 23 pins over; worst u_load_queue/_18675_/A2 0.8279 ns (at most 0.75)
   FAIL  parasitics   0 of 3 items passed, 270 s
           fail ss_100C_1v60: 1301 of 63786 loaded nets have no or partial parasitics (unrouted or open?): gated_leaf_146, gated_leaf_342, u_store_addr_queue/g_entry\[14\].u_gate/u_cell_buffer, ...

The 1,301 nets are the new tree's own. Each was named after the cell that
drives it, and the timer reads a SPEF node ``gated_leaf_146:100`` of the
net ``gated_leaf_146`` as pin ``100`` of the cell ``gated_leaf_146``, which
it cannot find (STA-1652), so every such net kept only part of its wire.
The flow's own extraction is read the same way, so the ECO round's figures
above stand on the same partial clock nets and are not the tree's. The
23 slew misses lie on one ``u_load_queue`` net behind an ECO split buffer,
and were not traced further. Commit 1da1b88 gives the clock nets the suffix
``_net``.

R22 was the same make on commit c8b8743, where every input register that
arrives before the mean gets a port buffer. Its clock stage read
-0.097 ns of setup against R21's -0.331 ns, with 144 port buffers against
55. It carried the same net names and was stopped after its clock stage
when the cause of R21's failure was found.

5. Run R23
==========

R23 is the release run of commit 1da1b88, a fresh clone built by ``make
-j2 signoff SIGNOFF_FLAGS=--record`` from 03:38. Its base reached its
final database at 05:19, and the make was stopped in the ECO's sign-off run S32,
after the base's run S31 had failed. The stages read the lines below.

.. code-block:: text

   cts: 1113 input registers and SRAM clock pins, 144 leaf nets delayed, now 3.107 to 3.936 ns for a mean of 3.504 ns
   cts: repaired     ungated   3382 pins, insertion delay 3.160 to 3.856 ns, mean 3.520 ns
   cts: repaired     gated     4200 pins, insertion delay 3.240 to 3.947 ns, mean 3.533 ns
   cts: ss_100C_1v60  setup WNS  -0.097 TNS    -0.115   hold WNS   0.380 TNS     0.000
   global_route: ss_100C_1v60  setup WNS  -0.004 TNS    -0.004   hold WNS   0.316 TNS     0.000
   global_route: ff_n40C_1v95  setup WNS   4.321 TNS     0.000   hold WNS   0.042 TNS     0.000
   eco: eco_before setup 0.214 ns (target 0.170), hold 0.005 ns (target 0.030), 84 slew pins, 0 capacitance pins, 0 antenna nets
   final: ss_100C_1v60  setup WNS   0.213 TNS     0.000   hold WNS   0.301 TNS     0.000
   final: ff_n40C_1v95  setup WNS   4.406 TNS     0.000   hold WNS   0.053 TNS     0.000
   final: 63382 cells, 571533 um2, hold buffers 6531 um2 (1.1%)

The clock report on R23's final database (``flow/clock_report.tcl`` at
ss_100C_1v60 and tt_025C_1v80, run by hand on the base's extraction, since
the make was stopped before its own) read the lines below.

.. code-block:: text

   corner ss_100C_1v60, database 6_final, extracted parasitics
   core_clk ungated registers     3382    2.957    3.250    3.646    0.689
   core_clk gated registers       4200    3.116    3.435    3.876    0.760
   reg_clk registers               176    3.035    3.075    3.104    0.069
   SRAM clock pins                  12    2.969    3.235    3.453    0.484
   on clk                         1115    2.998    3.373    3.646    0.375
   worst setup slack 0.212 ns with clock derate, 0.536 ns without, OCV cost 0.325 ns
   corner tt_025C_1v80, database 6_final, extracted parasitics
   core_clk ungated registers     3382    1.682    1.849    2.041    0.358
   core_clk gated registers       4200    1.724    1.911    2.207    0.482
   worst setup slack 3.222 ns with clock derate, 3.404 ns without, OCV cost 0.182 ns

The before-and-after figures at ss_100C_1v60 are given in the following
table. Release 1.2's are R19's (the clock report, the tree report and S29),
R23's the clock report above, the tree report on R23's final database, the
flow's final report and S31.

.. table:: Release 1.2 against R23

   ==========================================  ====================  ====================
   Figure                                      R19 (release 1.2)     R23
   ==========================================  ====================  ====================
   mean insertion, ungated / gated             4.060 / 4.015 ns      3.250 / 3.435 ns
   all core_clk registers                      3.541 to 4.597 ns     2.957 to 3.876 ns
   spread                                      1.056 ns              0.919 ns
   reg_clk mean                                3.953 ns              3.075 ns
   port registers on clk, greatest offset      0.449 ns              0.375 ns
   worst setup slack (clock report)            +0.138 ns             +0.212 ns
   cost of the clock derate                    0.313 ns              0.325 ns
   hold at ff_n40C_1v95 (flow's final)         +0.049 ns             +0.053 ns
   clock cells                                 2,849                 1,636
   cells (flow's final)                        66,670                63,382
   hold buffers, share of cell area            2.27%                 1.1%
   worst register clock slew, tt_025C_1v80     103.1 ps              155.35 ps
   clock group and total power                 17.04, 123.55 mW      14.72, 120.61 mW
   ==========================================  ====================  ====================

S31's layout and path items on R23's base, and the global route's
congestion, read as follows. ``runs/r23_final.png`` is the final base
database's picture.

.. code-block:: text

   setup/func/ss_100C_1v60  0.20845 ns, ld1_addr[25] to u_search_1/l1_prefilter[19]$_DFF_P_/D
   hold/func/ff_n40C_1v95   0.049228 ns, u_load_queue/g_entry[27].mask_q[0]$_DFF_P_/Q to u_load_queue/g_entry[22].sq_tail_q[1]$_DFF_P_/SCD
   routing  0 of 64236 signal nets open, 0 violations, 0 shorts
   antenna  0 nets break an antenna rule
   drc      ran 236 KLayout rules, pass
   GRT-0096 Total  1450108  573175  39.53%  0 / 0 / 0 (met1 45.42%, met2 45.90%, met3 35.12%, met4 28.38%)

The worst setup path of R23 ends at an input register behind a port
buffer, ``u_search_1/l1_prefilter[19]``, where R19's ended at a store gate's
enable. Its clock is later than the mean, which is what the port buffer is
for, so the derate on it costs no less than before, although the tree is
0.7 ns shorter. The gate enables gained about 0.4 ns.

S31 ended ``SIGNOFF FAIL lsq (not signed off): 28 passed; failed: clocks,
electrical; not applicable: frozen, rebuilt, levels, record``, with
+0.20845 ns of setup at ss_100C_1v60, +0.049228 ns of hold at
ff_n40C_1v95, 0.354 ns of port skew and 120.61 mW on the workload (clock
group 14.72 mW, sequential 18.73 mW, combinational 38.80 mW, macros
48.36 mW). Its failing items were these:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 255 s
           fail slew/func/ss_100C_1v60: 71 pins over; worst gated_leaf_653/A 0.945 ns (at most 0.75), gated_leaf_654/A 0.9448 ns (at most 0.75)
   FAIL  clocks       11 of 13 items passed, 485 s
           fail slew/func/tt_025C_1v80: 155.35 ps (at most 150), u_load_queue/g_entry[13].sq_tail_q[3]$_DFF_P_/CLK; 4 of 7758 pins over

The 71 pins are leaf inputs behind gate inverters that carry a whole,
scattered entry (0.2 to 0.7 pF), whose slew the balance did not limit, as it
limits only the cells that it sizes. The 4 register clock pins lie behind
such leaves, whose own slew grows with their input's. The clock stage of
HEAD halves an entry's leaves between two gate inverters side by side above
0.30 pF (run C17, the clock stage alone on R19's placement, read the tree
as given in the following lines). That fix has not been through global
route or sign-off.

.. code-block:: text

   cts: balanced  144 children of  72 nodes, largest shortfall 0.146 ns
   cts: core_balanced ungated   3382 pins, insertion delay 3.229 to 3.598 ns, mean 3.398 ns
   cts: core_balanced gated     4200 pins, insertion delay 3.273 to 3.817 ns, mean 3.499 ns
   cts: 1113 input registers and SRAM clock pins, 154 leaf nets delayed, now 3.088 to 3.936 ns for a mean of 3.454 ns
   cts: ports        ungated   3382 pins, insertion delay 3.220 to 3.722 ns, mean 3.459 ns
   cts: ports        gated     4200 pins, insertion delay 3.273 to 3.817 ns, mean 3.499 ns

On C17's placement estimate the gate inverters' output slew is at most
0.469 ns (0.79 ns in C14) and every ``core_clk`` register lies within 3.220
to 3.817 ns (0.597 ns, 0.787 ns in R23's clock stage). R23's extraction read
0.13 ns more spread than its clock stage.

6. What was not done
====================

The make built the ECO of release 1.2 on R23's base unchanged (final
report +0.213 ns of setup, +0.053 ns of hold, 63,434 cells), and its
sign-off run S32 had passed ``frozen`` (7 of 7 items) and ``goals`` (4 of 4)
when the make was stopped during its DRC, so ``lsq_eco1`` was not signed off
on the new base. Neither release run nor the views of release 1.3 were
made. The figures in ``doc/signoff.rst`` and ``doc/integration.rst``
are release 1.2's. Crosstalk on the unshielded trunk is not analysed by
sign-off (DR-34), and the skew between the ``clk`` and ``reg_clk`` pins is
not checked (DR-31).
