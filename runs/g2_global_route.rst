.. ==========================================================================
.. g2_global_route.rst : congestion in the store search cluster
.. ==========================================================================

=============================================================
Runs G1 to G3: global routing of the southwest logic cluster
=============================================================

RTL 2b1ef07 (``SQ_ENTRIES`` = 24), on the C2 clock tree. Setup at
ss_100C_1v60, hold at ff_n40C_1v95, flow estimates on routed parasitics.

1. Congestion
=============

The first global route stopped after 100 congestion iterations:

.. code-block:: text

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
   met1            360454        183528           50.92%             2 /  1 / 174
   met2            386694        203020           52.50%             1 /  2 / 330
   met3            368903        158483           42.96%             3 /  1 / 539
   met4            240502         80683           33.55%             1 /  2 / 467
   Total          1356553        625714           46.13%             7 /  6 / 1510
   [ERROR GRT-0116] Global routing finished with congestion.

The 1,066 overflowing gcells were short by one or two tracks and all lay in
the southwest quadrant (x 0 to 800 um, y 200 to 700 um), where the store
address queue and both store searches sit. The rest of the die was below
50%. The layer adjustments (0.45, 0.35, 0.15 and 0.15 on met1 to met4) kept
more tracks back than that cluster could spare, so they were lowered to
0.30, 0.25, 0.10 and 0.10.

2. Repair after the antenna diodes
==================================

With the new adjustments the route converged in 14 iterations with no
overflow. Antenna repair then legalized about a thousand diodes, which left
422 slew misses and a -0.46 ns path from ``flush_sq_index`` into the SQ entry
clock gates through a ``nor2_8`` at 1.14 ns slew. One of the slew misses was
a net whose value is a logic constant, which ``repair_design`` skips. The
stage now runs ``repair_design``, puts a ``buf_4`` at the driver and at the
loads of every net still over 0.7 ns, runs ``repair_timing -setup`` and
routes again incrementally, all after the antenna repair.

3. Figures
==========

The following table gives the global route figures.

=====  ==================================  ===========  ===========  ===========  ==========
Run    Change                              Overflow     Setup WNS    Hold WNS     Antenna
                                                        ss (ns)      ff (ns)      nets
=====  ==================================  ===========  ===========  ===========  ==========
G1     adjustments 0.45/0.35/0.15/0.15     1,510        not timed    not timed    not run
G2     adjustments 0.30/0.25/0.10/0.10     0            -0.462       +0.044       2
G3     repair after the antenna diodes     0            +0.002       -0.010       19 pins
=====  ==================================  ===========  ===========  ===========  ==========
