signoff-4: release 1.1 rebuilt and revision B's ECO, signed off
===============================================================

signoff-4 had three passes. The first, in a clone whose build started empty at d6de841, built
release 1.1 and revision B's ECO stage to GDS, and its sign-off was stopped by a make fault. The
second ran sign-off and the own checks on that build at a146450: both configurations passed, and
two own checks failed on faults of the Makefile. The closing pass is ``make signoff`` in a new
clone of 07c6a28 whose build started empty. Its results are in the section below, once it ends.

Expected counts of the closing pass
-----------------------------------

Written before the closing pass ended, from the ECO stage's logs and the second pass's [frozen]
figures. Runs repeat exactly at a fixed thread count, so the closing pass must give the same:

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
