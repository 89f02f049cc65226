.. ==========================================================================
.. integration.rst : chip integration notes for lsq
.. ==========================================================================

==============================
Melodica-LSQ integration notes
==============================

1. Instances
============

The chip carries two instances of the hard block ``lsq``, one for each core
of the lockstep pair. Both instances use the same views. An instance may be
placed R0, MX, MY or R180, but never turned by 90 degrees, because its met5
straps must run horizontally and its pins lie on layers of the edge's
direction. No chip signal or supply may be routed over the block on met1 to
met5.

The two instances see the same inputs, and the chip's own logic compares
their outputs. Each instance is deterministic from the release of its resets,
so both must leave reset on corresponding ``clk`` edges (or with the time
shift of the lockstep pair). The chip therefore releases ``rst_n`` and
``reg_rst_n`` of both instances from one source that is synchronous to the
respective clock.

2. Outline
==========

The block is an L, a 2:1 rectangle less its northeast quarter. The core
corners, from the origin counterclockwise, are given in the following table.
The die adds the core margin on every side, and the LEF view gives the exact
polygon.

.. table:: Core corners

   ======  ============  ============
   Corner  x (um)        y (um)
   ======  ============  ============
   1       0             0
   2       2,960         0
   3       2,960         740
   4       1,480         740
   5       1,480         1,480
   6       0             1,480
   ======  ============  ============

The notch (1,480 x 740 um at the northeast) holds the tag array of the data
cache. The cache response pins lie on the notch's vertical inner edge and the
drain pins on its horizontal inner edge, so the tag array and the cache's
data path sit against them. If a flow step ever needs the bounding box in
place of the polygon, the block keeps the notch clear with placement and
routing blockages, and the LEF view then shows the notch as an obstruction.

3. Clocks
=========

The clocks are given in the following table.

.. table:: Clocks

   ============  ==========  ===========  ==============================================
   Pin           Period      Mode         Source at the chip
   ============  ==========  ===========  ==============================================
   ``clk``       12.66 ns    functional   core clock
   ``reg_clk``   25.32 ns    functional   core clock source divided by two, rising edges
                                          with rising edges of ``clk``
   ``clk``,      40 ns       scan shift   the test controller's shift clock on both pins
   ``reg_clk``
   ============  ==========  ===========  ==============================================

Either phase of the divided clock is allowed, because the block sees only the
pins. The block was timed with the rising edges of the two pins aligned, and
its two trees are balanced against each other. Paths between the domains lie
inside the block and do not appear in the Liberty view. Any difference in
arrival between the two pins adds to those paths, so the chip must either
hold it within the clock uncertainty the block was signed off with (0.38 ns
setup, 50 ps hold) or time the block flat from its netlist and SPEF. Both
clocks must run during a reset of either domain.

4. Resets
=========

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer on its own clock. The lengths are given in the
following table.

.. table:: Resets

   ==============  ======================  ==========================================
   Pin             Minimum low time        Ready outputs rise
   ==============  ======================  ==========================================
   ``rst_n``       8 ``clk`` cycles        within 4 ``clk`` cycles of the release
   ``reg_rst_n``   4 ``reg_clk`` cycles    within 3 ``reg_clk`` cycles of the release
   ==============  ======================  ==========================================

Either reset may be applied alone. While a domain is in reset, every valid
and ready output of its interfaces is low, and a transfer may be offered in
the first cycle in which the ready is high. In test mode the synchronizers
are bypassed and the pins drive the resets directly, so both pins must be
held high during scan shift.

5. Pins
=======

The pins are placed by edge as given in the following table. The counts hold
for ``SQ_ENTRIES`` of 24 to 32. The LEF view gives every pin's position.

.. table:: Pin edges

   ===================================  ========================================  ======
   Edge                                 Interfaces                                Pins
   ===================================  ========================================  ======
   west, south to north                 ``flush_``, ``viol_``, ``cmt_``,          462
                                        ``disp_``, ``sta_``, ``std_``,
                                        ``ld0_``, ``ld1_``, ``cmp0_``, ``cmp1_``
   notch vertical edge, lower part      ``dc0_``, ``dc1_``                        134
   notch horizontal edge, western part  ``drn_``                                  112
   south, x = 0 to 800 um               ``axil_``, ``reg_irq``, clocks, resets,   121
                                        ``test_mode``, ``scan_enable``,
                                        ``scan_in_N``, ``scan_out_N``
   ===================================  ========================================  ======

The external conditions of the block's timing are given in the following
table. Budgets count from the mean clock arrival at the block's registers,
and the Liberty views carry each clock pin's insertion delay.

.. table:: Port conditions

   ==============================  ===========  ===========  ============
   Interface                       Input        Output       Clock
   ==============================  ===========  ===========  ============
   core side (west edge)           5.7 ns       6.3 ns       ``clk``
   cache side (notch edges)        5.1 ns       5.1 ns       ``clk``
   ``axil_``, ``reg_irq``          12.7 ns      12.7 ns      ``reg_clk``
   scan ports                      16 ns        16 ns        shift clock
   minimum delay, every port       0 ns         0 ns
   ==============================  ===========  ===========  ============

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output carries
10 fF in the block's timing.

Every output is driven by a flop and every input ends at one, so no path runs
through the block from an input to an output.

6. Power
========

The block's supply pins are its met5 straps, VPWR and VGND, 3.2 um wide at a
pitch of 100 um per net. They run horizontally and end on the outline. The
chip must connect both ends of every strap, as the following table gives.

.. table:: Supply feed points

   ==========================  ============================  ===================
   Straps                      Ends                          Length
   ==========================  ============================  ===================
   y = 0 to 740 um             west edge and east edge       2,960 um
   y = 740 to 1,480 um         west edge and notch edge      1,480 um
                               (x = 1,480 um)
   ==========================  ============================  ===================

The northwest straps end against the notch, so the chip's grid must reach the
notch edge past the tag array. The block's static drop of 3% per rail is
measured from the strap ends with 5 mW per macro added to the simulated
power. The chip's own drop up to those ends adds to it and must be covered
by the chip's share of the supply budget. The block draws an estimated
50 mW, of which 30 mW is for the six macros.

7. Hand-off views
=================

The Makefile builds the hand-off views from a clean checkout. They are given
in the following table.

.. table:: Hand-off views

   ================  ==========================================================
   View              Content
   ================  ==========================================================
   GDS               full layout, SRAM macros included
   LEF               abstract with the L polygon, pins and obstructions
   Liberty           one per corner: ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   netlist           Verilog of the routed block
   SPEF              one per extraction corner: max, nom and min
   SDC               one per mode: functional and scan shift
   ================  ==========================================================

The SRAM has a typical view only, so every macro-based figure in the timing
views is an estimate, and the sign-off report marks it as such.

8. Test
=======

The block has full scan in eight chains of about 1,050 flops, stitched by
placement. The test ports and modes are given in the following table.

.. table:: Test ports

   ==================  ====  ==================================================
   Port                Dir   Use
   ==================  ====  ==================================================
   ``test_mode``       in    1 in scan shift, bypasses the reset synchronizers
   ``scan_enable``     in    1 in scan shift, opens every entry clock gate
   ``scan_in_N``       in    chain input, N = 0 to 7
   ``scan_out_N``      out   chain output, N = 0 to 7
   ==================  ====  ==================================================

Functional mode holds ``test_mode`` and ``scan_enable`` at 0. Scan shift sets
both to 1 and runs the shift clock on ``clk`` and ``reg_clk``. Scan capture
is not signed off for this block, so the chip's test program must time its
capture cycles itself.

9. Obligations of the core and the cache
========================================

The block's behaviour is specified only while its neighbours keep the
protocol rules of the interface specification. The rules for the core are
given in the following table.

.. table:: Core obligations

   ====  ======================================================================
   No.   Rule
   ====  ======================================================================
   1     A source holds valid and payload until the handshake.
   2     ``disp_loads`` is never 3, and no dispatch is offered in a cycle with
         a flush.
   3     Each dispatched store gets exactly one ``sta_`` and one ``std_``
         transfer, in either order, before its commit.
   4     ``sta_mask`` and ``ldN_mask`` are never zero.
   5     ``ldN_sq_tail`` is the ``disp_sq_tail`` of the load's dispatch, and
         ``ldN_lq_index`` is the index allocated to it.
   6     A load is retired only after its DATA or DATA_ERROR completion, and
         commit beats retire loads and commit stores in program order.
   7     A load completed with status 1 to 4 is issued again, for status 1
         once the store has its data and for status 2 once the store has
         left the queue.
   8     Every violation is answered with a flush at ``viol_lq_index`` and
         ``viol_sq_tail``, because ``cmt_ready`` stays low until that flush.
   9     A committed store is never flushed.
   10    Each reset is held low for at least its minimum length.
   ====  ======================================================================

The rules for the data cache are given in the following table.

.. table:: Cache obligations

   ====  ======================================================================
   No.   Rule
   ====  ======================================================================
   1     The cache reads for a load in that load's L0 cycle and answers it
         exactly three cycles after the ``ldN_`` handshake, with
         ``dcN_valid`` high and ``dcN_hit`` set or clear.
   2     A drain taken in cycle d is visible in the response to every load
         whose L0 is in cycle d + 2 or later.
   ====  ======================================================================
