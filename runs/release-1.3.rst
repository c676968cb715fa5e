Release 1.3 (release-1.3)
=========================

Release 1.3 is the 1,250 MHz grade of revision B (sorrento_str_1250): the grade's layout of
signoff-5, built from a clean clone of 39c47d9 with the build folder empty, beside release 1.1
and revision B, which signoff-5 rebuilt to the same DEFs as signoff-4. Its design (revision B's
patched copy of the sources), constraints (release 1.1's with the grade's period and budgets),
flow settings (flow/grade_1250.mk) and sign-off configuration are those of 39c47d9. The pending
list is empty. The commits after 39c47d9 touch run records and documents only.

``signoff run --release`` ran once on each of the three configurations of signoff-5's build,
side by side with 5 threads each and their own output folders, with the locked set beside the
clone, the pending list empty and runs/signoff.csv holding signoff-3's row for release 1.1,
signoff-4's for revision B and the grade's row written at 460dd6d (13:38 to 14:10):

.. code-block:: text

   signoff 1.6d: sorrento_str_1250 (block, asap7)
   PASS  lock         3 of 3 items passed
   PASS  slack        78 of 78 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sorrento_str_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: sorrento_str_revb (block, asap7)
   PASS  lock         3 of 3 items passed
   PASS  frozen       9 of 9 items passed
   PASS  slack        78 of 78 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sorrento_str_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: sorrento_str (block, asap7)
   PASS  lock         3 of 3 items passed
   PASS  slack        78 of 78 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sorrento_str: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No group failed in any of the three runs; every other group passed as in signoff-5.

What release 1.3 changes against release 1.2
--------------------------------------------

- clk_smp at 800 ps in func and bist (909 ps), with the same port budgets (410 ps outside on
  the samples, 365 ps on the symbols), so the slice keeps less of the cycle at its ports:
  +69.4 ps of setup at SS on the sample inputs (+144.1 ps in revision B).
- A layout of its own on the same outline, pins, macro places, grid, chain plan and tree plan:
  setup +26.6 ps at SS, hold +5.9 ps at FF (+7.9 ps in bist), 127 SLVT logic cells (0.3%),
  48,206 placed cells, 168,255 um of wire.
- 74.8 mW at the workload at SS and a static drop of 2.16% (67.7 mW and 1.83%), estimates on
  the SRAMs' typical-only model.
- The tester runs its BIST at 800 ps with 26 clk_smp lines a tck period (20.8 ns).
- The same function, IDCODE 0x25352001 and APB ``ID`` 0x53545232 as revision B.

Views, built from the grade's finished database into build/g1250/views and read back by the
views check in signoff-5 (VIEWS READBACK PASS):

.. list-table::
   :header-rows: 1

   * - view
     - file in build/g1250/views
   * - layout
     - sorrento_str.gds
   * - abstract (release 1.1's pins and outline)
     - sorrento_str.lef
   * - routed netlist
     - sorrento_str.v
   * - parasitics
     - sorrento_str.spef
   * - constraints, one for each mode, at the grade's period and budgets
     - sorrento_str_func.sdc, sorrento_str_bist.sdc, sorrento_str_shift.sdc,
       sorrento_str_capture.sdc
   * - timing models, each from a session of its own corner
     - sorrento_str_ss.lib, sorrento_str_tt.lib, sorrento_str_ff.lib
   * - chain order
     - sorrento_str_chains.txt
