1,250 MHz grade at global route (grade-route-1)
===============================================

grade-route-1 is ``make g1250-route_timing`` on grade-place-1's placed database (commit 80ff32d,
7 threads): the clock trees, the repair in func, shift and capture, the clock check and the
global route, with timing at SS and FF on the global route's parasitics.

Tree and repair
---------------

.. code-block:: text

   func: cells added by setup repair 0, by hold repair 1474
   func    ss  setup WNS      2.0 ps  TNS        0.0 ps
   func    ff  hold  WNS      3.4 ps  TNS        0.0 ps
   shift: cells added by setup repair 0, by hold repair 74
   capture: cells added by setup repair 0, by hold repair 238
   PASS func ss clk_smp insertion 268.8..294.9 ps, limit 350 ps
   PASS func ss clk_smp skew 26.1 ps over 5364 flops and SRAMs, limit 80 ps
   PASS func ff clk_smp insertion 152.9..167.4 ps, limit 350 ps
   PASS func ff clk_smp skew 14.5 ps over 5364 flops and SRAMs, limit 80 ps

The setup repair after the tree found nothing to do, since the worst slack on the placement
estimate was +2.0 ps. Release 1.1 read +61.0 ps there (signoff-3's build), with 1,445 hold cells
in func.

Global route
------------

No layer overflows (16.3% of the resources used, M2 41.0%, M3 32.4%).

.. code-block:: text

   SUMMARY func ss, propagated clocks, global route parasitics
   setup WNS     -31.8 ps  TNS      -514.6 ps  violating endpoints 31
   hold  WNS      13.7 ps  TNS         0.0 ps  violating endpoints 0
   SUMMARY func ff, propagated clocks, global route parasitics
   setup WNS     207.4 ps  TNS         0.0 ps  violating endpoints 0
   hold  WNS       2.5 ps  TNS         0.0 ps  violating endpoints 0

Cause
-----

All 31 endpoints are the squarer's cross, high and low sums, the paths that placement put first.
The worst, ``u_prefilter.g_part[1].g_lane[2].result[1]_reg`` to
``u_squarer.g_lane[2].cross_sum[9]_reg``, has 22 cells and 684 ps of data path. Its launch clock
arrives at 299.1 ps and its capture clock at 253.1 ps with the 5% derates, of which the common
path gives back 19.2 ps. The path read +2.0 ps after the tree and -31.8 ps on the global
route's wires: the placement estimate did not see 34 ps of it, and the repair, which acts only
below zero, left it alone.

Fix
---

The repair after the tree takes a margin, a setting (CTS_SETUP_MARGIN) that is 0 for release 1.1,
whose command then stays as it was, and 40 ps for the grade, the 34 ps that the estimate missed
with some room. The repair can then size these paths and give their cells SLVT twins before the
route. The tree itself is unchanged, so the next run starts at the repair in func
(grade-route-2). The detailed route was not started on this database.
