.. ==========================================================================
.. r5_closure.rst : slew, SRAM load and port skew closure
.. ==========================================================================

=====================================================================
Runs R4 to S8: closure of slew, SRAM load and port skew
=====================================================================

Runs S4 and S5 on R3's final database ended SIGNOFF OPEN on three classes of
miss: 340 pins over the 0.75 ns slew limit at ss_100C_1v60, one SRAM
read-data pin over its Liberty load, and a port skew of 0.545 ns on core_clk.
Each was traced in R3's database with own probes before the flow changed.
R4 and R5 are clean rebuilds by ``make signoff SIGNOFF_FLAGS=--record`` on
fresh clones at eight threads, S6 the sign-off run of R5's make, S7 the
release run (``--release``) on the same database, and S8 a repeat of S6 with
the pending list brought up to date. RTL 2b1ef07 throughout.

1. Slew against the estimates
=============================

The 340 pins lay on 64 nets. The probe wrote the flow's placement and
global-route estimates of R3's final database as SPEF
(``estimate_parasitics -spef_file``) and compared them net by net with the
sign-off extraction at ss_100C_1v60 (maximum RC). The table below gives the
twelve longest of the 64 nets and eight nets over 150 um drawn at random from
those that passed.

.. table:: Estimates against extraction at ss_100C_1v60 (R3 final database)

   ======================  ========  =======  =====  =======  ====  =====  =======  ====  ========  ==========  =======
   Net                     Driver    HPWL um  R ext  R place  R GR  C ext  C place  C GR  Slew ext  Slew place  Slew GR
   ======================  ========  =======  =====  =======  ====  =====  =======  ====  ========  ==========  =======
   u_pipe_1/net12575       buf_12    1110     2179   1093     1325  274    191      234   0.82      0.41        0.49   
   net12451                buf_8     990      2112   984      1291  211    174      189   0.79      0.50        0.55   
   u_pipe_1/net12580       clkbuf_8  921      1289   943      856   241    159      224   0.77      0.48        0.65   
   net12471                buf_6     888      2042   820      1126  226    153      193   0.87      0.50        0.64   
   net12442                buf_8     887      2400   894      1435  234    156      218   0.86      0.46        0.64   
   net12425                buf_8     834      1162   846      729   250    147      217   0.76      0.42        0.59   
   net12437                buf_8     817      2319   829      1389  250    144      207   0.94      0.42        0.61   
   u_pipe_1/net12569       buf_6     799      1023   732      589   270    138      206   0.94      0.45        0.66   
   net12468                buf_6     788      1943   722      1077  253    136      176   0.98      0.44        0.58   
   u_pipe_1/net12565       buf_6     773      1975   709      1095  241    133      178   0.94      0.43        0.59   
   u_pipe_1/net12574       buf_8     770      1897   706      1056  244    133      172   0.79      0.35        0.47   
   net12433                clkbuf_8  745      2128   684      1185  226    128      192   0.77      0.36        0.56   
   net24918                buf_16    429      362    411      258   114    74       96    0.21      0.15        0.18   
   u_order_check/net12759  buf_4     421      209    394      137   127    73       101   0.56      0.33        0.45   
   u_load_queue/net17041   buf_6     223      561    391      362   87     61       65    0.33      0.24        0.25   
   net20235                buf_4     182      835    427      712   59     50       54    0.51      0.47        0.46   
   u_order_check/net16707  buf_2     153      417    201      276   39     28       32    0.40      0.31        0.32   
   net20674                buf_6     700      752    737      543   158    121      124   0.54      0.42        0.42   
   net15305                buf_4     200      634    404      544   59     55       59    0.44      0.42        0.42   
   u_search_1/_00007_      nor2_4    160      88     161      83    40     28       24    0.44      0.32        0.29   
   ======================  ========  =======  =====  =======  ====  =====  =======  ====  ========  ==========  =======

Over 300 random nets longer than 150 um, the extraction's resistance was a
median 1.42 times the placement estimate and 1.31 times the global-route
estimate, and its capacitance 1.31 and 1.18 times. On the 64 failing nets the
global-route ratios were 1.53 and 1.22. Most failing nets are 700 to 1,100 um
wires that placement repair had given a single large buffer, routed with
detours around the SRAM columns at 2.0 to 2.9 ohm/um. The global-route
estimate saw 3 pins over the limit where extraction found 340.

Two fixes followed. ``flow/common.tcl`` scales each loaded corner's layer RC
and signal wire RC by the measured ratios (ss_100C_1v60: layer R 1.35, C
1.20, placement wire R 1.42, C 1.31; ff_n40C_1v95: 0.92, 0.94, 1.00, 1.05),
so repair at placement and at global route sees the extracted wire. Clock
wires keep the platform's estimate. And each ECO round now starts on the
extracted SPEF: nets within 10% of the slew limit are split by a buf_8
halfway between driver and loads when over 200 um, or get the next larger
driver otherwise, before the repair on estimates. On R3's database that step
split 157 nets and upsized 75 drivers (dry run). Upsizing in place later
gave way to a buf_8 beside the driver (section 4).

2. SRAM read-data loads
=======================

The read-data pins of the SRAMs have a Liberty load limit of 27.56 fF. In R3
the worst pin of each macro at ss_100C_1v60 on the flow's extraction read
between 17.1 fF and 28.3 fF, and two macros were over. Those nets ran from
the pin across the macro's halo to a repair buffer up to 85 um away. Each
ECO round now reads every read-data net of the six macros on the extracted
SPEF and puts a buf_2 12 um outside the macro edge, beside the pin, on any
net above 90% of the limit. With the correlated estimates, repair at global
route already kept every macro below 85% on R5's routed database (worst
23.27 fF on u_bank_b_high), so the step added no buffer there. The ECO then
routed the block again, and S6 found u_bank_b_check ``dout1[11]`` at 35.42 fF
at ss_100C_1v60, over the limit at every corner. The step reads the routed
database before the reroute, so it cannot see what the reroute does to a
net. This class stays open.

3. Port skew
============

S4's port skew of 0.545 ns came from the clock leaf repair. It had put leaf
buffers under the slow leaf nets of some gated trees only, so the registers
of store queue entry 2 sat one stage behind those of the other entries (4.67
to 4.70 ns against a mean of 3.92 ns in S4). The leaf repair now gives every
leaf net below a clock gate its leaf buffers, slow or not (1,635 buffers on
500 nets in R5, 480 of them below gates, against 643 on 144 in R1).

On R5's routed database the late side was then 0.315 ns above the mean, and
the early side became the limit: the drain's data registers, on the
ungated tree's earliest leaves, 0.469 ns below the mean of the 1,115 core_clk
port registers on the flow's extraction. The flow's figure ran 0.031 ns
below the sign-off command's on R3. The last ECO round therefore puts a
clkbuf_2 ahead of the registers of each leaf net whose port registers arrive
more than 0.40 ns below the mean on extraction (37 leaf nets on R5's routed
database). S6 passes port skew in both modes at every corner. The clkbuf_2,
though, drives leaves of up to 16 flops, and S6 finds 324 register clock
pins over the 150 ps clock slew limit at tt_025C_1v80 (worst 309 ps), a miss
that R3 did not have. A clkbuf_4 or clkbuf_8 in the same place, or a split
of those leaves, is the next step; it was not run.

4. The ECO round
================

R4 was the clean rebuild of commit 5311ba4 by ``make signoff`` on a fresh
clone, and R5 that of commit 45f0fb7, which differs from it only in
comments. Both gave the same figures at every stage up to detailed routing.
The ECO round then stopped nine times before it ran through, each time
ahead of detailed routing, so R4's clone took the new ``flow/eco.tcl`` by
copy and R5's by ``git pull`` (only ``flow/eco.tcl``, ``flow/final.tcl``,
the Makefile's ECO rules and the pending list changed) and make went on from
the routed database. The attempts are given in the following table.

.. table:: ECO attempts on the routed database of R4 and R5

   =====  =======  ==================================================  =================================================
   Try    Commit   Router during repair, other change                  Stop
   =====  =======  ==================================================  =================================================
   1      5311ba4  incremental, slow drivers swapped in place          GRT-0703 in repair_timing
   2      7ad3d20  incremental, reopened after the extraction step     GRT-0703 in repair_timing
   3      d479996  none, whole-block global route afterwards           GRT-0116, one gcell over (R4 and R5)
   4      8fd13eb  as 3, congestion allowed                            DRT-0352, guides over a full gcell
   5      4ad1ffb  incremental, reopened after every repair step       GRT-0703 in repair_timing
   6      db18991  as 5, new buffers 20 um clear of macros, legalized  GRT-0703 in repair_timing
   7      d5b9671  as 3, new buffers as in 6                           one gcell over, round stopped
   8      f3cd8e8  as 7, layer adjustments eased in three steps        one gcell over at every step
   9      df298e1  as 7, old wires removed first, pin access           ran through
   =====  =======  ==================================================  =================================================

The incremental router had served R1 to R3, whose repair started from an
estimate above zero. With the correlated estimates, repair_timing started
from -0.224 ns, and its first rebuffering move read a global route that
missed its pin, whichever way the routes were refreshed. The repair now runs
with no router attached. A whole-block global route with the old wires still
in place took them as obstructions and left a gcell in the load queue with
no horizontal track, so the wires are removed first, as the detailed route
that follows needed anyway. The second ECO round of R1 to R3 was dropped to
fit the run into the time left, so one round repairs on extraction,
balances the port registers and repairs on estimates.

5. Results
==========

The final stage of R5 reported +0.180 ns of setup at ss_100C_1v60 and
+0.043 ns of hold at ff_n40C_1v95 on the flow's extraction, with 66,990
cells (607,643 um2). S6 gave the following figures against S4.

.. table:: Before and after

   ==========================================  ===========================  ===========================
   Check                                       S4 (R3)                      S6 (R5)
   ==========================================  ===========================  ===========================
   setup at ss_100C_1v60                       +0.160 ns                    +0.175 ns
   hold at ff_n40C_1v95                        +0.042 ns                    +0.043 ns
   slew over 0.75 ns at ss_100C_1v60           340 pins, worst 0.980 ns     31 pins, worst 2.201 ns
   SRAM read-data load                         1 pin, 28.28 fF              1 pin, 35.42 fF
   port skew at ss_100C_1v60                   0.545 ns (fail)              pass
   register clock slew at tt_025C_1v80         pass, 115 ps (S5)            324 pins, worst 309 ps
   DRC                                         pass                         1 npc.2 marker
   cell area (sign-off command)                579,663 um2                  620,393 um2
   power on the workload                       120.6 mW                     124.1 mW
   ==========================================  ===========================  ===========================

S6 ended ``SIGNOFF FAIL lsq (not signed off): 27 passed; failed: drc,
clocks, electrical``, because the pending list had been emptied ahead of it.
S7, the release run, ended ``SIGNOFF FAIL lsq (not signed off): 28 passed;
failed: drc, clocks, electrical``. S8 repeated S6 with the four misses on
the pending list and ended ``SIGNOFF OPEN lsq (not signed off): 27 passed;
open: drc, clocks, electrical``, with the same figures, recorded in
``runs/signoff.csv``. The 31 slew pins are new in kind: output ports on the
west edge (``cmp0_data``) whose port buffers sit 1.1 to 1.35 mm away, a net
that the ECO's repair on extraction skips because its only load is a port.

The own clock report of R5's final database (``make clock-report``, the
flow's extraction, one corner a run) is given in the following table.

.. table:: Clock insertion delay on R5's final database (ns)

   ==================================  =====================  =====================  =====================
   Branch or group                     ss_100C_1v60           tt_025C_1v80           ff_n40C_1v95
                                       least, mean, greatest  least, mean, greatest  least, mean, greatest
   ==================================  =====================  =====================  =====================
   core_clk, ungated registers         3.738, 4.225, 4.568    2.102, 2.368, 2.556    1.382, 1.552, 1.669
   core_clk, gated registers           3.708, 4.209, 4.716    2.032, 2.305, 2.592    1.323, 1.496, 1.685
   reg_clk registers                   3.856, 3.960, 4.193    2.110, 2.168, 2.297    1.403, 1.442, 1.527
   SRAM clock pins                     3.289, 4.108, 4.517    1.845, 2.301, 2.520    1.207, 1.503, 1.641
   core_clk port registers, offset     0.464                  0.245                  0.157
   reg_clk port registers, offset      0.233                  0.128                  0.085
   ==================================  =====================  =====================  =====================

With the 5% derate on the clock paths the worst setup slack at
ss_100C_1v60 is 0.331 ns lower than without it (0.375 ns in R3), and the
worst hold slack at ff_n40C_1v95 0.021 ns lower (0.074 ns in R3). That is
what the 4.2 ns insertion delay costs through OCV. The tree builder's own
delay buffers and the branch balance make up about 0.7 ns of it; reducing
the insertion delay was not tried.

6. Not run or left
==================

The clkbuf_2 of the port register balance is the cause of the new clock
slew miss; a stronger cell or a split of the delayed leaves was not run. The
output-port slew needs a buffer at the port, or the port buffers held near
their ports in placement; neither was run. The SRAM load check reads the
database before the ECO's reroute; a check after it was not run. The npc.2
marker was not diagnosed. The correlation factors were measured on R3 only
and not re-measured on R5. The second ECO round of R1 to R3 was dropped.

7. Report excerpts
==================

The lines below are copied from S8's report and R5's ECO log.

.. code-block:: text

   setup/func/ss_100C_1v60 0.17453 ns (at least 0), flush_sq_index[1] to u_store_addr_queue/g_entry[16].u_gate/u_cell/GATE
   output_setup/func/ss_100C_1v60 2.1405 ns (at least 0), u_control/flush_ready$_DFF_PN0_/Q to sta_ready
   eco: 0 global route overflows at adjustments 0.45 0.30 0.10 0.10
   [INFO DRT-0199]   Number of violations = 0.
   deck pass ran 236 KLayout rules
   rule/npc.2 fail 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (40.10, 1290.80) in lsq
   SIGNOFF OPEN lsq (not signed off): 27 passed; open: drc, clocks, electrical; not applicable: frozen, rebuilt, levels, record

The worst setup path runs from a flush input to the clock gate of a store
queue entry. Global routing of the ECO left no overflow, and the detailed
router ended with no marker; the one npc.2 marker is found only by the
KLayout deck.
