.. ==========================================================================
.. p5_tie_cells.rst : tie cells placed beside each SRAM pin
.. ==========================================================================

=====================================
Run P5: one tie cell for each SRAM pin
=====================================

RTL 71a3f1d, ``SQ_ENTRIES`` = 32, slow corner ss_100C_1v60 with placement
parasitics.

1. Cause
========

One ``conb_1`` per bank drove the write enable, write mask, unused address
bits and unused check bits of three macros over millimetres of wire. The
placed report gave:

.. code-block:: text

   u_store_data/u_bank_a_check/u_macro/addr1[7]    0.75    5.28   -4.53 (VIOLATED)

2. Fix
======

The repair stage runs ``repair_tie_fanout -separation 5`` for the low and
high outputs of ``conb_1`` ahead of ``repair_design``:

.. code-block:: text

   [INFO RSZ-0042] Inserted 98 tie sky130_fd_sc_hd__conb_1 instances.
   [INFO RSZ-0042] Inserted 25 tie sky130_fd_sc_hd__conb_1 instances.

3. Figures
==========

The following table gives the placed figures before and after.

=====  ==========  ==========  ================  =======  ==============
Run    WNS (ns)    TNS (ns)    Worst slew (ns)   Cells    Area (um2)
=====  ==========  ==========  ================  =======  ==============
P4     -0.368      -0.368      5.28              62,281   531,118
P5     -0.129      -0.300      1.97              64,921   541,791
=====  ==========  ==========  ================  =======  ==============

P5 was rebuilt from the floorplan, so it also carries the RTL changes between
the two runs. Its worst path starts at a ``flush_`` input.
