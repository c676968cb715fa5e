signoff-4: release 1.1 rebuilt and revision B's ECO from a clean clone (not finished)
====================================================================================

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
