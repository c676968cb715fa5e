Release 1.2 (release-1.2)
=========================

Release 1.2 is revision B: the layout of signoff-4's closing pass, a functional ECO on release
1.1's routed database. Its design (the patched copy of the sources), constraints, flow and both
sign-off configurations are those of 07c6a28, the commit that the closing pass's build ran from
with the build folder empty. The pending list is empty. The commits after 07c6a28 touch run
records, documents, the ECO picture, its generator and its make target only.

``signoff run --release`` ran once on each configuration of that build after the closing pass,
side by side with 8 threads each and their own output folders, with the locked set beside the
clone, the pending list empty and runs/signoff.csv holding signoff-3's row for release 1.1 and
signoff-4's second pass's row for revision B. Both took about 19 minutes (22:33 to 22:52):

.. code-block:: text

   signoff 1.6d: sorrento_str_revb (block, asap7)
   PASS  lock         2 of 2 items passed
   PASS  frozen       9 of 9 items passed
   PASS  slack        78 of 78 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sorrento_str_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: sorrento_str (block, asap7)
   PASS  lock         2 of 2 items passed
   PASS  slack        78 of 78 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sorrento_str: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed in both runs as in signoff-4's closing pass (size, structure, design,
equiv, placement, grid, crossings, lvs, electrical, parasitics, corners, macros, bench, power,
coverage, clocks, exceptions, constrained, sdc, gatesim, ir, rtl, drc, routing, mutants), with
the same figures: revision B FF hold +6.196 ps and SS setup +74.2 ps, release 1.1 +1.6 ps and
+72.8 ps.

What release 1.2 changes against release 1.1
--------------------------------------------

- IDCODE 0x25352001 (version 2) and APB ``ID`` 0x53545232; the tester's BIST vectors read the
  IDCODE first.
- FF hold +6.2 ps in func, shift and capture and +7.3 ps in bist (+1.6 ps), by 229 threshold
  swaps and 36 delay cells; SS setup +74.2 ps in func and +75.3 ps in bist (+72.8, +75.5).
- 134 cells added, 26 removed, 0 moved, 323 nets rerouted; 48,237 placed cells (48,129).
- Ports, pins and their order, outline, macros, grid (M8 and M9), clock tree, placement of every
  other cell and the scan chains' order are release 1.1's ([frozen] and the chain order check).

Views, built from signoff-4's revision B database into build/revb/views and read back by the
views check in the same run:

.. list-table::
   :header-rows: 1

   * - view
     - file in build/revb/views
   * - layout
     - sorrento_str.gds
   * - abstract (release 1.1's pins and outline)
     - sorrento_str.lef
   * - routed netlist
     - sorrento_str.v
   * - parasitics
     - sorrento_str.spef
   * - constraints, one for each mode
     - sorrento_str_func.sdc, sorrento_str_bist.sdc, sorrento_str_shift.sdc,
       sorrento_str_capture.sdc
   * - timing models
     - sorrento_str_ss.lib, sorrento_str_tt.lib, sorrento_str_ff.lib
   * - chain order (225 flops with the new threshold flavor, same order)
     - sorrento_str_chains.txt
