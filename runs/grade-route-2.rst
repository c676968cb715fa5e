1,250 MHz grade at global route with the setup margin (grade-route-2)
=====================================================================

grade-route-2 is ``make g1250-route_timing`` after the fix of grade-route-1: the repair after
the tree in func aims 40 ps above the setup limit (CTS_SETUP_MARGIN = 40 in the grade's settings,
0 for release 1.1). It started from grade-route-1's tree (``clock_tree.odb``, unchanged, since the
tree stage's inputs did not change), at 7 threads.

Repair
------

.. code-block:: text

   [INFO RSZ-0094] Found 47 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -13.130 | ...
       final |       0 |     152 |        0 |      0 |     0 |    +0.0% |   40.205 | ...
   [INFO RSZ-0051] Resized 152 instances: 15 up, 0 up match, 0 down, 137 VT
   func: cells added by setup repair 0, by hold repair 1474

47 endpoints were under the margin, the squarer's sums. The repair met it with 152 cells
changed, 137 of them by threshold and 15 by size, and no buffer, for no added area. Hold repair
then added the same 1,474 cells as before, and the shift and capture repairs 74 and 238.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - grade-route-1
     - grade-route-2
   * - SS setup WNS, func (global route parasitics)
     - -31.8 ps, 31 endpoints
     - +2.5 ps, 0 endpoints
   * - SS setup TNS
     - -514.6 ps
     - 0
   * - FF hold WNS, func
     - +2.5 ps
     - +2.5 ps
   * - setup WNS after the tree (placement estimate)
     - +2.0 ps
     - +40.1 ps
   * - overflow
     - 0
     - 0

The worst path is still a squarer sum (``u_prefilter.g_part[1].g_lane[0].result[0]_reg`` to the
squarer, +2.5 ps). The global route met setup with no overflow, and the clock check at the tree
stage passed as before (insertion 268.8 to 294.9 ps and skew 26.1 ps at SS), so the grade went on
to the detailed route, the ECO stage and the finish (grade-final-1).
