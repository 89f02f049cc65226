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

The block is an L, a 2:1 rectangle less its northeast quarter. The die is
sized from the synthesized area, so the LEF view gives the exact polygon.
The die corners at ``SQ_ENTRIES`` = 24 (RTL 1552eb9), from the origin
counterclockwise, are given in the following table. The core lies 10 um
inside the die on every side.

.. table:: Die corners

   ======  ============  ============
   Corner  x (um)        y (um)
   ======  ============  ============
   1       0             0
   2       3,060         0
   3       3,060         765
   4       1,530         765
   5       1,530         1,530
   6       0             1,530
   ======  ============  ============

The notch (1,530 x 765 um at the northeast) holds the tag array of the data
cache. The cache response pins lie on the notch's vertical inner edge and the
drain pins on its horizontal inner edge, so the tag array and the cache's
data path sit against them. The block's database also carries obstructions
on met1 to met5 over the notch, because the global router plans on the
bounding box.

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

Each reset is active low and is sampled by a two-stage synchronizer on its
own clock, so both assertion and release take effect on that clock's edges.
A domain enters reset at the second rising edge of its clock at which its pin
is seen low, so its outputs can still change for up to two cycles after the
pin falls. The lengths are given in the following table.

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
for ``SQ_ENTRIES`` of 24 to 32, and the positions are for the 24-entry die.
The LEF view gives every pin's position.

.. table:: Pin edges

   ===================================  ========================================  ======
   Edge                                 Interfaces, in order                      Pins
   ===================================  ========================================  ======
   west, met3, south to north,          ``flush_``, ``cmt_``, ``disp_``,          463
   y = 20 to 1,510 um                   ``sta_``, ``std_``, ``ld0_``, ``ld1_``,
                                        ``cmp0_``, ``cmp1_``, ``viol_``
   notch vertical edge, met3,           ``dc0_``, ``dc1_``                        134
   y = 785 to 1,039 um
   notch horizontal edge, met2,         ``drn_``                                  112
   x = 1,550 to 3,040 um
   south, met2, west to east,           ``axil_``, ``reg_irq``, clocks, resets,   121
   x = 20 to 780 um                     ``test_mode``, ``scan_enable``,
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

The block's supply pins are its met5 straps on the nets ``VDD`` and ``VSS``,
1.6 um wide at a pitch of 27.2 um per net, with the two nets 13.6 um apart.
Inside the block they reach the cells' ``VPWR`` and ``VGND`` pins and the
macros' ``vccd1`` and ``vssd1`` pins. The straps run horizontally and end on
the outline. The chip must connect both ends of every strap, as the
following table gives for the 24-entry die.

.. table:: Supply feed points

   ==========================  ============================  ===================
   Straps                      Ends                          Length
   ==========================  ============================  ===================
   y = 10 to 755 um            west edge and east edge       about 3,040 um
   y = 775 to 1,520 um         west edge and notch edge      about 1,510 um
                               (x = 1,530 um)
   ==========================  ============================  ===================

The northwest straps end against the notch, so the chip's grid must reach the
notch edge past the tag array. The block's static drop of 3% per rail is
measured from the strap ends with 5 mW per macro added to the simulated
power. The chip's own drop up to those ends adds to it and must be covered
by the chip's share of the supply budget. The block draws an estimated
50 to 65 mW, of which 30 mW is for the six macros.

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

The block has full scan in eight chains of about 1,010 flops, stitched by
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
         commit beats retire loads and commit stores in program order. A
         beat that commits a store is taken only with ``cmt_store_ready``
         high, and a beat that retires only loads needs ``cmt_ready`` alone,
         so the core must not hold a load's retirement for a younger store.
   7     A load completed with status 1 to 4 is issued again, for status 1
         once the store has its data and for status 2 once the store has
         left the queue.
   8     A violation is answered with a flush at ``viol_lq_index`` and
         ``viol_sq_tail``, because both commit readies stay low until that
         flush. When a flush in the same or an earlier cycle has already
         removed the named load, the core drops the violation and does not
         answer it. It drops a completion of a removed load in the same way.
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
         ``dcN_valid`` high and ``dcN_hit`` set or clear. A missing answer
         counts as a miss, and an answer in any other cycle is ignored.
   2     A drain taken in cycle d is visible in the response to every load
         whose L0 is in cycle d + 2 or later.
   ====  ======================================================================
