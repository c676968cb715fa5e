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
