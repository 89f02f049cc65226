.. ==========================================================================
.. c2_clock_balance.rst : balancing the gated, ungated and register trees
.. ==========================================================================

=====================================================
Runs C1 and C2: clock trees balanced branch by branch
=====================================================

C1 on RTL 3c757a6 (``SQ_ENTRIES`` = 32), C2 on RTL 2b1ef07 (24 entries).
Setup at ss_100C_1v60, hold at ff_n40C_1v95, flow estimates.

1. Cause
========

The tree builder put the 80 entry clock gates on a tree of their own and the
ungated flops on another, and did not balance them. The ``clk`` port's
driving cell drove 0.31 pF of wire to the root:

.. code-block:: text

       2    0.31    1.34    1.03    1.03 ^ clk (in)
   Clock core_clk
      4.38 source latency u_pipe_1/bank_lq_index[4]$_DFF_P_/CLK ^
     -2.41 target latency u_load_queue/g_entry[34].u_gate/u_cell/CLK ^
   --------------
      2.35 setup skew
   cts: mean insertion delay core_clk 4.051 ns, reg_clk 1.129 ns
   [INFO RSZ-0032] Inserted 2668 hold buffers.

2. Fix
======

The clock tree stage puts a ``clkbuf_16`` beside each clock pin, measures the
three branches (ungated core flops, gated core flops, register-clock flops)
by their mean arrival at the slow corner, and delays the earlier branches at
their roots with ``clkbuf_2`` chains to the latest one's mean:

.. code-block:: text

   cts: ungated  branch  3382 flops, mean insertion delay 3.817 ns
   cts: gated    branch  4200 flops, mean insertion delay 3.423 ns
   cts: register branch   176 flops, mean insertion delay 1.468 ns
   cts: gated    branch  2 delay buffers, mean insertion delay 3.802 ns for 3.817 ns
   cts: register branch 13 delay buffers, mean insertion delay 3.767 ns for 3.817 ns
   [INFO RSZ-0032] Inserted 1394 hold buffers.

3. Figures
==========

The following table gives the figures after timing repair.

=====  ======  ===========================  ============  ===========  ===============
Run    RTL     Mean latency, gates / flops  Setup WNS     Hold WNS     Hold buffers
               / reg_clk (ns)               ss (ns)       ff (ns)
=====  ======  ===========================  ============  ===========  ===============
C1     SQ 32   2.41 (gate pin) / 4.05 /     -0.413        +0.095       2,668
               3.28                                                    (13,368 um2)
C2     SQ 24   3.80 / 3.79 / 3.74           +0.048        +0.092       1,394
                                                                       (6,977 um2)
=====  ======  ===========================  ============  ===========  ===============

``report_clock_skew`` still prints 2.05 ns for ``core_clk`` in C2, because it
compares a flop with a clock gate's own clock pin, which is 1.7 ns earlier
than the flops behind it by design.
