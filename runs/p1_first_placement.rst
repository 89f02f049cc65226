.. ==========================================================================
.. p1_first_placement.rst : first placement of the full RTL
.. ==========================================================================

==========================================
Run P1: first placement of the full design
==========================================

RTL 3f9d27b, ``SQ_ENTRIES`` = 32, flow 9606dca, slow corner ss_100C_1v60 with
placement parasitics.

1. Result
=========

The first synthesis of the whole design placed at 59,038 cells, against the
plan's 35,000, and missed the clock by 5 ns. The worst path, as the report
gives it:

.. code-block:: text

   Startpoint: flush_lq_index[6] (input port clocked by core_clk)
   Endpoint: u_load_queue/performed[14]$_DFF_PN0_
                          5.70    5.70 ^ input external delay
        1    0.00    0.08    0.18   10.99 ^ u_load_queue/rebuffer22444/X (sky130_fd_sc_hd__buf_1)
        ... 45 more buf_1 rebuffer cells ...
                                  -5.01   slack (VIOLATED)

The electrical report showed the scan enable net unbuffered:

.. code-block:: text

   u_pipe_1/cmp_data[62]$_DFFE_PN0P_/SCE    0.75  321.76 -321.01 (VIOLATED)

2. Diagnosis
============

Every one of the 4,600 failing endpoints started at a ``flush_`` input. A
flush acts in its own cycle, so its index arrived 5.7 ns into the cycle and
fanned out to every LQ entry, every pipe stage and the violation register.
Repair then chained dozens of ``rebuffer`` cells on a side branch of the
index. Register-to-register paths were within 0.6 ns. The scan enable net
was left out of repair because the functional SDC held it by case analysis.

3. Fix
======

The RTL took the flush inputs off the long paths: the L0 prefilter carries
the upper address compare, byte overlap and age, the youngest-store select
became a tree, the load queue is written at the end of L2 from the pipe
registers, and performed bits are masked by the live range instead of the
flush compare. The flow times the test pins free and buffers every scan port.

4. Figures
==========

The following table gives the placed slack at the slow corner before and
after.

=====  =================================  ==========  ============  =========
Run    Change                             WNS (ns)    TNS (ns)      Failing
=====  =================================  ==========  ============  =========
P1     first RTL                          -5.013      -2,897.5      4,600
P2     flow fixes, same RTL               -4.127      -2,885.5      4,600
P3     L0 prefilter, tree select          -0.567      -0.567        1
P4     flush off the load queue paths     -0.368      -0.368        1
=====  =================================  ==========  ============  =========

P4 ran on an RTL working tree between commits 0d68aac and 71a3f1d.
