First layout of the residual-turn RTL (layout-1)
================================================

``make finish`` in the working folder, build folder empty, on 596036d's scripts and RTL (release
1.1's flow and settings, 8 threads), 04:52 to 05:40. It reached GDS with no router violation, but
one hold endpoint at FF misses by 0.4 ps, and the setup margin at SS fell to +14.5 ps. No sign-off run, own check or picture was made, so
release 1.1's picture and figures stand for the signed-off layout.

Figures from the ECO stage's extracted timing (logs/eco_*.log), with release 1.1 (signoff-3) for
comparison:

.. list-table::
   :header-rows: 1

   * - figure
     - layout-1
     - release 1.1
   * - setup, SS, func
     - +14.5 ps at ``u_estimator.output_angle[15]_reg/D``
     - +72.8 ps
   * - setup, SS, bist
     - +33.6 ps at ``u_squarer.g_lane[1].high_sum[8]_reg/D``
     - +75.5 ps
   * - hold, FF, every mode
     - -0.4 ps at ``u_sample_in.word_data[15]_reg/D`` (1 endpoint), not repaired by the ECO stage
     - +1.6 ps
   * - detailed route
     - 0 violations, 173,064 um
     - 0 violations, 166,798 um
   * - global route overflow
     - 0
     - 0
   * - design area after the tree and hold repair
     - 7,497 um2, 57%
     - 55.7% routed

- The worst setup path is new: the output angle's add of the shifted error in one cycle
  (STEP_OUTPUT). Splitting it over two of the estimator's free steps would remove it, and the
  packet still leaves well inside the 48-cycle budget.
- The hold miss is on a sample input flop, as release 1.1's thinnest hold was (+1.6 ps at
  ``word_data[26]``). The ECO stage's swaps did not reach it.

Not run: ``signoff run``, the project checks, revision B's ECO and the grade on this RTL.
