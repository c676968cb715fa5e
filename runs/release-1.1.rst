Release 1.1 (release-1.1)
=========================

Release 1.1 is the layout of signoff-3. Its design, constraints, flow and sign-off configuration
are those of 2308380, the commit that signoff-3's build ran from, and 7ee4d47, which only puts the
CTS_SIZES setting of flow/config.mk on one line with the same value, so no stage ran again
(signoff-3). The pending list is empty. The commits after 7ee4d47 touch run records, documents,
generated tables and pictures only.

The views come from signoff-3's database: ``make signoff`` builds them, since its own checks
include the read-back, and they lie in build/flow/views of that build. ``signoff run --release``
ran once on the same build after signoff-3's first pass, with the locked set beside the clone, the
pending list empty and runs/signoff.csv as signoff-3's ``--record`` wrote it, and took 17 minutes at
8 threads:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        78 of 78 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sorrento_str: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What release 1.1 changes against release 1.0
--------------------------------------------

- The clk_smp tree is balanced in the tree stage (clock-tree-2): skew over the flops and SRAMs
  34.4 ps at SS and 25.0 ps at FF, against 118.9 and 74.4 ps in release 1.0. No SRAM hangs on the
  clock-gate branch any more. The project's clock check passes and also runs in the tree stage.
- Setup at SS: +72.8 ps in func (+63.4), +75.5 ps in bist (+74.1). Hold at FF: +1.6 ps (+2.9).
- Static drop 1.83% (2.02%); power 67.7 mW at SS (68.1).
- 50,601 placed instances (50,654); same RTL, synthesis, floorplan, placement, scan chains and
  outline.
- The views, the chain table and the pin map are rebuilt from signoff-3's database; the pins and
  the chain order are unchanged.

.. list-table::
   :header-rows: 1

   * - view
     - file in build/flow/views
   * - layout
     - sorrento_str.gds
   * - abstract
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
   * - chain order
     - sorrento_str_chains.txt
