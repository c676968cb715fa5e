signoff-4: release 1.1 rebuilt and revision B's ECO, signed off
===============================================================

signoff-4 had three passes. The first, in a clone whose build started empty at d6de841, built
release 1.1 and revision B's ECO stage to GDS, and its sign-off was stopped by a make fault. The
second ran sign-off and the own checks on that build at a146450: both configurations passed, and
two own checks failed on faults of the Makefile. The closing pass is the run of record: ``make
signoff`` in a new clone of 07c6a28 whose build started empty.

Closing pass (07c6a28, build started empty)
-------------------------------------------

How it was run: a new clone of main at 07c6a28 in the build cache, with the locked set beside it,
build folder empty, 8 threads, ``make signoff`` with no flags (19:35 to 22:32). Release 1.1 from
synthesis through its ECO stage to the routed database took until 20:58 (detailed route 20:01 to
20:50); revision B's ECO stage took 20:58 to 21:55 (detailed route 35 min 14 s) and then its
sixteen timing sessions; the two sign-off runs and both sets of own checks ran side by side from
about 21:58 to 22:27, then the chain order. CI (ci14) ran on the same commit from 19:40 to 19:53
on the same machine.

Both layouts came out the same as the first pass's: their final DEFs differ in no line but the
header. Release 1.1's ECO stage logs read as signoff-3's: in func, FF hold from -5.5 ps (13
endpoints) to +1.6 ps at u_sample_in.word_data[26]_reg/D with 18 threshold swaps, SS setup
+72.8 ps; no swap in bist, shift and capture.

.. code-block:: text

   signoff 1.6d: sorrento_str_revb (block, asap7)
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       9 of 9 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  corners      17 of 17 items passed
   PASS  slack        78 of 78 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          44 of 44 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sorrento_str_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

   SIGNOFF PASS sorrento_str: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1's record group passed 17 of 17 against signoff-3's row, and revision B's 17 of 17
against the second pass's row. Revision B's [frozen] items: ports, pins, pin_order, outline,
clock_tree, placement (the 26 removed gates excepted, with their reason), layer M8 and layer M9,
each with 0 changes, and no except name left unmatched. Its goals: cells_moved 0 (at most 0),
cells_added 134 (at most 134), cells_removed 26 (at most 26), cells_resized 229 (at most 229),
nets_rerouted 323 (at most 323), hold_slack_ns 0.006196 (at least 0.005), as the expected counts
below said.

Own checks, every one passed on both layouts (``make checks`` and ``make revb-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - revision B
   * - power sources (release only: the grid is the release's)
     - equal to the grid stage's
     -
   * - floorplan on the routed layout
     - utilization 55.7%, SLVT 0 of 48,129, outline, macros, keep-outs, pins, layers pass
     - utilization 55.8%, SLVT 0 of 48,237, the rest as release 1.1
   * - scan chains
     - 16 chains of 343 or 344, 7 lockups, stitch share 2.79%
     - the same chains, stitch share 2.77% (4,635 of 167,242 um)
   * - scan shift through every chain (Icarus, routed netlist)
     - SCAN SHIFT PASS: every chain
     - SCAN SHIFT PASS: every chain
   * - tester vectors (IDCODE, flush, BIST pass, BIST with a failing macro)
     - VECTORS PASS: 3 files, IDCODE 0x15352001
     - VECTORS PASS: 3 files, IDCODE 0x25352001
   * - hand-off views read back
     - VIEWS READBACK PASS
     - VIEWS READBACK PASS
   * - four-state reset, RTL and routed netlist
     - XCHECK PASS (rtl), XCHECK PASS (gates)
     - XCHECK PASS (rtl), XCHECK PASS (gates), on the patched copy
   * - clk_smp insertion and skew, func and bist
     - 245.0 to 279.4 ps, skew 34.4 ps at SS; 141.4 to 166.4 ps, 25.0 ps at FF
     - 245.1 to 279.5 ps, skew 34.5 ps at SS; 141.4 to 166.6 ps, 25.1 ps at FF
   * - ECO wires (in the ECO stages)
     - ECO WIRES PASS, 48,535 nets compared
     - ECO WIRES PASS, 48,411 nets compared (67 reworked nets listed)
   * - chain order, revision B against release 1.1
     - CHAIN ORDER PASS: 16 chains, 5,499 links and 10 flops outside the chains
     -

Hold and setup before and after the ECO, from sign-off (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (this run)
     - revision B
   * - FF hold, func, shift and capture
     - +1.6 (s_axis_tdata[26] into u_sample_in.word_data[26]_reg)
     - +6.2 (s_axis_tdata[67] into u_sample_in.word_forced[67]_reg)
   * - FF hold, bist
     - +1.6
     - +7.3 (apb_pwrite into u_apb.refuse_reg)
   * - TT hold, every mode
     - +8.4
     - +12.7
   * - SS hold, every mode
     - +16.7
     - +20.8
   * - SS setup, func
     - +72.8
     - +74.2
   * - SS setup, bist
     - +75.5
     - +75.3
   * - SS setup, shift and capture
     - +1,792.9
     - +1,793.1

Other figures of revision B: 48,237 placed cells, 167,242 um of wire, 67.7 mW at SS (estimate,
SRAM model), 1.9 mW leakage, static drop 1.83%, synthesized 45,668 cells as sign-off counts them
(release 1.1: 48,129, 166,798 um, 67.7 mW, 1.83%, 45,670).

The picture runs/revb.png (``make revb-picture``, flow/revb_picture.py, from this run's
revision B DEF) shows the added cone and delay cells, the removed gates where they stood in
release 1.1, the 232 nets the stage routed and the 67 that the router reworked.

Expected counts of the closing pass
-----------------------------------

Written before the closing pass ended (committed at 7285524), from the ECO stage's logs and the
second pass's [frozen] figures. Runs repeat exactly at a fixed thread count, so the closing pass must give the same:

- cells added 134: the 98 cells of the four changed cones (u_tap.data_shift[28] and [29],
  apb_prdata[0] and [1]) and 36 delay cells (34 in func, 2 in shift);
- cells removed 26: the gates of release 1.1 left without loads once the cones are copied;
- cells resized 229: the threshold swaps, 227 in func and 2 in shift, of which 225 are scan flops
  (the chain tables differ only in those masters);
- cells moved 0;
- nets rerouted 323: 232 nets that the stage routes (the patch's 160 and the 72 of the 36 delay
  cells), 67 that the router reworks unasked, and 24 removed with the gates.

Second pass (a146450, the first pass's build)
---------------------------------------------

``git pull`` to a146450, then ``make signoff REVB_SIGNOFF_FLAGS=--record`` (19:00 to 19:27).
Revision B's synthesis ran again, since its stamp held the wrong pass's inputs, and gave the
same cone plan, so no ECO stage ran again.

.. code-block:: text

   SIGNOFF PASS sorrento_str: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sorrento_str_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.1's record group passed 17 of 17 against signoff-3's row. Revision B had no row yet, so
its record group did not apply; ``--record`` wrote its row, committed at 07c6a28. Revision B's
[frozen] and goals: ports, pins, pin order, outline, clock tree, placement (26 removed gates
excepted), M8 and M9 unchanged; cells added 134, removed 26, resized 229, moved 0, nets
rerouted 323, FF hold +6.196 ps (goal 5 ps). Every own check on release 1.1's layout passed.

Two own checks failed, both on faults of the Makefile, not of the layout:

- Revision B's check-views: ``views.py: error: argument --modes: expected at least one
  argument``. MODES stood inside the release stage rules, which the revision's check make leaves
  out, so it built no mode SDC and passed no mode. bb03efd moves MODES out; check-views through
  the revision's make on the same build then gave ``VIEWS READBACK PASS`` (19:37 to 19:40).
- check-chain-order: ``CHAIN ORDER FAIL``. The diff compared whole lines, and 225 scan flops
  differ only in their threshold flavor (SDFHx1_ASAP7_75t_L to _R, the ECO's swaps). 5b91fbc
  replaces it with checks/chain_order.py, which leaves masters out; on the same build it gave
  ``CHAIN ORDER PASS: 16 chains, 5499 links and 10 flops outside the chains``.

First pass (stopped)
--------------------

How it was run: a clone of main at d6de841 with the locked set beside it, build folder empty,
8 threads. ``make build/flow/final.gds`` rebuilt release 1.1 to GDS (14:53 to 16:31, beside the
working folder's runs). ``git pull`` to 2ba61a3 (changes no release stage input: no release
stage ran again), then ``make signoff REVB_SIGNOFF_FLAGS=--record``: revision B's ECO stage ran
to GDS and its sixteen timing sessions, and the two sign-off runs and the two sets of own checks
started. They were stopped (below), so this run has no verdict.

Revision B's ECO stage (hold margin 8 ps)
-----------------------------------------

- Cone plan: 4 endpoints changed in function, 98 cone cells, as in revb-eco.
- Patch: 98 cells added, 26 gates removed, 386 fill cells taken out, 160 nets to route.
- Threshold swaps: 227 in func, 2 in shift, none in bist and capture; 34, 34, 23 and 36 FF hold
  endpoints still under 8 ps after them.
- Delay cells (BUFx2_ASAP7_75t_R): 34 in func and 2 in shift, none refused for setup.
- Route: 232 nets without a wire; violations 396, 116, 119, 3, then 0; 39 min 48 s of detailed
  route at 8 threads; 67 nets reworked by the router unasked (32 clock nets); ECO WIRES PASS
  (48,411 nets compared); 188 fill cells added in the gaps.

The stage's own timing, one corner a session with extraction (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup, start
     - SS setup, after
     - FF hold, start
     - FF hold, after
     - FF hold endpoints under 8 ps, start and after
   * - func
     - +72.8
     - +74.2
     - +1.6
     - +6.2
     - 255, 12
   * - bist
     - +75.5
     - +75.3
     - +1.7
     - +7.3
     - 243, 10
   * - shift
     - +1,792.9
     - +1,793.1
     - +1.5
     - +6.0
     - 171, 7
   * - capture
     - +1,792.9
     - +1,793.1
     - +1.6
     - +6.2
     - 257, 12

The worst FF hold after the ECO is u_sample_in.word_forced[67]_reg/D in func, shift and capture
and u_apb.refuse_reg/D in bist. Hold at SS after the ECO is +20.8 ps (func, bist, capture) and
+26.0 ps (shift).

Why it was stopped
------------------

Revision B's own checks run make with ``BUILD=build/revb``. At 2ba61a3 only the release's rules
for final.odb and final.gds were left out there, so the release's synthesis and ECO rules pointed
into build/revb: the check make synthesized the release RTL into build/revb/synth.v, rewrote the
cone plan and started the release's extraction there, while the two sign-off runs read that
folder. All runs were stopped. 871b21e leaves every release stage rule out of that make.

A dry run (``make -n signoff``) after the fix executed the sign-off recipe's line anyway, since
make runs a line that holds ``$(MAKE)`` even under ``-n``; it ran for about 25 minutes and was
stopped too. It wrote nothing that is committed.

State of the clone's build: release 1.1's flow to GDS and revision B's ECO stage to GDS are
complete and unchanged (final.odb, final.gds, the wire comparison and the timing reports of
17:42 to 17:51). build/revb/synth.v and cones.txt hold the wrong pass's output, and revision B's
synthesis stamp differs from its inputs, so the next ``make signoff`` synthesizes revision B
again and rewrites the plan; if the plan comes out as before, no later ECO stage runs again.

Not done: sign-off of either configuration, the own checks on either layout, the chain order
comparison, ``signoff run --release``.
