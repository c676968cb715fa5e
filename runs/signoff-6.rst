signoff-6: the three releases on the mended RTL
================================================

How it was run
--------------

A clone of main at 363db39 in the build cache, with the locked set beside it, the build folder
empty and an empty HOME, at 8 threads for release 1.1 and revision B and 7 for the grade.

- The grade's line (``make signoff-grade-line``: its flow to GDS, sign-off and own checks) ran
  from 07:59 to 09:43 with ``rc=0``.
- Release 1.1's flow to GDS (``make build/flow/final.gds``) ran from 07:59 to 09:04, then its
  sign-off and ``make checks`` from the clone, both passing.
- Revision B's ECO stage ran from the same clone after ``git pull``: twice with the route changes
  that layout-2 records, which were stopped and taken back, and then at 314b702 with the scripts of
  e635512, from 09:38 to 10:15 with ``rc=0``. Only revision B's route stamp and
  signoff/sorrento_str_revb.toml differ from 363db39 in what the stages read.

The final DEFs of all three equal those of the working-folder build layout-2 apart from the header
(digests of the DEF without its header: dc044209fa0f2c27 release 1.1, 16895913169de2b0 revision
B, e43020b83b0f0c5e grade).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sorrento_str: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sorrento_str_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B's sign-off was run in the working folder on layout-2's revision B, whose DEF equals
this clone's:

.. code-block:: text

   SIGNOFF PASS sorrento_str_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its record group wrote the row there and so was not compared.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - revision B (layout-2)
     - grade
   * - setup at SS, func
     - +44.3 ps
     - +44.3 ps
     - +35.4 ps
   * - hold at FF
     - +3.2 ps
     - +7.4 ps
     - +8.0 ps
   * - static drop (estimate)
     - 1.84% VSS
     - 1.84% VSS
     - 2.15% VSS
   * - power at the workload, SS (estimate)
     - 67.8 mW
     - 67.8 mW
     - 74.9 mW
   * - wire
     - 173,065 um
     - 173,330 um
     - 174,040 um

Own checks: ``make checks`` passed on release 1.1 and ``make g1250-checks`` on the grade.

Not run: revision B's sign-off and own checks (``make revb-checks``) in the clone, the chain order
comparison (``make check-chain-order``) and ``signoff run --release`` on these layouts.
