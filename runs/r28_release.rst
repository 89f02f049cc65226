.. ==========================================================================
.. r28_release.rst : antenna rule on the GDS and release run R28
.. ==========================================================================

==========================================================
Runs R26 to S45: antennas on the GDS, release 1.2.2
==========================================================

Release 1.2.2 holds the GDS of both levels to the technology LEF's antenna
rule as drawn, which release 1.2.1's GDS broke on 11 nets that sign-off did
not show. These runs rebuild release 1.2.1's base, measure the rule on its
GDS, try the flow's repair with the diode counted as diffusion only, and
build release 1.2.2 (run R28). Eight threads throughout, unless a run says
otherwise.

1. Fault
========

R26 rebuilds release 1.2.1's base from commit 9c510a0 (66,670 cells,
602,503 um2, +0.135 ns and +0.049 ns in the flow's final report, as R25's
base). Run A1, the GDS check of section 2 on R26's final GDS and DEF, found
21 pieces over the limit, all on met3 and met4 and all with a diode on the
net, 10 more within 10% of their limits, and none on li1 to met2. The
following table gives them, worst first. The 11 nets reported against
release 1.2.1 are the first eleven, with the reported figure beside A1's.

.. table:: Pieces over the limit in R26's GDS (run A1)

   ==========================  ===============================================  =====  =====  ========  =====
   Net                         Gate pin                                         Layer  Ratio  Reported  Limit
   ==========================  ===============================================  =====  =====  ========  =====
   net18350                    ``u_drain/c1_mask[6]$_DFFE_PP_/D``               met3   6286   6298      3843
   net18370                    ``u_drain/c1_addr[21]$_DFFE_PP_/D``              met3   8711   8822      5582
   net25898                    ``output501/A``                                  met3   4770   4844      3308
   net33604                    ``u_pipe_0/slot[460]$_DFFE_PP_/SCD``             met4   7452   7477      5243
   net27100                    ``u_store_data/d1_data[0]$_DFF_P_/D``            met3   4691   4815      3469
   net27062                    ``u_store_data/d1_data[4]$_DFF_P_/D``            met3   6620   6657      5047
   net25837                    ``output535/A``                                  met3   5487   5599      4352
   net25494                    ``output597/A``                                  met3   3333   3358      2774
   u_order_check/net18975      ``u_order_check/_11309_/B1``                     met3   5980   6079      5047
   net25858                    ``output526/A``                                  met3   5979   6041      5047
   net27092                    ``u_store_data/d1_data[1]$_DFF_P_/D``            met3   3066   3091      2774
   net25813                    ``output546/A``                                  met3   4120             3830
   net27099                    ``u_store_data/d1_data[10]$_DFF_P_/D``           met3   5428             5047
   net24587                    ``u_pipe_0/l3_store_bytes[5]$_DFF_P_/D``         met3   5015             4700
   net25846                    ``output531/A``                                  met3   5372             5047
   net17944                    ``u_control/disp_ready$_DFF_PN0_/D``             met4   5431             5225
   net28868                    ``u_load_queue/g_entry[45].addr_q[26]$_DFF_P_``  met4   4276             4199
                               ``/SCD``
   net26803                    ``place26806/A``                                 met3   4586             4513
   net27097                    ``u_store_data/d1_data[13]$_DFF_P_/D``           met3   5096             5047
   u_order_check/net18977      ``u_order_check/_10936_/B1``                     met3   3336             3308
   net18352                    ``u_drain/c1_addr[5]$_DFFE_PP_/D``               met3   5613             5582
   ==========================  ===============================================  =====  =====  ========  =====

The flow's ``check_antennas -net net27092 -verbose`` on R26's routed
database read the met3 ratio as 821.22 against 2773.88. Its gate area was
that of the D pin (0.159 um2) and of the diode ``ANTENNA_1630``, whose pin
carries ``ANTENNAGATEAREA 0.4347`` in the kit's LEF, and 821.22 x 0.5937 /
0.159 is 3,067, A1's 3,066. Each diode that the repair had placed thus
counted as 0.4347 um2 of gate, and the repair stopped after the first diode
on a net where a diode adds 174 to the limit. The sign-off command's antenna
check reads the same masters from the database.

2. Change
=========

- ``scripts/approved_cells.py`` drops ``ANTENNAGATEAREA`` from the pins of
  the cell LEF's antenna cells (``diode_2``), which keep their
  ``ANTENNADIFFAREA``; it fails if it finds no such cell or one without a
  diffusion area (commit fc6d0c8).
- ``scripts/check_antennas.py`` and ``make check-antennas`` measure the rule
  on the GDS (verification plan, section 6.2). ``make
  check-antennas-catches`` (in CI) shows it failing on a generated layout,
  and each sign-off configuration plants the fault
  ``input_pin_stub_on_met3``: a met3 pin on the west edge stretched 1,000
  um outwards, which A2 read at 1089 against 400 (commits fc6d0c8, e60bced,
  4eecdb4).
- ``flow/global_route.tcl`` gives each SRAM input pin whose driver lies over
  100 um away a buf_2 of its own, 5 um outside the macro edge beside the
  pin, and legalizes, ahead of global routing (commit 8267abb, section 3).

3. Trials
=========

R27 is the flow with the first change alone. Its global route stage found
1,414 nets over 70% of their limits (the repair's 30% margin), inserted 295
jumpers and 4,940 diodes in five iterations and left 12 nets over; the
first detailed route left 109 nets over the limit, and three rounds of
repair and routing took them to 0. Its base's final database held 5,989
diodes (R26: 4,053), +0.164 ns of setup and +0.044 ns of hold, and
OpenROAD and the GDS check (A3) found no piece over the limit, none within
10% of it. Its final report gave 68 pins over the 0.75 ns slew limit:
``din0[14]`` of ``u_bank_b_low`` (1.17 ns), ``din0[17]`` of ``u_bank_b_high``
(1.00 ns) and 66 diode pins on such nets (up to 0.88 ns). After its first
detailed route 67 of the 342 SRAM input pins carried diodes, up to 96 on
one net, and 193 had their driver over 150 um away: a met4 run into a pin
whose gate area is 0.06 um2 meets the limit only up to some 100 um. R27 was
stopped there.

G11 ran the global route stage of commit 8267abb on R27's clock tree. It
buffered 202 SRAM input pins; after its repair 27 SRAM input pins carried a
diode (52 in R27), one of them 18, and 7 nets were left over the limit for
the routed repair (12). Setup read +0.038 ns and hold +0.003 ns at the
stage's end, against +0.087 and +0.042 ns in R27.

4. Release run R28
==================

R28 is a fresh clone of commit 8267abb built by ``make -j2 final eco2``
(started at 07:27; the base's final database at 08:37, the first ECO's at
08:56 and the second's at 09:09). Its global route stage
equals G11's. The first detailed route left 6 nets over the limit (109 in
R27), and one round of repair and routing took them to 0. The base's final
database holds 66,536 cells and 5,582 diodes, and the flow's final report
gives +0.185 ns of setup, +0.047 ns of hold and no slew or capacitance miss;
its ECO round ended with +0.183 ns and no antenna net. The first ECO added
53 cells, as in release 1.2.1, and the second added 3 and removed 4
(66,588 cells, 5,607 diodes).

The clone was then pulled to commit 1eab900, which changed documents, the
antenna check's figures and none of the flow's files, and ``make
signoff-base SIGNOFF_FLAGS=--record`` (S38) and ``make signoff-eco2
SIGNOFF_FLAGS=--record`` (S39) ran on the databases of the make above.
Their configurations' own-check list in the Makefile lacked
``check-antennas`` (mended in commit b492f21), so the antenna check ran by
its own make target on both GDS files (A4, base; A5, second ECO). The
clone lies outside the project's parent folder, where no locked copy is,
so both runs give ``lock`` as not applicable; S40 and S41 ran the
``lock`` check alone from the project's checkout on the same commit. The
clone was later pulled to commit c54abe0 (documents only), and the release
runs ``signoff run signoff/lsq.toml --release`` (S42, 16:44 to 17:25) and
``signoff run signoff/lsq_eco2.toml --release`` (S43, side by side) ran on
the same databases: ``record`` found the 17 figures of S38 and S39 again
and ``faults`` passed its 6 items, those marked for release among them.
S44 and S45 ran ``lock`` alone for them from the project's checkout.

.. code-block:: text

   S38: SIGNOFF PASS lsq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   S39: SIGNOFF PASS lsq_eco2: 30 passed; not applicable: lock, rebuilt, levels, record
   S40: lock 3 of 3 items passed (lsq)
   S41: lock 2 of 2 items passed (lsq_eco2)
   S42: SIGNOFF PASS lsq: 30 passed; not applicable: lock, frozen, rebuilt, levels
   S43: SIGNOFF PASS lsq_eco2: 31 passed; not applicable: lock, rebuilt, levels
   S44: lock 3 of 3 items passed (lsq)
   S45: lock 2 of 2 items passed (lsq_eco2)

.. table:: Main figures of release 1.2.2 against release 1.2.1

   ==================================  ===============  ===============  ===============
   Figure                              Release 1.2.1    Base (S38)       ECO 2 (S39)
                                       (S35)
   ==================================  ===============  ===============  ===============
   setup slack, ss_100C_1v60           +0.133 ns        +0.175 ns        +0.175 ns
   hold slack, ff_n40C_1v95            +0.048 ns        +0.046 ns        +0.046 ns
   port skew, ss_100C_1v60             0.472 ns         0.423 ns         0.423 ns
   worst register clock slew, tt       103.10 ps        102.51 ps        102.51 ps
   power on the workload               123.56 mW        123.22 mW        123.2 mW
   static IR drop                      0.42%            0.42%            0.42%
   cell area (sign-off)                613,269 um2      614,591 um2      615,238 um2
   cells (flow), diodes                66,722, n/a      66,536, 5,582    66,588, 5,607
   ==================================  ===============  ===============  ===============

The antenna check on the GDS (A4, A5) found no piece over its limit in
either block. The base's worst piece is the met3 of ``eco1_split_633459``
(the base ECO round's split of a long net) into ``eco2_split_833539/A``, at
389 against 400 (97.1%), with no diffusion joined on met3; the second ECO's
is the met1 of ``u_load_queue/net20737`` into ``u_load_queue/_18483_/A2``,
at 378 against 400 (94.4%). No other piece stands above 90% of its limit.
The planted fault ``input_pin_stub_on_met3`` failed the check in both
configurations' ``faults`` (S38, S39), the stub reading 1,089 against 400
as in A2.

The views of the second ECO's block (V10, ``make views-eco2`` and ``make
check-views-eco2``) match its database: 832 pins, no difference, largest
arc difference 3.94, 3.63 and 2.93 ps at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95.

Excerpts of S39 and of R28's global route stage follow. The worst setup
path at ss_100C_1v60 in the functional mode is the base's own, from a port
to the clock gate of store entry 16:

.. code-block:: text

   Startpoint: flush_sq_index[1] (input port clocked by core_clk)
   Endpoint: u_store_addr_queue/g_entry[16].u_gate/u_cell
        1   16.0859    0.0928    0.0676    9.8253 ^ flush_sq_index[1] (in)
                       0.5999    0.0337   14.0069 ^ u_store_addr_queue/g_entry[16].u_gate/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                          14.1820   data required time
                                         -14.0069   data arrival time
                                           0.1751   slack (MET)

Congestion at the end of R28's global route stage (base):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            361998        168319           46.50%             0 /  0 /  0
   met2            411971        190854           46.33%             0 /  0 /  0
   met3            414415        148898           35.93%             0 /  0 /  0
   met4            262559         77529           29.53%             0 /  0 /  0
   Total          1450943        585600           40.36%             0 /  0 /  0

Routing, antenna and DRC items of S39:

.. code-block:: text

   routing opens      0 of 66728 signal nets open
   routing rules      0 violations
   routing shorts     0 shorts
   antenna nets       0 nets break an antenna rule
   drc gds/wires      0 shapes of the database are missing from the GDS
   drc deck           ran 236 KLayout rules, no marker (SRAMs as black boxes)

5. Not done or not checked
==========================

- The antenna check's limit beyond the PWL's last point (held at 11,600)
  and its 0.2 to 2.6% shortfall against the figures reported on release
  1.2.1 (table of section 1) were not traced to a cause; the nearest piece
  stands 2.9% under its limit, and read 2.6% higher it would stand at 99.7%
  of it.
- The base's diodes were not reduced: no trial of more jumpers (a larger
  ratio margin, or jumpers only at global route) was run.
- The SRAM input pins' gate area of 0.06 um2 was not compared with the
  macro's own gates; the GDS check reads those, and found no SRAM input
  piece above 90% of its limit.
