.. ==========================================================================
.. s1_signoff_routed.rst : sign-off checks on the detailed-routed database
.. ==========================================================================

==================================================
Run S1: sign-off groups on the routed database D2
==================================================

RTL 2b1ef07, flow commit 8455416, database ``5_2_detail_route.odb`` of run
D2, before the ECO stage. The sign-off command was run group by group
(``--only timing``, ``layout``, ``logic``, ``gatesim`` and ``structure``) on a
copy of ``signoff/lsq.toml`` whose ``files.odb`` named that database. This is
not a whole run: ``drc`` and ``lvs`` did not run, because no GDS had been
written, and ``faults``, ``rebuilt``, ``goals`` and ``record`` did not run.

1. Results
==========

The following table gives each group's verdict.

===========  =========  ===============================================================
Group        Verdict    Items
===========  =========  ===============================================================
logic        PASS       size, equiv, rtl, crossings; structure after the two constant
                        response bits were listed
gatesim      PASS       24 of 24, both netlists, random and all-ones starts
layout       PASS       placement, macros, grid, routing, antenna, power 120.2 mW,
                        static drop 7.2 mV (0.40%)
timing       FAIL       corners, parasitics, sdc, constrained, exceptions pass; slack,
                        clocks and electrical fail
===========  =========  ===============================================================

The timing misses, in the command's own lines:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.41412 ns (at least 0), ld1_addr[20] to u_search_1/l1_prefilter[5]$_DFF_P_/D; 22 of 17643 endpoints miss, by 3.684 ns in all
   fail port_skew/func/ss_100C_1v60/core_clk: 0.73383 ns (at most 0.5), u_drain/drn_data[34]$_DFFE_PN0P_/CLK at 3.081, mean 3.815; 2 of 1127 port registers over
   fail slew/func/tt_025C_1v80: 399.59 ps (at most 150), u_order_check/s2_match[38]$_SDFF_PN0_/CLK; 140 of 7758 pins over
   fail slew/func/ss_100C_1v60: 587 pins over; worst u_search_1/l1_addr[6]$_DFF_P_/D 1.666 ns (at most 0.75), ANTENNA_2442/DIODE 1.666 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst place20481/X 218.8 fF (at most 198.7), u_store_data/u_bank_b_check/u_macro/dout1[5] 29.05 fF (at most 27.56)

Hold passes at every corner in both modes, at least +0.043 ns at
ff_n40C_1v95.

2. Diagnosis
============

The worst setup path runs from the ``ld1_addr`` input, 5.7 ns into the cycle,
through the L0 prefilter's upper address compare into the store search, with
the input arriving on a clock whose mean latency is 3.8 ns. The 587 slew
misses sit on nets loaded by the antenna diodes that the last routing rounds
added, after the last ``repair_design``. The two port registers of
``drn_data`` are clocked 0.73 ns before the mean. The clock pins over 150 ps at
the typical corner are leaves of the gated branches in the ordering check.

3. What followed
================

The ECO stage (``flow/eco.tcl``) repairs slew, capacitance and setup on the
extracted database. Its first round made setup worse (-0.403 ns before,
-0.655 ns after) and its detailed route stopped with DRT-1231, so it routed
every signal net again. It had not finished when this record was written.
