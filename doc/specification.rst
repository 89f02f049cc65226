.. ==========================================================================
.. specification.rst : design plan, floorplan and budgets of lsq
.. ==========================================================================

===========================
Melodica-LSQ specification
===========================

1. Design
=========

Melodica-LSQ is the load-store queue of one core of an automotive lockstep
pair. The chip carries two instances, and one hard block (``lsq``) serves
both. It is hardened flat on sky130hd, restricted to the foundry's approved
cells, at 79 MHz.

Stores arrive as separate address and data halves. Store addresses and byte
masks are held in a 32-entry queue of flops that both load pipes search every
cycle. Store data, with SEC-DED per 32-bit half, is written to two banks of
three SRAM macros. A 48-entry load queue keeps executed loads, and every
store address is checked against it for younger loads that read too early.
Committed stores drain in order to the data cache. An AXI4-Lite slave on a
divided clock holds the ECC logs and thresholds.

The ports, protocols and registers are given in the interface
specification, which binds where the two documents differ. Every size below
is an estimate until the first synthesis replaces it, and every figure that
rests on the SRAM's typical-only model stays an estimate through sign-off.

The main figures are given in the following table.

.. table:: Main figures

   ===============================  ==========================================
   Item                             Value
   ===============================  ==========================================
   Core clock                       79 MHz (12.66 ns) at ss, 1.60 V, 100 C
   Register clock                   39.5 MHz, divided by two outside the block
   Standard cells, placed           about 35,000 (taps, fill, decap excluded)
   SRAM macros                      six ``sky130_sram_1kbyte_1rw1r_32x256_8``
   Store queue                      ``SQ_ENTRIES`` = 32 (24 to 40 allowed)
   Load queue                       48 entries
   Throughput                       2 loads, 1 store and 1 drain per cycle
   Outline                          L, 2,960 x 1,480 um bounding box
   Utilization at first placement   45%
   ===============================  ==========================================

One flat level was chosen because the one-cycle search loop would otherwise
cross a partition boundary, and because 35,000 cells and six macros fit one
run of a few hours.

2. Clocks, resets and modes
===========================

The block has two clock pins. The SDC clocks are given in the following table.

.. table:: SDC clocks

   ============  ============================  ==========  ============  ===========================
   SDC clock     Source                        Period      Mode          Reaches
   ============  ============================  ==========  ============  ===========================
   core_clk      port ``clk``                  12.66 ns    func          queues, pipes, drain,
                                                                         macros
   reg_clk       port ``reg_clk``              25.32 ns    func          AXI4-Lite slave, register
                                                                         file
   scan_clk      ``clk`` and ``reg_clk``       40 ns       scan_shift    every scan flop
   ============  ============================  ==========  ============  ===========================

``reg_clk`` is divided outside the block from the source of ``clk``, so every
``reg_clk`` rising edge comes with a ``clk`` rising edge. Paths between the
domains are timed as synchronous paths, and the two trees are balanced
against each other. In scan shift the test controller drives the shift clock
on both pins, and it is one SDC clock with two sources.

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage ``lsq_reset_sync`` on its own clock. The
minimum lengths (8 ``clk`` cycles for ``rst_n``, 4 ``reg_clk`` cycles for
``reg_rst_n``) and the effect of each reset alone are given in section
"Resets" of the interface specification.

The modes are ``func`` (``test_mode`` = 0, ``scan_enable`` = 0) and
``scan_shift`` (both 1). Scan capture is not a signed-off mode. Setup is
signed off at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95, with
5% OCV, 0.38 ns setup uncertainty and 50 ps hold uncertainty.

3. Units
========

The RTL has one module per file. The units and their estimated sizes, for
both instances where a unit is used twice, are given in the following table.

.. table:: Units (estimates, ``SQ_ENTRIES`` = 32)

   ==========================  =================================================  ======  ======
   Module                      Function                                           Flops   Cells
   ==========================  =================================================  ======  ======
   ``lsq_store_search`` (2)    compare one load against every SQ entry, age       150     7,500
                               mask, youngest older store per byte, forward,
                               merge or replay decision
   ``lsq_store_addr_queue``    SQ entries (address[39:3], mask, address valid,    1,700   3,000
                               data valid, committed, draining)
   ``lsq_load_queue``          LQ entries (address[39:3], mask, SQ tail,          3,600   5,000
                               performed, forwarding SQ index and bytes)
   ``lsq_order_check``         each store address against every LQ entry,         100     4,400
                               oldest younger load that read too early
   ``lsq_load_pipe`` (2)       pipeline registers, bank B capture, SEC-DED        1,900   5,000
                               correction, byte merge, completion buffer
   ``lsq_store_data``          SEC-DED encode, write pipeline, both banks         200     600
   ``lsq_drain``               head read, SEC-DED correction, output queue        250     1,200
   ``lsq_regs``                AXI4-Lite slave, ECC logs, thresholds, error       350     1,500
                               injection, interrupt
   ``lsq_control``             pointers, dispatch, commit, flush, ready           150     800
   wrappers                    ``lsq_sram``, ``lsq_clock_gate``,
                               ``lsq_reset_sync``
   Total                                                                          8,400   29,000
   ==========================  =================================================  ======  ======

The load pipes are larger than in the first estimate because each pipe's
eight-entry completion buffer (64 data bits, LQ index, status and SQ index)
alone holds 640 flops. Repair and the clock tree should bring the count near
35,000. ``SQ_ENTRIES`` is then set within 24 to 40 to come nearest that
figure. Every pointer, age mask and select must work for any value in that
range, not only for powers of two. The size setting of the sign-off
configuration is 46,700 cells, so the check's ceiling of 1.5 times the
setting is 70,000, twice the planned count.

Each SQ and LQ entry has its own clock gate, an ``sdlclkp`` whose test enable
is ``scan_enable``, so there are 80 gates at the default depth.

4. Pipelines
============

4.1 Load pipe
-------------

The work of each unit in each load-pipe cycle is given in the following
table. The address is registered at the end of L0.

.. table:: Load pipe by unit

   =====  ==================================================================
   Stage  Work
   =====  ==================================================================
   L0     The issue arrives at 5.7 ns. ``lsq_store_search`` decodes the age
          mask of older SQ entries from the SQ head and the load's SQ tail.
          Address, mask and age mask are registered, and
          ``lsq_load_queue`` writes the LQ entry.
   L1     ``lsq_store_search`` compares the doubleword address with every SQ
          entry, applies byte overlap and the age mask, finds the youngest
          older store for each byte, checks that one store with valid data
          serves the load, and registers the forward, merge or replay
          decision. This is the one-cycle loop of section 8.2.
   L2     The selected SQ index drives bank B port 1, after the grant
          between the two pipes.
   L3     Bank B gives data after the falling edge, and ``lsq_load_pipe``
          captures it at the next rising edge beside the macros. The
          ``dcN_`` response is registered.
   L4     SEC-DED check and correction, then the per-byte merge with the
          cache doubleword.
   L5     The completion enters the buffer and can drive ``cmpN_``.
   =====  ==================================================================

Everything that can be decoded before L1 is decoded in L0 and registered. The
compare may be split, with the upper address bits compared in L0, and that
part then also compares the store in S1. The budget of section 8.2 closes
without the split, so it is held back for the case in which placed timing
misses the milestone of section 8.5.

4.2 Store pipes and drain
-------------------------

The store address pipe, the store data pipe and the drain are given in the
following table.

.. table:: Store and drain stages by unit

   =====  ======================  ==============================================
   Stage  Unit                    Work
   =====  ======================  ==============================================
   S0     ``lsq_control``         ``sta_`` handshake, address registered
   S1     ``lsq_order_check``     compare with every LQ entry, SQ address
                                  written at the end of the cycle
   S2     ``lsq_order_check``     oldest violating load selected
   S3     ``lsq_order_check``     ``viol_`` offered, check finished
   D0     ``lsq_store_data``      ``std_`` handshake, data registered
   D1     ``lsq_store_data``      SEC-DED encode, error injection
   D2     ``lsq_store_data``      write to both banks on port 0, data valid set
                                  at the end of the cycle
   c      ``lsq_control``         commit handshake
   c+1    ``lsq_drain``           head address driven to bank A port 1
   c+2    ``lsq_drain``           bank A data captured beside the macros
   c+3    ``lsq_drain``           SEC-DED correction
   c+4    ``lsq_drain``           output queue drives ``drn_``
   =====  ======================  ==============================================

The data-valid bit is set only once the write has taken place, and neither a
load nor the drain reads the row before then. A drained entry and its rows
stay searchable up to two cycles after the drain handshake (section "Drain"
of the interface specification), and that time counts in the SQ occupancy of
section 9.

5. Memories
===========

The six macros are ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.5 um,
one read-write port 0 and one read port 1), each behind an ``lsq_sram``
wrapper in ``lsq_store_data``. Each bank holds one 78-bit word
per SQ entry: 64 data bits and 14 check bits, seven for each half of a
(39,32) Hsiao code. The layout of the banks is given in the following table.

.. table:: Bank layout

   ====================  ============  ==============  ============  ================
   Instance              Bank          Bits            Port 0        Port 1
   ====================  ============  ==============  ============  ================
   ``u_bank_a_low``      A (drain)     data[31:0]      store write   drain read
   ``u_bank_a_high``     A (drain)     data[63:32]     store write   drain read
   ``u_bank_a_check``    A (drain)     check[13:0]     store write   drain read
   ``u_bank_b_low``      B (forward)   data[31:0]      store write   load pipe read
   ``u_bank_b_high``     B (forward)   data[63:32]     store write   load pipe read
   ``u_bank_b_check``    B (forward)   check[13:0]     store write   load pipe read
   ====================  ============  ==============  ============  ================

Only rows 0 to ``SQ_ENTRIES`` - 1 are used, because no shallower macro
exists. The unused address bits are tied low, and bits [31:14] of the
check-bit macros are written as 0. Both banks are written together on port 0,
so bank A and bank B always hold the same word.

The kit gives a Liberty view at tt_025C_1v80 only. The flow times the macros
with it at every corner, with a 10% derate on the macro arcs in place of the
5% OCV of the cells, and every macro-based figure is an estimate. The
address and write-mask pins (``addr0``, ``addr1``, ``wmask0``) carry a 0.04 ns
slew limit. No approved cell meets it, because even ``buf_16`` gives 0.046 ns
into the pin's own 6.9 fF at the slow corner. The flow's run-time copy of the
Liberty view drops that limit, and the sign-off configuration lists it with
this reason. The run-time copy of the LEF view adds an antenna gate area to
every input pin.

6. Floorplan
============

6.1 Outline and size
--------------------

The outline is an L, a 2:1 rectangle less its northeast quarter, which holds
the data cache's tag array. Utilization is counted as the flow and the
sign-off report count it, standard cells and macros over the L-shaped core.
The core size follows from the planned areas at 45%, as the following table
shows.

.. table:: Core size

   ==================================================  ====================
   Quantity                                            Value
   ==================================================  ====================
   Macro area, 6 x 479.78 x 397.5 um                   1,144,275 um2
   Standard-cell area (estimate)                       330,000 um2
   Core area at 45%, (1,144,275 + 330,000) / 0.45      3,276,170 um2
   L area for a bounding box of 2H x H                 0.75 x 2H x H = 1.5 H2
   H = sqrt(3,276,170 / 1.5)                           1,478 um
   Core bounding box, rounded up                       2,960 x 1,480 um
   Each quarter (southwest, southeast, northwest)      1,480 x 740 um
   Core area of the L                                  3,285,600 um2
   Utilization at the estimate                         44.9%
   ==================================================  ====================

The cell area rests on 8,400 scan flops of 26.3 um2 (221,000 um2) and about
26,600 other cells of 4.1 um2 on average. If the other cells average 6 um2,
the cell area is about 380,000 um2 and utilization in the same outline is
46.4%. Because the macros dominate, a 10% error in cell area moves the side
of the outline by only 1%, so the outline is fixed at the first floorplan and
not resized for later growth.

The corners of the core, from the origin counterclockwise, are (0, 0),
(2960, 0), (2960, 740), (1480, 740), (1480, 1480) and (0, 1480). The outline
is drawn as a six-vertex die polygon. If a step cannot take the polygon, the
fallback is the bounding box with placement and routing blockages over the
notch, and that change is reviewed as an architecture change. Rows are
snapped to the 0.46 x 2.72 um site.

6.2 Macro placement
-------------------

Macros are never turned, because turned they cannot join the met5 straps and
their pins would lie against their layers' directions. Three unturned macros
with 60 um channels take 3 x 479.78 + 2 x 60 = 1,559 um, which is longer than
an arm, so the banks are split into a south row and a northwest pair. Port 0
pins lie on the macro's lower edge and port 1 pins on its upper edge. The
planned macro origins (lower left, in core coordinates) are given in the
following table.

.. table:: Macro placement

   ====================  ======  ==========  ==========  ==========================
   Instance              Orient  x (um)      y (um)      Port 1 faces
   ====================  ======  ==========  ==========  ==========================
   ``u_bank_b_check``    R0      800.00      60.00       north, toward L0 to L2
   ``u_bank_a_low``      R0      1,339.78    60.00       north, toward the drain
   ``u_bank_a_high``     R0      1,879.56    60.00       north, toward the drain
   ``u_bank_a_check``    R0      2,419.34    60.00       north, toward the drain
   ``u_bank_b_low``      MX      400.44      1,022.50    south, toward L3 to L5
   ``u_bank_b_high``     MX      940.22      1,022.50    south, toward L3 to L5
   ====================  ======  ==========  ==========  ==========================

The south row leaves a 60 um channel to the south outline for the port 0
write bus, 60 um between macros and 60.9 um to the east outline
(800 + 4 x 479.78 + 3 x 60 = 2,899.1 um). Above it, 282.5 um of the
southeast arm (y = 457.5 to 740 um) holds the bank A capture and the drain
stages under the drain pins. The northwest pair is mirrored (MX), so port 0
faces a 60 um north channel and port 1 faces south. It ends 60 um short of
the notch edge, which leaves the lower notch edge free for the cache
response pins, and 400 um of the arm's west end free for the completion
buffers beside the completion pins.

The regions of the logic are given in the following table.

.. table:: Logic regions

   ==============================  ============================================
   Region                          Contents
   ==============================  ============================================
   southwest, against the west     SQ and both store searches in one tight
   edge, about 430 x 430 um        region, L0 to L2
   southwest, beside the search    LQ, order check, control, store data pipe
   region
   southwest, near the south pins  register block
   southeast arm above the row     bank A capture, drain correction and queue
   northwest arm below the pair    bank B capture, L3 and L4, cache response
                                   registers
   northwest arm, west end         L5 and the completion buffers
   ==============================  ============================================

Only the SQ and the searches form the tight region, because the search loop
needs them together. Placement density keeps the logic compact, and the
channels between macros carry soft blockages, so only buffers are placed
there.

6.3 Pins
--------

The pins are placed by edge as given in the following table. The counts are
for ``SQ_ENTRIES`` of 24 to 32. From 33 entries every SQ index is one bit
wider, which adds nine pins to the west edge.

.. table:: Pin edges

   ===============================  ==============  ===========  ==========
   Edge                             Interfaces      Pins         Layer
   ===============================  ==============  ===========  ==========
   west (x = 0, 1,480 um)           core side       462          met3
   notch vertical edge (x = 1,480,  ``dc0_``,       134          met3
   y = 740 to 1,480 um)             ``dc1_``
   notch horizontal edge (y = 740,  ``drn_``        112          met2
   x = 1,480 to 2,960 um)
   south, west of the south row     registers,      121          met2
   (x = 0 to 800 um)                clocks, test
   ===============================  ==============  ===========  ==========

On the west edge the groups run from south to north in the order given in
the following table, so the completions sit nearest the northwest arm.

.. table:: West edge order

   =====  ==================================  ======
   Order  Group                               Pins
   =====  ==================================  ======
   1      ``flush_``, ``viol_``               30
   2      ``cmt_``                            5
   3      ``disp_``                           18
   4      ``sta_``, ``std_``                  125
   5      ``ld0_``, ``ld1_``                  120
   6      ``cmp0_``, ``cmp1_``                164
   =====  ==================================  ======

``viol_`` sits with ``flush_``, because the core answers a violation with a
flush. The cache response pins take the lower part of the notch's vertical
edge, next to the L3 registers, and the drain pins the western part of the
horizontal edge, above the drain queue. On the south edge the clocks enter
nearest the middle of the west segment, with the AXI4-Lite pins to their
east and the test pins to their west. The west edge uses 462 of about 2,170
met3 tracks (0.68 um pitch), so pins are spread evenly inside each group.

7. Power grid
=============

The grid uses met4 and met5 straps, and no signal is routed on met5. The
layers are given in the following table.

.. table:: Power grid

   =======  ===========  ==========  ============================  ===============
   Layer    Direction    Width       Pitch per net                 Use
   =======  ===========  ==========  ============================  ===============
   met1     horizontal   0.48 um     2.72 um (cell rows)           cell rails
   met4     vertical     1.6 um      100 um, nets 50 um apart      straps, cut at
                                                                   macro halos
   met5     horizontal   3.2 um      100 um, nets 50 um apart      straps and the
                                                                   block's pins
   =======  ===========  ==========  ============================  ===============

The met5 straps cross the macros and join the vertical met4 sides of each
macro's ring. The block's supply pins are its met5 straps, and sign-off feeds
them at their two ends on the outline, not along their length, so that the
drop is not understated. Straps south of y = 740 um run the full 2,960 um
between the west and east edges. Straps in the northwest arm run 1,480 um
from the west edge to the notch edge.

The static drop is limited to 3% per rail, taken as 48 mV of the 1.60 V slow
corner. Power is estimated at 30 mW for the six macros (5 mW each) and about
20 mW for the logic, 50 mW in all, or 15 mW/mm2 on average. The grid is sized
for twice that density, J = 30 mW/mm2, drawn at 1.60 V (18.8 mA/mm2). A strap
fed at both ends and loaded evenly drops most at its middle, by
J x p x L2 x Rs / (8 x w) for a strap of length L, width w and pitch p. The
resulting drops are given in the following table.

.. table:: Static drop estimate per rail

   ==========================================================  ==========
   Part                                                        Drop
   ==========================================================  ==========
   met5, L = 2,960 um, w = 3.2 um, p = 100 um, 0.0285 ohm/sq   18.3 mV
   met5, northwest arm, L = 1,480 um                           4.6 mV
   met4 between met5 straps, 100 um, w = 1.6 um, 0.047 ohm/sq  0.1 mV
   met1 rails between met4 straps, 100 um, 0.125 ohm/sq        < 0.1 mV
   vias, 0.19 mA per met4 to met5 crossing                     < 0.1 mV
   Total, worst strap                                          18.5 mV
   Limit                                                       48 mV
   ==========================================================  ==========

Nearly all the drop is along the long met5 straps, so strap width and pitch
are the grid's main settings. A grid of 1.6 um met5 straps at 153.6 um would
drop 56 mV on the same strap, over the limit. Sign-off measures the drop with
the workload's simulated power plus 5 mW per macro.

8. Timing budgets
=================

8.1 Library delays
------------------

The budgets use delays read from the approved cells' Liberty view at
ss_100C_1v60, interpolated in the tables at an input slew of 0.20 ns and a
load of 10 fF (a fan-out of two or three with about 20 um of wire) unless the
table says otherwise. The worse of rise and fall is given in the following
table.

.. table:: Cell delays at ss_100C_1v60

   ============  ==========================  ============  ========  ========
   Cell          Arc                         Input slew    Load      Delay
   ============  ==========================  ============  ========  ========
   ``sdfxtp_1``  CLK to Q                    0.25 ns       15 fF     0.84 ns
   ``sdfxtp_1``  setup of D                  0.25 ns                 0.47 ns
   ``sdfxtp_1``  setup of SCD                0.25 ns                 0.57 ns
   ``buf_8``     A to X                      0.24 ns       70 fF     0.36 ns
   ``buf_4``     A to X                      0.19 ns       60 fF     0.42 ns
   ``xnor2_1``   A to Y                      0.20 ns       10 fF     0.48 ns
   ``nand2_2``   A to Y                      0.20 ns       10 fF     0.20 ns
   ``nor2_2``    A to Y                      0.20 ns       10 fF     0.30 ns
   ``nand3_1``   A to Y                      0.20 ns       10 fF     0.34 ns
   ``nor3_1``    A to Y                      0.20 ns       10 fF     0.61 ns
   ``nor3_2``    A to Y                      0.20 ns       10 fF     0.46 ns
   ``a21oi_2``   A1 to Y                     0.20 ns       10 fF     0.36 ns
   ``o21ai_2``   A1 to Y                     0.20 ns       10 fF     0.35 ns
   ``mux2_1``    A0 to X                     0.20 ns       10 fF     0.84 ns
   ============  ==========================  ============  ========  ========

``mux2_1`` costs as much as two inverting gates, so the loop is written as
AND-OR logic and not as multiplexers.

8.2 Search loop
---------------

The L1 search must close in one 12.66 ns cycle at ss_100C_1v60 with scan
flops. From the period, 0.38 ns of uncertainty and 0.47 ns of setup leave
11.81 ns, and the 5% late derate on the data path leaves
11.81 / 1.05 = 11.25 ns from the launching clock pin. The path is given,
level by level with slews carried from level to level, in the following
table.

.. table:: Search loop budget

   =====================================  ==========================================  ======  ========
   Step                                   Cells and loads                             Levels  Delay
   =====================================  ==========================================  ======  ========
   launch                                 ``sdfxtp_1``, 15 fF                         1       0.84 ns
   compare bus fan-out to 32 entries      ``buf_8`` (70 fF), ``buf_4`` (60 fF)        2       0.77 ns
   bit compare                            ``xnor2_1``, 6 fF                           1       0.41 ns
   37-bit equality, byte hit              ``nand3_1``, ``nor3_1``, ``nand3_1``,       5       1.94 ns
                                          ``nor2_2`` (25 fF), ``nand2_1``
   youngest older store per byte          five prefix levels of ``nand2_2`` and       8       2.40 ns
                                          ``nor2_2``, one-hot, wrap select
   one store with valid data              five levels                                 5       1.81 ns
   forward, merge or replay decision      ``o21ai_2``, ``a21oi_2``                    2       0.71 ns
   Total                                                                              24      8.88 ns
   Available                                                                                  11.25 ns
   Margin for wire, detours and repair                                                        2.37 ns
   =====================================  ==========================================  ======  ========

The wire capacitance of the compare bus is in the loads above. Its resistance
adds little, because a 430 um branch on met3 is about 70 ohm. The margin is
19% of the period, and it is the reason for the tight search region of
section 6.2. With 40 SQ entries the select needs a sixth prefix level and the
bus a larger load, about 0.4 ns in all, which leaves about 2 ns.

8.3 Bank B read
---------------

Bank B is addressed in L2 and gives data half a cycle after the falling edge
in L3. The macro's falling-edge delay to ``dout1`` is 0.34 to 0.48 ns in its
typical view, and 0.53 ns with the 10% derate at the 27.6 fF maximum load.
From the 6.33 ns half cycle, 0.38 ns of uncertainty, 0.53 ns of macro delay
and 0.47 ns of setup leave 4.95 ns for the wire to the capture flops. The
capture flops are placed within about 80 um of the pins, so the load on
``dout1`` stays under its 27.6 fF limit. These figures rest on the typical
view and are estimates.

8.4 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers. The minimum
delay is 0 ns on every port, the outside driver is ``sky130_fd_sc_hd__buf_4``
and each output carries 10 fF. Every input goes to a flop and every output
comes from one. The time left inside the block, after uncertainty, setup
where it applies and the 5% derate, is given in the following table.

.. table:: Port budgets

   ==============================  ==========  ===========  ==========  ============
   Interface                       Clock       Direction    Outside     Inside
   ==============================  ==========  ===========  ==========  ============
   dispatch, issue, commit, flush  core_clk    in           5.7 ns      5.82 ns
   completions, violation, ready   core_clk    out          6.3 ns      5.70 ns
   ``dcN_``                        core_clk    in           5.1 ns      6.39 ns
   ``drn_``                        core_clk    out          5.1 ns      6.84 ns
   ``axil_``, ``reg_irq``          reg_clk     in           12.7 ns     11.21 ns
   ``axil_``, ``reg_irq``          reg_clk     out          12.7 ns     11.66 ns
   scan in                         scan_clk    in           16 ns       21.95 ns
   scan out                        scan_clk    out          16 ns       22.50 ns
   ==============================  ==========  ===========  ==========  ============

The tightest input is the load issue, which in L0 also decodes the age mask
(about 1.5 ns) and, if the compare is split, compares the upper address bits
(about 2.7 ns with the fan-out of section 8.2). Both fit in 5.82 ns with the
pins within 500 um of the L0 registers. The scan budgets (40% of the shift
period) and the 0 ns minimum are this plan's own, because the statement of
work gives none.

8.5 Milestones and repair
-------------------------

Placed slack at the slow corner must be no worse than -0.63 ns (5% of the
period) before routing starts. Hold buffers stay under 8% of the cell area,
about 26,400 um2 or 7,000 ``buf_1`` at the estimated area. No delay cell is
approved, so hold is repaired with buffers only.

9. Throughput and queue depth
=============================

One store a cycle holds each SQ entry from its dispatch until dispatch can
use it again. At the earliest, with ``sta_`` and ``std_`` one cycle after
dispatch in cycle t, the check finishes at the end of t + 4, the commit is
taken in t + 5, the drain is taken in t + 9, the entry is freed at the end of
t + 11 and ``disp_ready`` counts it in t + 13. At one store a cycle this needs
13 entries. The remaining entries (11 at 24, 19 at 32) cover the core's own
delays from dispatch to issue and to commit. Each load holds its LQ entry
from dispatch (t) through issue (t + 1) and completion (t + 6) to retirement,
at least nine cycles, so two loads a cycle need 18 of the 48 entries.

The forwarding read port limits loads when both pipes need bank B for
different stores. The throughput is claimed at a share of 10% of loads that
forward or merge, from stores whose data was written at least two cycles
earlier. Both pipes then need the port in at most 1% of cycles, so at most
one load in a hundred cycles replays for the port, and the loads that
complete with data stay above 1.98 a cycle against the requirement of 1.95.
The cache hits every load, and ``cmpN_ready`` and ``drn_ready`` stay high.
At a share of 20% the port is contested in 4% of cycles, and the replays
also delay retirement enough to hold stores and drains near 0.976 a cycle,
below their requirement of 0.98, so the claim does not extend to that
share.

10. Test
========

The design has full scan in eight chains of about 1,050 flops, stitched by
placement. Each chain shifts in 42 us at 25 MHz. The approved list has no
lockup latch, so a chain crosses between the two clock trees at most once,
and hold repair covers that step in ``scan_shift``. The register-domain flops
form the tail of one chain for that reason. No chain ends on the first stage
of a reset synchronizer. In scan shift the entry clock gates are open, the
reset synchronizers are bypassed and both reset pins must be high.

11. Approved cells
==================

The foundry's automotive qualification covers only part of
sky130_fd_sc_hd. The following cells are excluded:

* cells with four or more transistors of one type in series in the kit's
  SPICE netlists (``nand4``, ``and4``, ``nor4``, ``a41o`` and the like),
* delay cells (``dlygate``, ``dlymetal``, ``clkdlybuf``),
* latches other than the integrated clock gates (``dlclkp`` and ``sdlclkp``
  stay),
* low-power-flow cells (``lpflow_``),
* drive-1 AND-OR-INVERT and OR-AND-INVERT cells with more than one level
  (``a211oi_1``, ``a31oi_1`` and the like).

A script derives the approved views from the installed kit at build time and
only removes cells. Every stage from synthesis to ECO uses those views. No
excluded cell may appear in the final netlist, which includes the clock tree,
hold repair and tie cells.
