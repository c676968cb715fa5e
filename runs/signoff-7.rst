signoff-7: the three releases on the RTL of f558220
====================================================

How it was run
--------------

A clone of main at f558220 in the build cache, with the locked set beside it, the build folder
empty and an empty HOME. ``make signoff`` built every layout from synthesis: release 1.1 to GDS
and revision B's ECO stage on its database at 8 threads, and the grade to GDS beside them at 7.
The sign-off runs wrote their figures with ``--record`` (SIGNOFF_FLAGS, REVB_SIGNOFF_FLAGS and
G1250_SIGNOFF_FLAGS), because the RTL change moves every figure.

- First pass, f558220, 13:32 to 15:04. Release 1.1 and the grade gave ``SIGNOFF PASS`` with their
  record rows written, and every own check and the chain order comparison passed. Revision B
  failed frozen and goals, as expected for a new release 1.1 database:

  .. code-block:: text

     FAIL  frozen       7 of 9 items passed, 81 s
             fail placement: 21 changes: _46715_ (removed), _46722_ (removed), ...
             fail listed: 21 frozen.except names that match no change: _83306_, ...
     FAIL  goals        6 of 8 items passed, 0 s
             fail cells_added: 98 (at most 95)
             fail cells_resized: 297 (at most 238)

  The 26 removed gates are the same logic under new synthesis names, and the ECO needed three
  delay cells and 297 threshold swaps where layout-2's release 1.1 needed none and 238.
- bf3b152 took revision B's [frozen] exceptions from build/revb/reports/removed_cells.txt and its
  goals from the ECO stage's logs, and the rows of runs/signoff.csv from the first pass.
- Second pass, the clone brought to bf3b152 by ``git pull``, 15:43 to 16:24. ``make signoff``
  rebuilt no stage, since no stage's inputs changed, and ran the three sign-offs, the own checks
  and the chain order comparison again. It ended with ``rc=0``.
- ``signoff run --release`` on each configuration, each with its own ``--out``, after the second
  pass.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sorrento_str: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sorrento_str_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sorrento_str_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHAIN ORDER PASS: 16 chains, 5707 links and 10 flops outside the chains in build/revb/views/sorrento_str_chains.txt equal build/flow/views/sorrento_str_chains.txt (cell masters not compared)

``make checks``, ``make revb-checks`` and ``make g1250-checks`` each ended with PASS. The
release bars, run after the second pass from the same clone:

.. code-block:: text

   SIGNOFF PASS sorrento_str: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sorrento_str_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sorrento_str_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - revision B
     - grade
   * - setup at SS, func
     - +57.8 ps (u_estimator.block_gain[2] into residual[6])
     - +51.3 ps
     - +43.8 ps (u_squarer)
   * - setup at SS, bist
     - +68.1 ps
     - +68.0 ps
     - +43.8 ps
   * - hold at FF, TT, SS
     - +3.1, +8.3, +16.4 ps
     - +7.0, +12.6, +20.3 ps
     - +8.0, +12.8, +22.1 ps
   * - placed cells, synthesized cells
     - 50,024, 47,518
     - 50,096, 47,525
     - 50,208, 47,525
   * - hold buffers after the tree (func, shift, capture)
     - 1,528, 71, 294
     - release 1.1's
     - 1,624, 74, 293
   * - ECO stage
     - 5 threshold swaps
     - 95 cone cells and 3 delay cells added, 26 removed, 297 swaps, 241 nets rerouted
     - 214 swaps, no delay cell
   * - routed wire, router violations
     - 172,942 um, 0
     - 173,184 um, 0 (the ECO route's last pass)
     - 173,289 um, 0
   * - utilization (project check)
     - 57.6%
     - 57.6%
     - 57.7%
   * - clk_smp insertion and skew, SS and FF
     - 248.5 to 282.1 ps (33.7 ps), 144.7 to 164.2 ps (19.5 ps)
     - 249.9 to 281.9 ps (32.0 ps), 145.8 to 164.0 ps (18.2 ps)
     - 244.9 to 275.5 ps (30.6 ps), 141.4 to 160.1 ps (18.8 ps)
   * - power at SS, SRAMs, leakage (estimate)
     - 67.9, 51.5, 1.9 mW
     - 67.8, 51.5, 1.9 mW
     - 74.9, 56.3, 1.9 mW
   * - static drop, VSS and VDD (estimate)
     - 1.92% (12.1 mV), 1.83%
     - 1.92%, 1.83%
     - 2.06% (13.0 mV), 1.95%
   * - port margins, s_axis setup and hold, m_axis setup and hold
     - +203.3, +12.7, +362.8, +48.3 ps
     - +203.4, +12.4, +362.3, +48.6 ps
     - +65.9, +11.4, +269.6, +41.3 ps
   * - chains, lockups, stitch share
     - 356 or 357, 6, 2.81%
     - the same chains, 2.81%
     - 356 or 357, 5, 2.78%

On the grade's placed database with ideal clocks, setup at SS is +10.5 ps at u_squarer and
+56.9 ps in the estimator (``make g1250-unit-paths``).

Revision B's ECO route
----------------------

The ECO route on this release 1.1 ended clean. It met no DRT-1231 and needed no retry:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 101.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 0.

The 103 violations that layout-2's ECO route kept at fixed places did not come back on this
database. We did not find why they stayed there, and the stage still does not read the router's
count.

Not run
-------

The pictures (final.png, revb.png, g1250.png) and the chain table were made from this clone's
databases after the second pass. The unit picture is still signoff-3's.
