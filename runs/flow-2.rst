Stitch on the global placement, hold repair in every mode (flow-2)
==================================================================

flow-2 is ``make route_timing`` and then ``make finish`` at 84547f1 in the working build, with the
synthesis, floorplan, grid and scan swap of place-1 reused because their inputs had not changed.
It was the first run with the stitch between global and detailed placement, so the chains reach
the clock tree, and with hold repaired in func, shift and capture. The grid still had M6 and M7 at
5.4 and 10.8 um.

Placement and stitch (``make place``, 16 minutes):

.. code-block:: text

   scan chains         16
   scan flops          5603
   lockup latches      5
   placed signal HPWL  128230 um
   port links          2223 um
   stitch HPWL         8505 um, 6.63% of the placed signal HPWL
   placed HPWL          145877 um
   Design area 7195 um^2 55% utilization.

49,168 placed instances. The stitch wire is about what stitch-1 measured on a legalized placement
(8,065 um), so stitching before legalization changed little. Flop to flop links average 1.1 um,
and a quarter of the stitch wire is the 32 links to the scan ports.

Clock tree and repair (``make cts``, 9 minutes). The tree now balances levels across the clock
gates and clusters 20 sinks within 30 um. Figures from flow/clock_report.tcl on placement
parasitics, flops and SRAMs together:

.. list-table::
   :header-rows: 1

   * - run
     - clk_smp insertion, SS
     - skew, SS
     - skew, FF
   * - cts-1 (stock clustering)
     - 258.8 to 319.3 ps
     - 60.5 ps
     - 38.6 ps
   * - flow-2
     - 274.7 to 320.5 ps
     - 45.8 ps
     - 33.4 ps

.. code-block:: text

   func: cells added by setup repair 0, by hold repair 1684
   shift: cells added by setup repair 0, by hold repair 31
   capture: cells added by setup repair 0, by hold repair 300
   func    ss  setup WNS     45.8 ps  TNS        0.0 ps
   func    ff  hold  WNS      3.4 ps  TNS        0.0 ps
   Design area 7436 um^2 57% utilization.

Global route, no overflow on any layer, 247,957 um of global wire:

.. code-block:: text

   SUMMARY func ss, propagated clocks, global route parasitics
   setup WNS      14.2 ps  TNS         0.0 ps  violating endpoints 0
   SUMMARY func ff, propagated clocks, global route parasitics
   hold  WNS       0.7 ps  TNS         0.0 ps  violating endpoints 0
