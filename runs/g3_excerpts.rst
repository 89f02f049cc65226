.. ==========================================================================
.. g3_excerpts.rst : report excerpts of the global-routed database
.. ==========================================================================

===========================================
Run G3: report excerpts at global route
===========================================

RTL 2b1ef07, ``SQ_ENTRIES`` = 24, database ``5_1_global_route.odb`` of flow
commit 326e931, global-route parasitics. The picture ``lsq_layout.png`` is
this database, drawn by ``flow/picture.py``.

1. Worst setup path
===================

The worst path at ss_100C_1v60 runs through the SEC-DED correction in L4 to
the completion output register:

.. code-block:: text

   Startpoint: u_pipe_1/l4_bank_data[16]$_DFFE_PP_
   Endpoint: u_pipe_1/cmp_data[51]$_DFFE_PN0P_
                           3.66    3.66   clock network delay (propagated)
      3    0.03    0.45    0.50   10.43 v u_pipe_1/u_decode_low/_338_/Y (sky130_fd_sc_hd__nand3_2)
     12    0.13    0.63    0.80   13.03 ^ u_pipe_1/_2270_/X (sky130_fd_sc_hd__a31o_4)
                                  15.17   data arrival time
                                  15.17   data required time
                                   0.00   slack (MET)

2. Electrical
=============

Two nets in the first store search and one repair net still exceed the
0.75 ns slew limit, and three SRAM read data pins exceed their Liberty load:

.. code-block:: text

   u_search_0/_09336_/A                    0.75    2.41   -1.66 (VIOLATED)
   u_search_0/place12761/X                 0.75    2.40   -1.65 (VIOLATED)
   slow_net_0_loads20765/A                 0.75    0.86   -0.11 (VIOLATED)
   u_search_0/place12761/X                 0.20    0.32   -0.12 (VIOLATED)
   u_store_data/u_bank_a_low/u_macro/dout1[25]    0.03    0.06   -0.03 (VIOLATED)

3. Cell density
===============

Cell area over tile area, in percent, in 200 um tiles (south at the bottom,
x from 0 at the left). The logic sits in the west half, at 45% to 60%, and
the east of the southern arm above the macros is nearly empty.

.. code-block:: text

    1200  24  37   0   .   0   .   .   0
    1000  51  54  16  13  12   8   1   3
     800  49  53  60  55  53  18   3  16
     600  47  58  60  59  24   2   1   4  19  11  20  13   1   1   1   0
     400  53  56  54  49  13   2   1   2   7   8  14   5   1   1   1   0
     200  57  51  44  14   .   .   1   .   .   0   .   0   0   .   0   0
       0  20  45  47  18   2   1   2   0   0   1   0   0   0   0   0   0

4. Own checks on this database
==============================

The project's own checks were run on this database and its netlist:

=====================  ======================================  ========
Check                  Figure                                  Result
=====================  ======================================  ========
check-hold-share       1,596 hold buffers, 7,988 um2, 1.48%    PASS
check-utilization      50.4% of 3,415,215 um2                  PASS
check-cells-final      0 excluded cells                        PASS
check-scan             8 chains, 7,758 flops, 0 mismatches     PASS
=====================  ======================================  ========
