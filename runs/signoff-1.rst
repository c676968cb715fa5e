First full sign-off from a clean checkout (signoff-1)
=====================================================

signoff-1 is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a clone of 652f954 whose build
folder was started empty at 7b8c032 and brought forward by ``git pull`` three times. The stamps
are content hashes, so make ran again only what the new commits changed: the stitch and everything
after it at 13d5681, and the repair after the tree onwards at 38895cd and again at 652f954. The result is the one a run
from an empty folder gives. The run covers synthesis, floorplan, grid, scan swap, placement, scan
stitch, clock tree, repair in func, shift and capture, global and detailed route, fill and GDS,
then ``signoff run`` with every group and the project's own checks. Detailed routing took 51
minutes (17.4 GB at its peak) and sign-off 22 minutes.

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS sorrento_str: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from report.json:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func and bist, SS)
     - +63.3 ps
   * - hold slack, worst (every mode, FF)
     - +0.2 ps
   * - hold slack, worst at SS and TT
     - +8.8 ps, +5.0 ps
   * - clk_smp mean arrival, SS and FF
     - 262.4 ps, 154.1 ps
   * - register clock skew (sign-off's figure), clock pin slew
     - 61.9 ps, 28.3 ps
   * - static drop, worst rail
     - 2.12% (13.4 mV)
   * - power at the workload (SS), SRAMs
     - 68.1 mW, 51.5 mW
   * - placed cells (no fill or tap), cell area, macro area
     - 49,157, 6,627 um2, 741 um2
   * - die, core, utilization
     - 168.48 x 84.24 um, 164.16 x 79.92 um, 56.7%
   * - routed wire, vias, router violations
     - 175,046 um, 420,409, 0
   * - DRC markers outside the stock classes
     - 0 (119,967 in classes that stock blocks break too)
   * - lines, branches covered
     - 98.7%, 98.7%
   * - mutants caught
     - 27 of 30 (90%), 17 of 20 control (85%)

Global route had no overflow on any layer (248,740 um of global wire). Repair after the tree added
1,672 hold buffers in func, 62 in shift and 304 in capture, and no setup buffer. The IR drop
passes with each SRAM counted at 4.29 mW, since the locked ``power.macro_mw`` adds 1.2 mW to the
macro's own Liberty power (3.09 mW at the workload). The requirement counts 1.2 mW per SRAM, so the
figure is pessimistic, and it rests on the typical-only SRAM model.

Own checks (``make checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-power-sources
     - pass
   * - check-final (floorplan on the routed DEF)
     - 13 of 13: utilization 56.9%, SLVT 0 of 49,157 cells, 2:1 outline, pins and macros as planned
   * - check-scan-final
     - chains pass (16 of 350 or 351, 5 lockups); stitch wire 4.70% of routed wire, FAIL against 3%
   * - check-scan-shift
     - SCAN SHIFT PASS, every chain
   * - check-x-rtl, check-x
     - XCHECK PASS on the RTL and on the routed netlist
   * - check-clocks
     - pass: clk_smp to 5,474 flops and SRAMs at 255.6 to 297.5 ps, skew 41.9 ps (SS), and 146.0 to 177.2 ps, skew 31.3 ps (FF), the same in func and bist

``make signoff`` ends with status 2 because check-scan-final fails. The stitch wire is the one
miss. 6,405 um of the 8,228 um are the estimated growth of functional
nets that also feed an SI pin, 1,823 um are nets that exist only for the chains, and the links to
the 32 scan ports on the south edge take about 2,150 um. Flop to flop links average 1.1 um, so
ordering alone cannot halve the figure. It stands in signoff/pending.

Hold at FF is met by 0.2 ps. The ECO stage that would have added margin on the routed database
was withdrawn (eco-trial), so any change to the layout needs the hold at FF checked again.
