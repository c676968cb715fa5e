Sorrento-STR design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below has a failing case, and each serious one has a bench run, an own test or a flow
run that shows the fix. A second set of cases (R-1 to R-4) was found later by reading the plan
and the requirements, and was checked against the design as it stands.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - At R = 4.0004 with the first symbol near 3.99, the accumulator skips a symbol by itself
       and an unwrap that also sees the estimate cross 4.0 skips another, so symbols are lost.
     - The slip is decided against the accumulator: the load takes whichever of pos - R, pos,
       pos + R lies nearest its running position.
     - bench runs ppm_plus and ppm_minus (symbol count and values against the model); model
       check of the symbol count
   * - DR-2
     - serious
     - Positions run from about -R/2 to 3R/2. Unsigned 3.21 reads a load of -0.1 as 7.9, and
       signed 3.21 wraps p + R - 4 above 4.
     - Signed 4.20 accumulator, R limited at the register.
     - bench runs rate_low, rate_high, ppm_plus, ppm_minus; accumulator range assertion
   * - DR-3
     - serious
     - After a slip symbol A's base reaches -3, outside a -2..3 select, and at 10 taps base 3
       needs sample 8, outside a four-word window.
     - Window and base ranges derived from INTERP_TAPS and the accumulator range in the
       specification (Sample window).
     - tap-in-window assertion in the window; slip runs
   * - DR-4
     - serious
     - At 100 ppm the block-sum vector turns 0.04 rad per block and a first-order smoother at
       gain 1/16 lags about 0.34 sample.
     - The smoothing state is turned by the angle that R predicts before each sum is added.
     - model check of estimator bias against offset and gain; bench runs at a rate offset
   * - DR-5
     - serious
     - Interpolator 1 gated while there is no second symbol freezes a lone second symbol in its
       first stage for thousands of clocks.
     - Each stage is gated by its own valid bit, carried in an ungated shift register.
     - bench runs rate_low and ppm_minus (isolated two-symbol clocks); mutants on the valid chain
   * - DR-6
     - serious
     - A BIST start toggle flips on a trst_n pulse and erases the buffers; after rst_smp_n a
       configuration toggle's parity decides whether it is resent, and a write during reset is
       lost.
     - BIST starts on the rising edge of a request level that TAP reset clears, with the edge
       history loaded during rst_smp_n. A four-phase configuration handshake that is abandoned
       during a reset and resent, whole, after it.
     - bench runs reset_smp, reset_apb and reset_tap
   * - DR-7
     - serious
     - With TCK parked the TAP is never reset through a synchronous synchronizer, and the first
       two TCK edges after trst_n are lost.
     - TAP state, instruction and request flops reset directly by trst_n, held off in test mode.
     - bench run reset_tap (IDCODE from the first TCK edge)
   * - DR-8
     - serious
     - In shift and capture TDO launched on the falling edge of a 10 ns TCK has no time against a
       5 ns or 8 ns budget.
     - tdo held constant in test mode; TAP ports keep 8 ns in every mode.
     - sign-off timing in shift and capture (constraints by mode)
   * - DR-9
     - serious (estimate)
     - About 28 mW over 12,500 um2 with one bump per rail every 5,000 um2 drops 3.5 to 4% against
       the 2.4% limit at workload power.
     - Wide, dense M8 and M9 straps, the SRAM array centred between a VDD and a VSS bump, and an
       IR estimate on the first floorplan.
     - IR estimate at floorplan; sign-off ir
   * - DR-10
     - not adopted
     - The cell ceiling of 100,000 lets synthesis reach three times the planned size.
     - The ceiling stays at twice the estimate. The 50,000 placed instances are held by the
       project's own count and the choice of INTERP_TAPS.
     - cell count at first synthesis and at placement (runs)
   * - DR-11
     - minor
     - Gate-built multipliers put the block near 60,000 placed instances at 8 taps.
     - One interpolator synthesized alone first; INTERP_TAPS chosen from the count. At 8 taps the
       first full synthesis placed 60,406 instances, so INTERP_TAPS is 6 (49,197 placed).
     - first synthesis record (runs)
   * - DR-12
     - minor
     - A symmetric prefilter delays the estimate by (N - 1)/2 samples.
     - The 3-sample delay of the 7-tap prefilter is subtracted from the position.
     - model checks of symbol position; bench
   * - DR-13
     - minor
     - BIST select under case analysis in func leaves its own switch untimed.
     - BIST select free in func.
     - sign-off timing in func
   * - DR-14
     - minor
     - Crossing exceptions in capture leave cross-domain hold unchecked.
     - Crossing exceptions in func and bist only.
     - sign-off timing in capture
   * - DR-15
     - minor
     - scan_en under case analysis in every mode leaves its switch untimed.
     - Capture sets only test_mode; scan_en is timed as an input.
     - sign-off timing in capture

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R-1
     - serious
     - The correlator's line is fixed at a quarter of the sample rate. At R = 256/65 the symbol
       line turns once per block and the block sum is zero, and at R = 3.8 most of it is lost.
     - The accepted rate range is 3.985 to 4.015, where the line turns at most a quarter per
       block; other values are refused at the register.
     - bench runs rate_low and rate_high at the two ends; bench run apb (refused writes)
   * - R-2
     - serious
     - The phase of a block sum belongs to the middle of the block, so at R = 4.01 every symbol is
       placed about 0.32 sample late.
     - The half-block turn c = 127.5 (1/R - 1/4) is added to the timing fraction before the
       candidates are formed.
     - model check of symbol positions against the transmitted timing; bench rate runs
   * - R-3
     - serious
     - A second BIST_RUN without a TAP reset gives no rising edge, so BIST does not run and the
       old pass is read again.
     - Capture-IR lowers the request and Update-IR raises it for BIST_RUN; each start clears done.
     - bench run bist (second run without TAP reset)
   * - R-4
     - serious
     - Words with tvalid low enter the estimate with arbitrary data, and readers disagree on
       which symbols near a gap are valid.
     - Invalid words are forced to zero before the prefilter; a symbol is valid only if every
       sample under its taps is valid.
     - bench run gaps (random data in gaps); model check of the estimate with and without gap
       data

After the RTL freeze
--------------------

One finding came from the coverage of the frozen RTL (7d5250a) and changed the accumulator after
the freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F-1
     - minor
     - The loads that take pos - R are the four accumulator branches that no run reaches, and
       their candidate, bound compares and select sit in the one-cycle accumulator loop for
       nothing. pos lies between -3 and 1.02 samples and p is never negative, so pos - p never
       exceeds h.
     - The pos - R candidate, its bounds and its branches are removed from the accumulator, and
       the model loads pos or pos + R only. The specification gives the argument (Timing
       accumulator).
     - run cov2 (no accumulator branch left uncovered); lower_unused assertion in every bench
       run; model test of the bound over the accepted rate range

Speed grade 1,250 MHz
---------------------

The plan for the 1,250 MHz grade (revision B hardened again with clk_smp at 800 ps) was reviewed
before its build. Its four findings and the runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G-1
     - serious
     - The tester vectors run March C- at 909 ps with 24 clk_smp lines a tck period, so the
       grade's SRAM and wrapper paths would never run at 800 ps. At 800 ps with 24 lines, tck
       becomes 19.2 ns (52 MHz), above the interface's 50 MHz and the 20 ns that the bist mode
       times.
     - The grade's vectors run the BIST at 800 ps with 26 lines (20.8 ns), and the test
       description gives each grade's BIST period. The vector generator refuses a tck period
       under 20 ns.
     - tester vectors replayed on the grade's routed netlist (check-vectors): VECTORS PASS,
       BIST at 800 ps with tck at 20.8 ns (signoff-5)
   * - G-2
     - medium
     - Revision B's design description gives clk_smp at 0.909 ns, which the bench takes as its
       period, so the workload would run 13.6% slow against the grade's constraints, and the
       power check, and the drop judged at that power, would fail.
     - The grade has its own design description, revision B's with clk_smp at 0.8 ns, written by
       make into its build folder.
     - sign-off's power and ir groups on the grade: pass at 800 ps, 74.8 mW at SS (estimate)
       and 2.16% static drop (signoff-5)
   * - G-3
     - medium
     - Scaling the bus budgets to the 1.1 GHz split of the cycle (361 and 321 ps) assumes that
       the part outside the block shrinks. With it at 410 ps the chip path is 410 + 439 = 849 ps
       against 800.
     - The budgets stay 410 and 365 ps, as settings of the grade, and margins are quoted from
       sign-off timing, not from the read-back of the views (no derates, no port driver).
     - sign-off's port budgets on the grade: slack group passes at 410 and 365 ps; least
       setup at SS +69.4 ps on the sample inputs and +268.6 ps on the symbol outputs
       (signoff-5, make port-margins)
   * - G-4
     - medium
     - The release's ECO stage repairs hold by threshold swaps with a 3 ps aim and ended at
       +1.6 ps; revision B needed an 8 ps aim and 36 delay cells for +6.2 ps. An SLVT scan
       flop's clock-to-output at FF is 28.4 ps against 39.5 ps in RVT, so SLVT would shorten
       the fast paths further.
     - The grade's goal holds hold_slack_ns at 0.005 or more, its post-route stage adds
       revision B's delay-cell step after the swaps with an 8 ps aim, and no flop or latch is
       SLVT.
     - sign-off's hold at FF in every mode on the grade: +5.9 ps (func, shift, capture) and
       +7.9 ps (bist), goal passes, after 292 swaps and 13 delay cells; 127 SLVT cells, no
       flop or latch among them (signoff-5)

Metal-programmable IDs and spare cells
--------------------------------------

The plan for release 1.4 (the base sorrento_str_spare, a full-layer ECO on release 1.1 with ID
straps and spare groups, and the product sorrento_str_metal, a metal-only stage on the base that
sets revision B's IDs) was reviewed before its build, with the requirements and the released
layouts' figures. Its five findings were fixed in the plan:

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M-1
     - serious
     - A compare of the base's and the product's GDS below Metal2 fails on every strap change,
       since setting a bit lands its net on the other tie cell's Metal1 pin, which needs a new
       Via1 and may need a Metal1 change.
     - No own GDS compare. Sign-off's ``[frozen]`` base_layers on the product is the metal-only
       check, and every metal and via layer may change.
     - sign-off's frozen group on sorrento_str_metal: base_layers, placement and the other
       five items 0 changes (metal-2, working folder)
   * - M-2
     - serious
     - A rerun with the chip's manufacturer code (0x00E, say) gives IDCODE 0x2535201D, while
       the equivalence reference, the locked bench and the tester vector expect 0x25352001.
     - One ID settings file, read by the strap values of each patched copy, by the metal stage
       and by the tester vectors. A JEDEC rerun is a configuration of its own, with
       ``[frozen]`` against the same base and the bench's expected IDs changed (integration
       notes). This release does not run it.
     - tester vectors on the base's and the product's final netlists (check-vectors): IDCODE
       0x15352001 and 0x25352001 read from the settings, VECTORS PASS on both (spare-3, metal-2)
   * - M-3
     - medium
     - Spares kept out of the macro channels leave the middle bank's SRAM wrapper registers 20
       to 25 um from any group, on the read path with the BIST muxes.
     - One group in each macro channel at each bank boundary, off the pin-access tracks.
     - spare-cell check on the base's layout (check-spares): 6 channel groups, farthest flop
       13.78 um from a group, a wrapper register of lane 3 (spare-3)
   * - M-4
     - medium
     - A plain DFF spare taken into use leaves the block without full scan.
     - The spare flop is the chains' own scan master, with D, SI, SE and the clock pin tied.
     - spare-cell check on the base's layout (check-spares): 63 SDFHx1 flops, every input on
       the group's tie net, in no chain (spare-3)
   * - M-5
     - medium
     - Without a configuration of its own, the base's full-layer changes would hide behind the
       product's ``[frozen]`` against it (0 moved, 4 nets).
     - The base is sorrento_str_spare, with release 1.1's limits and bench and ``[frozen]``
       against release 1.1's finished database.
     - sign-off on sorrento_str_spare: frozen 9 of 9 against release 1.1 (spare-3, working
       folder)

The strap patch was then reviewed on its own, before the base stage was run, by a reviewer who
had the requirements, the plan and the patch. The reviewer applied it to both copies, ran
Verilator lint, synthesis, the four-state check and Yosys equivalence of the TAP and APB units,
and found no serious or medium fault. The three minor findings were fixed:

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S-1
     - minor
     - The strap fields of IDCODE_VALUE and the low byte of BLOCK_ID stay in the copies but reach
       no output, so a reader can take the RTL constant for the silicon's value.
     - Comments at both straps say which bits are used and that the ID settings give the rest.
     - tester vectors and the bench on gates read the settings' values
   * - S-2
     - minor
     - The settings reader took a TOML boolean as a field value and accepted the reserved
       manufacturer identity 0x07F.
     - flow/id_values.py refuses both.
     - seen failing on both inputs
   * - S-3
     - minor
     - ``(* keep *)`` does not reach the written netlist, so only the cells' flavour keeps the
       straps out of the tie repair in the placement script.
     - The strap cells are RVT while the tie repair works on the LVT tie cells, and the wrapper
       says so. The base and metal stages run no tie repair.
     - strap check on the synthesized netlists and the base's layout (check-straps)

Residual turn and the slip crossing
-----------------------------------

Two faults of the released RTL were found after release 1.4's plan. With ``RATE`` at 4 and the
symbols 50 ppm slow, the smoothed estimate lagged 0.18 sample at k = 4 (the turn by psi removes
only the turn that ``RATE`` predicts), and a SLIPS read across a reset could show a mix of old and
cleared Gray bits. The fix was planned and reviewed twice before RTL, with the requirements and
the plan. The first plan measured the turn of the raw block sums from block to block and smoothed
it twice. Its review (E-1 to E-4) showed that it cannot serve a signal below about 15 dB, so the
second plan replaced it by a loop on a second state smoothed at min(k, 4). That plan synthesized to
50,212 cells and placed at 58.5% against the 51 to 57% of the floorplan check, so the final plan
smooths the one state at min(k, 4) and its angle on at 2^-k (Phase estimator, step 8). The second
review (E-6 to E-11) read the second plan, and its cases were worked again on the final one. The
third review (E-12 to E-18) read the final plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E-1
     - serious
     - Raw-sum scheme: the block-to-block turn wrapped around 0 rather than around psi, and its
       noise reached phi unfiltered. QPSK at 12 dB and R = 3.985 settled phi 542 LSB off, 0.59
       sample at k = 7; at 9 dB and R = 4 the error was 0.57 sample rms at k = 7.
     - Loop on a second state smoothed at min(k, 4): the pull is measured against the state's
       own prediction and integrated with shift kl + 2.
     - model checks off rate for every gain; low-SNR cases in run record estimator-1
   * - E-2
     - serious
     - Raw-sum scheme: a gap of 56 to 124 words left a block sum whose angle is not the block's,
       which moved phi by 126 ppm and the estimate by up to 2 samples at k = 7.
     - The loop state smooths the sums before their angle is taken, so one short block moves it
       as it moves the state.
     - bench run gaps; model check of the gaps run
   * - E-3
     - minor
     - A ``RATE`` write left phi holding the residual against the old rate, so a write of the true
       ratio was corrected twice (0.29 sample for 161 blocks at k = 4).
     - phi is cleared on the first block of a new ``RATE``.
     - model check of a write of the true ratio at k = 2, 4 and 7, seen failing at k = 4 and 7
       without the clear
   * - E-4
     - minor
     - Noise-only input walked phi to its limit, and a carrier after it took 276 blocks at k = 4
       to settle.
     - Not fixed in the final plan, which gives the recovery after noise instead (E-17).
     - run record estimator-1
   * - E-5
     - minor
     - The Resets section said that every clk_smp register returns to its reset value, while the
       slip count's Gray register keeps the old count through a reset.
     - The exception is stated in Resets.
     - tests/slips (SLIPS read across 1,500 resets with unequal bit delays)
   * - E-6
     - serious
     - At GAIN 5 to 7 and low SNR the noise of phi, summed by the 2^-k smoothing, spoiled the
       estimate with ``RATE`` matched: QPSK at 9 dB and GAIN 7 gave 0.042 sample rms against
       0.011 without the loop.
     - Above GAIN 4 the integral shift is k + 2 and the angle is smoothed with 2^-k, so that the
       loop's noise stays below the smoothing's: 0.012 at 9 dB, but 0.041 at 3 dB against 0.015
       without the loop. Settling takes 2,900 blocks at GAIN 7 and 400 ppm (Phase estimator).
     - model figures in run record estimator-1
   * - E-7
     - serious
     - At GAIN 0 and 1 the integral shifts 2 and 3 left phi noisy, and a rise to GAIN 7 carried
       it along: 1.5 samples at -400 ppm after the change.
     - The integral shift is at least 6. After a rise from 0 to 7 the error is 0.070 at most, and
       246 blocks lie above the tolerance while the new smoothing settles.
     - run record estimator-1 (listed, not in the model checks)
   * - E-8
     - serious
     - In a long gap the state decays towards zero and its angle follows the rounding, which the
       loop took for a turn: after 200 invalid blocks at 400 ppm the error reached 0.16 sample at
       GAIN 4 and 0.33 at GAIN 7.
     - A block with an invalid word is left out of step 8 and, above GAIN 4, out of the angle
       smoothing: 0.061 at GAIN 4 and 0.075 at GAIN 7, 304 blocks just above the tolerance.
     - bench run gaps; run record estimator-1
   * - E-9
     - minor
     - The pull-in figures given for a loop on a state smoothed at k were wrong (at k = 4 the
       model pulls in 480 ppm).
     - The plan gives the measured case instead: at k = 7 it did not pull in 100 ppm in 3,000
       blocks.
     - run record estimator-1
   * - E-10
     - minor
     - ``RATE`` at the end of the accepted range with the symbols 400 ppm beyond it turns the line
       0.267 per block, past the quarter turn that the range is built on.
     - Accepted rate range states that the bound holds for ``RATE`` and gives the loss at 400 ppm
       beyond it (1.0 dB).
     - document
   * - E-11
     - minor
     - The accumulator section used R and h = r >> 1, while the model uses the packet's rs.
     - The section says that R is rs and h = rs >> 1.
     - model accumulator; bench runs
   * - E-12
     - serious
     - A block with a single invalid word was left out of the loop and, above GAIN 4, of the angle
       smoothing, so a stream with one bubble per block never moved phi: 0.33 to 0.42 sample at
       GAIN 4 and 100 ppm, up to 2 samples at GAIN 7, with ``LOCKED`` high.
     - Only a block with more than 8 invalid words counts as a gap.
     - model check with one invalid word in every block at GAIN 4 and 7, seen failing on the
       previous estimator
   * - E-13
     - serious
     - After a long gap the first complete block's pull was taken against the decayed state's
       angle: a 100-block gap at GAIN 7 and 100 ppm moved phi by 15 LSB and left 379 blocks out
       of the tolerance.
     - A gap restarts the hold, so the loop waits 2^ks blocks for the state to build up again.
     - run record estimator-1 (200-block gap: 0.061 at GAIN 4 and 7)
   * - E-14
     - minor
     - Above GAIN 4 the output angle started from one block's angle and decayed with 2^-k, so with
       ``RATE`` matched it took up to 207 blocks at 12 dB to come within the tolerance.
     - The angle smoothing waits for the hold too, and the hold restarts when ks rises.
     - run record estimator-1 (``GAIN`` 0 to 7)
   * - E-15
     - minor
     - The interface gave the angle smoothing as 2^-(k-4) while the plan and model use 2^-k.
     - The ``GAIN`` row says 2^-k.
     - document
   * - E-16
     - minor
     - The loop's noise at GAIN 4 with ``RATE`` matched was not stated: 8 to 10% more spread.
     - The plan states it.
     - run record estimator-1
   * - E-17
     - minor
     - The recovery after noise without a carrier was given only for the dropped first plan.
     - The plan gives the model's figures for the final one.
     - run record estimator-1
   * - E-18
     - minor
     - The slip text assumed a symbol length of 4 with ``RATE`` at 4, while the packet's length is
       rs, so a counted load can leave one symbol there too.
     - The plan and the interface state the rule for the symbol length.
     - document
