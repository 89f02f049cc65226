.. ==========================================================================
.. r15_release.rst : incremental ECO and release run R15
.. ==========================================================================

=================================================
Runs E5 to V7: incremental ECO and release 1.1
=================================================

Release 1.0 (run R10) left one row open: the clock root's net read
0.753 ns of slew after the ECO, against 0.641 ns before it. The ECO
destroyed every signal wire and routed the whole block again, which made
new long nets and about 950 antenna diodes in every round. These runs
replace that ECO with an incremental round, move the feed buffer and the
port-register balance into the clock tree stage, and build release 1.1
(run R15). RTL 2b1ef07 throughout, eight threads unless a run says
otherwise.

1. Release run R15
==================

R15 is a fresh clone of commit 8d55e45 into an empty build folder, built by
one ``make signoff SIGNOFF_FLAGS=--record THREADS=8``. Nothing in the
clone was changed during the make, and it was not restarted. Its stages
ran as given in the following table.

.. table:: Stage times of R15

   ====================  =====  ====================================================
   Stage                 End    Flow report
   ====================  =====  ====================================================
   synthesis             11:35  51,205 cells
   global placement      11:49
   clock tree            11:56  setup -0.195 ns, hold +0.082 ns
   global route          12:03  setup -0.001 ns, hold +0.046 ns
   detailed route        12:35  0 violations, 0 antenna nets
   ECO, two rounds       12:50  123 and 12 signal nets rerouted, 10 diodes
   final                 12:52  setup +0.082 ns, hold +0.046 ns
   sign-off S18, checks  13:25  SIGNOFF PASS, own checks pass
   ====================  =====  ====================================================

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, on the flow's own
estimates up to global route and on its extraction after. The final
database holds 66,660 cells and 602,219 um2 of standard cells, with hold
buffers at 2.3% of that area. Every stage equals that of the trial R14,
whose netlist is byte-identical (section 3.4).

S18 is the sign-off run of that make and S19 the release run
``signoff run signoff/lsq.toml --release`` on the same database, both with
an empty pending list. Their verdicts were the following.

.. code-block:: text

   S18: SIGNOFF PASS lsq: 30 passed; not applicable: frozen, rebuilt, levels, record
   S19: SIGNOFF PASS lsq: 31 passed; not applicable: frozen, rebuilt, levels

The figures of both runs are the same, as given in the following line of
S19.

.. code-block:: text

   figures: bench_loads_per_cycle=1.991 bench_stores_per_cycle=0.995 bench_drains_per_cycle=0.995 synth_cells=51205 die_area_um2=4.6818e+06 core_area_um2=4.5804e+06 cell_area_um2=6.1225e+05 wire_length_um=4.1826e+06 power_mw=123.49 period_ns=12.66 setup_slack_ns=0.077101 hold_slack_ns=0.044493 timed_endpoints=37164 exceptions=4 excepted_endpoints=0

S18's record check had nothing to compare, because S18 wrote the figures
to ``runs/signoff.csv``, and S19 compared them. The lock check passed in
both. The make's own checks passed: scan (eight chains, 7,802 bits
shifted, 0 mismatches), unknown outputs after reset (0), hold buffers
(2,737, 13,698 um2, 2.27% of the cell area), utilization (52.2% of the L
core) and excluded cells (0). The sign-off figures against release 1.0 are
given in the following table.

.. table:: Release 1.1 against release 1.0

   =================================  ============  ============
   Figure                             S14 (R10)     S19 (R15)
   =================================  ============  ============
   Verdict                            FAIL          PASS
   Setup slack, ss_100C_1v60          +0.257 ns     +0.077 ns
   Hold slack, ff_n40C_1v95           +0.022 ns     +0.044 ns
   Worst slew, ss_100C_1v60           0.7527 ns     0.6696 ns
   Worst SRAM read-data load          24.27 fF      23.53 fF
   Clock slew, tt_025C_1v80           111.79 ps     104.96 ps
   Port skew, core_clk, ss_100C_1v60  0.433 ns      0.467 ns
   Power                              124.6 mW      123.5 mW
   Static IR drop                     0.42%         0.42%
   Wire length                        4.2038 m      4.1826 m
   Cells in the final database        67,050        66,660
   =================================  ============  ============

The setup margin fell by 0.18 ns. The routed database entered the ECO at
+0.054 ns, against +0.144 ns in R10, on the same clock-gate enable paths
from the flush inputs (section 3.4), and the round's sizing gained only
0.03 ns. R10's ECO had reached +0.257 ns by repair on placement estimates
with buffering, after the whole-block reroute that this release removes.
Port skew rose by 0.034 ns and stays 0.033 ns inside its limit.

V7 is ``make views`` and ``make check-views`` on R15's final database.
The check passed with 0 differences (832 pins, largest arc difference 4.00 ps
at ss_100C_1v60, 3.62 ps at tt_025C_1v80 and 2.91 ps at ff_n40C_1v95).

The ECO's rounds are given in the following table, on the flow's
extraction at ss_100C_1v60 for setup and slew and ff_n40C_1v95 for hold.

.. table:: ECO rounds of R15

   ====================================  ==============  ==============  ==============
   Figure                                Before          Round 1         Round 2
   ====================================  ==============  ==============  ==============
   Setup slack                           +0.054 ns       +0.083 ns       +0.082 ns
   Hold slack                            +0.046 ns       +0.045 ns       +0.046 ns
   Slew pins over 0.75 ns                11              1               0
   Worst output-port slew                1.505 ns        0.673 ns        0.673 ns
   Worst SRAM read-data load             27.55 fF        23.53 fF        23.53 fF
   Nets repaired for slew or load        n/a             51 and 1        4
   Signal nets rerouted                  n/a             123 of 66,796   12 of 66,800
   Antenna diodes added                  n/a             10              0
   ====================================  ==============  ==============  ==============

The slack, slew and load rows give the state after each round: before the
ECO and after round 1 from the rounds' own extraction, after round 2 from
the final stage's (the port slew read by a probe on it, the SRAM load from
S19). The last three rows give the work of each round. Round 1's setup repair
sized four cells and swapped five pins' inputs and estimated +0.161 ns,
which the extraction after it read as +0.083 ns, and round 2 estimated
+0.163 ns and gained nothing. The worst SRAM read-data load before the ECO
was ``u_bank_b_high`` ``dout1[27]`` at 27.55 fF against 27.56 fF, which
round 1 buffered. The worst loads of the six macros after the ECO were
18.10, 15.80, 19.41, 18.90, 23.44 and 23.53 fF (bank A check, A high,
A low, B check, B high and B low).

In round 1, 66,445 nets were unchanged and in both extractions. Of those,
367 changed by over 1 fF and 188 had new wires. The largest change was
26.0 fF on ``u_store_data/u_bank_a_check/net28244`` (155.8 to 129.8 fF),
whose resistance did not change: a changed neighbour's wire had moved, and
coupling turned into ground capacitance. The largest change on a net with
new wires was 4.8 fF. In round 2, 28 unchanged nets changed by over 1 fF
and 9 had new wires, the largest by 15.5 fF.


2. Incremental ECO on R10's routed database (E5 to E7)
======================================================

The ECO stage now works as one round on the routed database. It reads the
flow's extraction of each corner, removes the fillers, and records every
cell's master and every signal net's pins with their cells' places. It
then repairs in this order:

* setup at ss_100C_1v60 by sizing cells and swapping pins only (no new
  net), and hold at ff_n40C_1v95 with buffers at the loads, while every net
  still has extracted parasitics;
* every net within 10% of the 0.75 ns slew limit or over its load, with a
  buf_8 beside a driver whose loads lie within 200 um, else one buf_8 for
  every 400 um of the net, placed on the straight or L-shaped route clear
  of the macros (Melodica-LSQ specification, section 8.7);
* every SRAM read-data net over 90% of its Liberty load, with a buf_4 at
  the pin.

Unchanged cells are locked during legalization. A net loses its wires
only when a pin joined or left it, or when one of its cells moved or
changed master. The incremental global router, started before the edits,
routes those nets, and without ``-allow_congestion`` it stops on any
overflow (GRT-0116). Detailed routing, the antenna rounds and the fill run
in an OpenROAD process of their own (``flow/eco_route.tcl``). When that
process stops with DRT-1231, the nets at the named pins lose their wires
too and the process runs again, four tries at most, each with its own log.
The round ends with the extraction of its result and
``scripts/spef_compare.py``, which compares every unchanged net's
capacitance and resistance with the extraction before the round. A second
round then runs on the new extraction and stops at once when nothing is
missed. The whole-block wire removal, its three-step layer-adjustment loop,
the repair on placement estimates ahead of it and the output-port and SRAM
buffers on the ECO's own global routes are gone.

E5 to E7 are trials of the round on a copy of R10's routed database
(commit 8a5cc25, no feed buffer move), each with its final stage. E5 was
the first form, E6 put the timing repair ahead of the buffers and split
long nets every 400 um, and E7 added the L-shaped routes for the split
buffers. Their figures are given in the following table, on the flow's
extraction.

.. table:: Incremental ECO on R10's routed database

   ================================  ==========  ==========  ==========  ==========
   Figure                            R10 ECO     E5          E6          E7
   ================================  ==========  ==========  ==========  ==========
   Signal nets rerouted              67,190      114         116         116
   Antenna diodes added              958         18          14          19
   Setup, ss_100C_1v60 (final)       +0.256 ns   +0.145 ns   +0.168 ns   +0.168 ns
   Hold, ff_n40C_1v95 (final)        +0.022 ns   +0.050 ns   +0.048 ns   +0.048 ns
   Slew pins over 0.75 ns (final)    2           2           4           0
   ================================  ==========  ==========  ==========  ==========

R10's database entered its ECO with setup +0.144 ns, hold +0.048 ns,
19 pins over the slew limit and no capacitance or antenna miss. The slew
pins were six ``cmp0_data`` ports (0.95 to 1.37 ns), one SRAM input pin
(0.852 ns) and four nets of 0.757 to 0.828 ns with their antenna diodes.
E5's split buffers sat halfway, so the first half of a 1.3 mm port net
still read 1.00 ns. In E6 one net's buffer found no placeable point on
the straight line over bank B low and fell back to its driver, which left
its loads at 0.88 ns. E7 routes such buffers along an L and left no slew,
capacitance or antenna pin, with four of 53 buffers at their driver.

In E7, 66,600 nets were unchanged and in both extractions. Of those, 407
changed by over 1 fF and 203 had new wires (their resistance changed by
over 0.5 ohm), because the detailed router also moves its neighbours'
wires. The largest change was 25.6 fF (net ``net33699``, 220.9 to
195.4 fF, resistance unchanged), where a neighbour's removed wire turned
coupling into ground capacitance. The largest change on a net with new
wires was 22.1 fF (``net25205``, 174.5 to 152.4 fF). Sizing for setup
took the worst path from +0.144 to +0.168 ns, short of the round's target
of +0.170 ns.

3. Fixes at the stages that made the misses
===========================================

3.1 Clock root
--------------

The feed buffer move of runs R11 and R12 (commits 7ef1e2f and 27f0d4a) is
in the clock tree stage. It moves ``clkbuf_regs_0_core_clk`` from
(1122, 726) to (650, 587) um, and the routed root net read 0.298 ns in R11
against 0.641 ns in R10, both before the ECO. The incremental ECO leaves
that net's wires alone.

3.2 Port-register balance
-------------------------

The clock tree stage now delays the early port-register leaves, which the
ECO did on extraction until release 1.0. On R10, the extracted clock
arrivals of the 1,115 core_clk port registers deviated from their mean by
1.52 times their placement estimates at the clock tree stage (correlation
0.93), so the stage delays a leaf whose port registers arrive over 0.26 ns
below the mean on its estimates, for the ECO's 0.40 ns on extraction.

E8 tried the ECO's old balance in the incremental round instead, on a copy
of R12's routed database. It delayed 29 leaf nets, rerouted 207 of 66,700
signal nets and added 13 diodes, and ended at setup -0.016 ns, because the
new clock nets had no parasitics when the round sized cells for setup. It
was not taken.

3.3 Long output-port nets
-------------------------

The ``cmp0_data`` ports are 1.35 mm from their registers. Run R13 put
repeaters on every wire over 500 um at placement (``repair_design
-max_wire_length``, 580 more buffers), with a 20% slew margin and a 0.1 ns
setup margin at global route. Its global route ended at setup -1.327 ns
and hold -0.180 ns, because several clock nets were routed on detours
(guides of 3.6 to 4.1 mm on nets that span 0.4 mm), and a 335 um net
read 0.87 pF on its estimate, which points to routes that the incremental
router, started only after the repairs, had not brought up to date. The same placement with R10's global route
stage and a 0.1 ns setup margin (G7) ended at -1.526 ns, and with every
repair between the incremental router's start and end (G8) the router
stopped with GRT-0228. The repeaters were therefore not taken. The ECO
splits those nets every 400 um on their route instead, so the item is
left with the ECO rather than planned where the net is made.

The remove step for rebuffer chains, tried at global route in R13, removed
more buffers than it listed (RSZ-0026 counted 6 for 3 and 19 for 5) and was
not taken either. The nine rebuffer buf_2 cells on R10's worst setup path
were made by the old ECO's setup repair on placement estimates, which the
round no longer runs.

3.4 Misses before the ECO
-------------------------

R14 is the trial of the flow that release 1.1 builds: R12's placed
database (equal to R10's) through the clock tree stage with the feed
buffer move and the port balance, R10's global and detailed route stages
and the incremental ECO.

R14 ran the stages from the clock tree on, and its flow reports equal R15's
at every stage. The clock tree stage moved the feed buffer from
(1122, 726) to (650, 587) um and delayed 14 early leaf nets, which took the
1,115 core_clk port registers from 3.604 to 4.179 ns (R13's clock tree
with a threshold of 0.40 ns, which delayed none) to 3.636 to 4.192 ns on
its estimates, with the mean at 3.907 ns. The routed database then missed the following on the
flow's extraction, before the ECO:

* setup +0.054 ns at ss_100C_1v60, against the round's target of
  +0.170 ns, on the clock-gate enables of the store address queue from the
  flush inputs (R10: +0.144 ns on the same paths);
* hold +0.046 ns at ff_n40C_1v95, above the target of +0.030 ns;
* 11 slew pins at ss_100C_1v60: five ``cmp0_data`` ports (0.94 to
  1.51 ns) and ``cmp0_data[48]`` (0.80 ns), a net of ``u_pipe_1`` with
  four loads (0.81 ns), an SRAM input pin (0.76 ns) and one net of
  ``u_order_check`` (0.75 ns);
* no capacitance pin and no antenna net, with one SRAM read-data net at
  100% of its load.

The ``cmp0_data`` nets are the floorplan's cause given in section 3.3.
The others were within 10% of the limit on global-route estimates, which
the extraction reads up to 1.23 times higher at its 90th percentile
(Melodica-LSQ specification, section 8.7), so the ECO repairs them.
R14's final stage matched R15's, and its sign-off run S17, outside a
checkout with the lock, ended as follows.

.. code-block:: text

   SIGNOFF PASS lsq: 30 passed; not applicable: lock, frozen, rebuilt, levels
   figures: ... setup_slack_ns=0.077101 hold_slack_ns=0.044493 ... power_mw=123.49 wire_length_um=4.1826e+06


3.5 Setup margin at global route (R16, S20)
-------------------------------------------

R16 is R15's flow with setup repair at global route aimed at +0.1 ns in
both of its calls, from R14's clock tree database (equal to R15's). Global
route ended at +0.102 ns of setup and +0.041 ns of hold on its estimates.
The routed database then read -0.162 ns on the flow's extraction, on the
scan enable's paths to the load queue's clock gates, which the flow times
because it leaves ``scan_enable`` free and sign-off's functional mode holds
constant. ECO round 1 rerouted 124 of 66,808 signal nets with 6 diodes and
took setup to +0.134 ns, and round 2 rerouted 4 nets. The final stage read
+0.135 ns and +0.049 ns, with 66,670 cells. S20, the sign-off run on R16's
final database outside a checkout with the lock, ended as follows.

.. code-block:: text

   SIGNOFF PASS lsq: 30 passed; not applicable: lock, frozen, rebuilt, levels
   figures: ... power_mw=123.55 setup_slack_ns=0.13641 hold_slack_ns=0.047842 ... wire_length_um=4.1873e+06

Port skew read 0.472 ns and clock slew 103.10 ps. The margin gained
0.059 ns over S19 and is still 0.024 ns short of +0.160 ns. The change is
in the flow after release 1.1 (commit after c6108e7) and has not been
built by a clean make.

4. Report excerpts
==================

S19's worst setup path at ss_100C_1v60 runs from the input ``flush_sq_index[1]``
to the enable of a store address queue entry's clock gate. The gate's clock
arrives at 2.30 ns, 1.75 ns ahead of the 4.04 ns from which the input's
budget is counted. The path holds no chain of rebuffer cells.

.. code-block:: text

   Startpoint: flush_sq_index[1] (input port clocked by core_clk)
   Endpoint: u_store_addr_queue/g_entry[19].u_gate/u_cell
             (rising clock gating-check end-point clocked by core_clk)
                                 5.7000    9.7444 ^ input external delay
        1  111.3202    0.6471    0.5475   14.0620 ^ u_store_addr_queue/_874_/Y (sky130_fd_sc_hd__nor2_8)
                       0.6484    0.0249   14.0869 ^ u_store_addr_queue/g_entry[19].u_gate/u_cell/GATE
                                          14.1640   data required time
                                           0.0771   slack (MET)

The ECO's log of R15 gives the rounds' own lines.

.. code-block:: text

   eco: eco_before setup 0.054 ns (target 0.170), hold 0.046 ns (target 0.030), 11 slew pins, 0 capacitance pins, 0 antenna nets
   eco: 51 nets over 90% of the slew limit or over their load, 1 SRAM read-data nets over 90% of the load limit
   eco: 1 SRAM read-data buffers, 56 buffers on long nets (5 of them at the source, with no clear point on the way), 12 nets given a driving buffer
   eco: 123 of 66796 signal nets changed and unrouted
   eco_route: 0 violations, 0 antenna nets, 10 diodes added
   eco: routed in try 1, 0 untouched nets unrouted after DRT-1231
   spef_compare: 66445 unchanged nets in both extractions, 367 differ by over 1 fF, 188 with new wires (resistance changed by over 0.5 ohm), 0 missing after
   eco: eco_before setup 0.083 ns (target 0.170), hold 0.045 ns (target 0.030), 1 slew pins, 0 capacitance pins, 0 antenna nets
   eco: 12 of 66800 signal nets changed and unrouted
   eco_route: 0 violations, 0 antenna nets, 0 diodes added

R15's global route ended with no overflow on any layer, and neither ECO
round met congestion (no GRT-0115 or GRT-0116 line in its logs).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            361809        165093           45.63%             0 /  0 /  0
   met2            411971        189440           45.98%             0 /  0 /  0
   met3            414415        146812           35.43%             0 /  0 /  0
   met4            262559         76838           29.27%             0 /  0 /  0
   Total          1450754        578183           39.85%             0 /  0 /  0

S19's routing, DRC and antenna items read as follows. Its DRC check passed, so the deck left no marker.

.. code-block:: text

   routing opens   0 of 66800 signal nets open
   routing rules   0 violations
   routing shorts  0 shorts
   drc gds/wires   0 shapes of the database are missing from the GDS
   drc deck        ran 236 KLayout rules
   antenna nets    0 nets break an antenna rule

S19's electrical check at ss_100C_1v60 reads as follows.

.. code-block:: text

   slew/func/ss_100C_1v60         0 pins over; worst u_store_data/u_bank_b_high/u_macro/addr1[3] 0.6696 ns (at most 0.75)
   capacitance/func/ss_100C_1v60  0 pins over; worst u_store_data/u_bank_b_low/u_macro/dout1[25] 23.53 fF (at most 27.56)

5. Script clean-up
==================

The SRAM read-data load scan, written twice in the ECO and once in the
clock report, is ``sram_read_loads`` in ``flow/common.tcl``. The port
register search and the clock-root walk are common as well, and the clock
report made from them on R10's final database is byte-identical to the
committed one. The ECO's ``net_ends`` returns only what its callers read,
``extracted_slew_violators`` became ``pins_over_slew``, and ``FEED_SIGNOFF``
is set after ``SIGNOFF_OUT`` in the Makefile.

The 31 PDN-0110 warnings of the power grid stage are overlaps of 0.24 um
(VSS, the core met4 straps' ends under the north SRAMs) and 0.26 um (VDD,
the north SRAMs' vccd1 ring sides) between a met5 strap edge and a met4
shape, less than the 1.18 um of met4 that one via4 needs. Every such met4
shape has 14 or more full via4 elsewhere. The stage now counts the met4
shapes of each supply without a via4 and stops on any. It read 0 of 231
(VDD, 3,198 via4) and 0 of 232 (VSS, 3,204 via4) on R10's grid, and it
stopped on a copy with both via4 of one VSS strap removed.

``scripts/spef_compare.py`` was seen to fail on a truncated extraction
(26,635 unchanged nets missing) and on one cut inside its name map (no
nets).

6. Not run or not checked
=========================

* The ECO's retry after DRT-1231 never ran: no detailed route of E5 to
  R15 stopped with that error, so the retry has not been seen to work.
* The round's setup repair sees a resized cell's nets without extracted
  parasitics. Its estimates (+0.161 and +0.163 ns in R15) were 0.08 ns
  above the extraction that followed, and the setup margin of +0.160 ns
  that release 1.1 was to keep is missed (section 1). The third attempt,
  setup repair at global route aimed at +0.1 ns on this placement (R16,
  S20), reached +0.136 ns. A round that extracts after every resize was
  not run.
* The detours of the clock nets in R13, G6 and G7 were read from the
  global routes' guides. Their cause was not isolated beyond the
  placement's repeaters, and the stale routes of split nets are inferred
  from one 335 um net that read 0.87 pF, not traced in the router.
* Five of the 56 split buffers of R15's first round found no placeable
  point on their route and stand beside their driver. Their nets pass.
* Round 2 extracts the database that round 1 has just extracted, which
  costs about three minutes.
* S17 ran outside a checkout beside the locked limits, so its lock check
  had nothing to compare. S18 and S19 ran in the release clone.
* The worst output-port slew after the ECO (0.673 ns at ``cmp0_data[23]``,
  flow's extraction at ss_100C_1v60, against 1.505 ns at ``cmp0_data[40]``
  before it) was read with a probe script on R15's final database, not
  by a committed check.

