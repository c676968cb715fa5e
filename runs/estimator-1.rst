Residual-turn loop in the phase estimator (estimator-1)
=======================================================

With ``RATE`` at 4 and the symbols 50 ppm slow, the smoothed estimate lagged 0.18 sample at
``GAIN`` 4 and 0.75 at ``GAIN`` 7, and at 100 ppm 0.33 and 0.84 (model at 25fbca1, QPSK near
300 LSB peak, mean of blocks 300 to 599). The turn by psi removes only the turn that ``RATE``
predicts, and the first-order smoother lags the rest by rho (2^k - 1). The fix went through three
plans. Each was worked in the model, and the first two were reviewed with the requirements and the
plan alone (design review, residual turn).

- Plan 1 measured the raw block sums' angle from block to block and smoothed its excess over psi
  twice. It passed the model checks near 42 dB, but its review showed a bias from wraps and a
  noise that the state then summed: 0.57 sample rms at 9 dB and ``GAIN`` 7 (E-1 to E-4).
- Plan 2 ran a second-order loop on a second vector state smoothed at min(k, 4). It settled at
  every gain and SNR, but it synthesized to 50,212 cells, and ``make place check-floorplan`` gave
  ``FAIL  utilization: 58.5% of 13076 um2 (cells, taps and macros 7650 um2), allowed 51 to 57``.
- Plan 3, the one built, runs the loop on the state itself, smoothed at min(k, 4), and smooths the
  state's angle on with 2^-k above 4. Its integral shift is max(k + 2, 6), and a hold of 2^ks
  blocks after a clear, a rise of ks or a block with more than 8 invalid words keeps the loop and
  the angle smoothing off (E-6 to E-8, E-12 to E-14). It synthesizes to 47,023 cells (45,682 at
  25fbca1, area 6,006.2 against 5,943.5 um2). At 011f642 it placed at 55.7% with 16 chains of 355
  or 356 flops. Timing was not run.

Figures
-------

All figures are from the model of the final commit unless a row says otherwise. Position error is the
block estimate against the transmitted timing, in samples, over the last 600 blocks of a run of
1,200 blocks (4,400 at ``GAIN`` 7). QPSK, root raised cosine 0.2, 300 LSB peak; Es/N0 of 40 dB
means the model's 3 LSB of noise.

.. list-table:: Mean and rms error, ``RATE`` at 4 (the previous estimator: matched only)
   :header-rows: 1

   * - Es/N0
     - GAIN
     - previous, matched
     - matched
     - 100 ppm slow
     - 400 ppm fast
   * - 40 dB
     - 4
     - -0.001 / 0.002
     - -0.000 / 0.002
     - -0.001 / 0.004
     - -0.001 / 0.004
   * - 40 dB
     - 7
     - -0.022 / 0.022
     - +0.010 / 0.010
     - +0.003 / 0.003
     - +0.011 / 0.011
   * - 9 dB
     - 4
     - +0.011 / 0.044
     - +0.012 / 0.048
     - +0.013 / 0.052
     - +0.003 / 0.042
   * - 9 dB
     - 7
     - -0.007 / 0.011
     - +0.002 / 0.012
     - -0.008 / 0.016
     - +0.045 / 0.051
   * - 3 dB
     - 4
     - +0.027 / 0.086
     - +0.028 / 0.093
     - +0.023 / 0.113
     - +0.019 / 0.090
   * - 3 dB
     - 7
     - +0.005 / 0.015
     - +0.010 / 0.041
     - -0.017 / 0.038
     - +0.066 / 0.082
   * - 9 dB, R = 3.985
     - 7
     - -0.007 / 0.015
     - +0.029 / 0.039
     - -0.006 / 0.010
     - +0.010 / 0.022
   * - 3 dB, R = 3.985
     - 7
     - -0.005 / 0.032
     - +0.043 / 0.068
     - -0.011 / 0.022
     - +0.018 / 0.041

The previous estimator lagged by a third of a sample and more in every column but the matched
one. At 3 dB and ``GAIN`` 7 the loop costs spread with ``RATE`` matched (0.041 against 0.015 at
R = 4, 0.068 against 0.032 at R = 3.985), and at R = 4 400 ppm is not settled after 4,400 blocks
(mean 0.066, above the tolerance). Both are listed in the README as open.

.. list-table:: Other cases (QPSK, 40 dB)
   :header-rows: 1

   * - case
     - before (model at 011f642 unless named)
     - after
   * - 200 invalid blocks at 400 ppm, error after the gap
     - 0.159 sample at GAIN 4, 0.329 at GAIN 7
     - 0.061 at GAIN 4 and 7 (1f87743: 0.075 at GAIN 7, 304 blocks just above 1/16)
   * - ``GAIN`` 0 to 7 at block 600, -400 ppm
     - 1.506 sample
     - 0.068 (182 blocks just above 1/16)
   * - one invalid word in every block, 100 ppm slow, last 600 blocks
     - 1f87743: loop and angle smoothing never run
     - largest error 0.044 at GAIN 4, 0.012 at GAIN 7
   * - ``GAIN`` 1 to 7 at block 600, -400 ppm
     - 0.156 sample
     - 0.019
   * - 400 blocks of noise (30 LSB), then a carrier at R = 4
     -
     - within the tolerance after 173 blocks at GAIN 4, 2,156 at GAIN 7
   * - a write of the symbols' ratio (0x4001A3) at block 600, 100 ppm slow
     -
     - no block above the tolerance at GAIN 2 and 4
   * - 16APSK at 300, 100 and 50 LSB peak, GAIN 4, R = 4
     -
     - mean -0.005, -0.024, -0.152 sample

Tests
-----

- Model checks: 162 pass on the final commit in 4 min 37 s. The bubble check fails at GAIN 4 and
  7 with 1f87743's estimator. At 1f87743, 160 passed in 4 min 51 s. The same checks on the previous estimator
  (25fbca1's model/estimator.py, with this commit's checks) fail 83: 36 of the bias checks off
  ``RATE``, 44 of the position checks off ``RATE``, the settled rate_offset run and the two writes
  of the true ratio. That run was made with 011f642's checks, before the run lengths of GAIN 5 to
  7 were raised.
- Bench (``signoff run --only lock,design,bench``): 17 of 17 at 1f87743 and on the final commit. The previous RTL, with
  the new vectors, fails rate_offset at cycle 672 (``beat 320 expected 0700000039b3b4 got
  0700000039b3ad``), and five other runs.
- Coverage passes. Mutants: 26 of 30 and 16 of 20 on the final commit. The survivors in the draw
  over all modules are ``slip_gray_sync[5]`` stuck at 0 in the ``SLIPS`` decode (the bench never
  counts 32 slips; tests/slips reads counts of 341 and 43,690), an accumulator compare bit, the
  TAP's BIST request never reset and an inverted clock at one interpolator gate. In control logic
  they are two accumulator mutants and ``est_strobe`` inverted, all in earlier draws too, and
  ``output_known`` loaded at every step but the last of the residual step. That one differs only
  in a block with a gap right after ``ENABLE`` rises above ``GAIN`` 4, which no bench run makes.
- The four-state reset check on the RTL passes.

Not run: timing of the new RTL, a layout, gate-level simulation and sign-off.
