.. ==========================================================================
.. d2_detail_route.rst : met1 shorts in the store search cluster
.. ==========================================================================

=================================================
Runs D1 and D2: detailed routing of the dense west
=================================================

RTL 2b1ef07, ``SQ_ENTRIES`` = 24. D1 ran on the G3 database, D2 on a new
placement of flow commit 8455416.

1. Stall
========

D1 started from 68,808 markers and stalled in its second iteration. After 40
minutes it still held 48,490, most of them met1 shorts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49775.
   Viol/Layer        mcon   met1    via   met2   met3   met4
   Cut Spacing        119      0      3      0      0      0
   Metal Spacing        0   7634      0   2382   1135     16
   Short                0  31446     11   5347   1396    280
   Total wire length on LAYER met1 = 1258205 um.

2. Diagnosis and fix
====================

The cells of the west half sat at 45% to 60% of their tiles with no space
between them (runs/g3_excerpts.rst), and the global route of G3 had lowered
the met1 reserve to 0.30 to clear its overflow, so 1.26 m of signal wire went
onto met1 between pins. The router had no room for pin access. The placement
now pads every cell by one site on each side, in global placement and in
every later legalization, and global routing keeps 0.45 of met1 and 0.30 of
met2 for pin access again.

3. Figures
==========

D2 converged in 20 minutes. The markers after each iteration were:

.. code-block:: text

   39706, 17124, 15271, 1959, 94, 13, 13, 0
   detail_route: 0 violations, 0 antenna nets

The following table compares the two runs.

=====  ==========================  ===========  ==========  ==========  ============
Run    Placement                   GR overflow  GR setup    GR hold     DR markers
                                                ss (ns)     ff (ns)     at the end
=====  ==========================  ===========  ==========  ==========  ============
D1     no padding, met1 0.30       0            +0.002      -0.010      stalled near
                                                                        48,490
D2     one-site padding, met1      0            -0.114      +0.004      0
       0.45, met2 0.30
=====  ==========================  ===========  ==========  ==========  ============

In D2, global routing used 44.4% of met1 and 45.4% of met2. The setup and
hold figures are the global-route stage's own estimates after its repair.
