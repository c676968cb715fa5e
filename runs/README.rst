Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (SS, func)
     - TNS
     - hold (FF)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, 8 taps
     - before 7d5250a
     - placement
     - -121.5 ps
     - -4,650.7 ps
     - -4.6 ps
     - not routed
     - not run
     - 60,406 instances
     - synthesis-size
   * - tester-vectors (replay on the signoff-1 netlist)
     - 652f954 (netlist), scripts of the working tree
     - flush and BIST vectors replayed on the routed netlist, 3 of 3 pass
     -
     -
     -
     -
     -
     -
     - tester-vectors
   * - views-1 (make views, make check-views)
     - 894493c and the views change, on signoff-1's database
     - hand-off views, read back, VIEWS READBACK PASS
     - as signoff-1
     -
     - as signoff-1
     -
     -
     - 168.48 x 84.24 um abstract, 262 pins as built
     - views-readback
   * - signoff-3 (make signoff, clone, build started empty, locked set beside)
     - 2308380, then 7ee4d47 (one-line setting, no stage rerun)
     - GDS and full sign-off, SIGNOFF PASS 28 passed; every own check passes
     - +72.8 ps
     - 0
     - +1.6 ps
     - 0 on every layer
     - 0 router violations, 166,798 um; drc and lvs pass
     - 6,475 um2 of cells, 741 um2 of macros, 55.7%
     - signoff-3
   * - release-1.1 (signoff run --release on signoff-3)
     - 2308380 (build), pending list empty
     - release bars, SIGNOFF PASS, 29 passed
     - +72.8 ps
     - 0
     - +1.6 ps
     - 0 on every layer
     - as signoff-3
     - as signoff-3
     - release-1.1
   * - signoff-4 closing pass (make signoff, new clone, build started empty, locked set beside)
     - 07c6a28
     - release 1.1 and revision B's ECO to GDS; SIGNOFF PASS sorrento_str (29 passed) and
       sorrento_str_revb (30 passed); every own check on both layouts; chain order unchanged
     - +74.2 ps (revision B), +72.8 ps (release 1.1)
     - 0
     - +6.196 ps (revision B), +1.6 ps (release 1.1)
     - incremental
     - 0 router violations, 167,242 um; drc and lvs pass
     - 134 cells added, 26 removed, 229 resized, 0 moved, 323 nets rerouted; 48,237 cells
     - signoff-4
   * - release-1.2 (signoff run --release on both configurations of signoff-4's build)
     - 07c6a28
     - see runs/release-1.2
     -
     -
     -
     -
     -
     -
     - release-1.2
   * - ci15 (.ci/run, clean clone, empty HOME)
     - 4477770
     - 11 passed, 0 failed, 11 min 12 s
     -
     -
     -
     -
     -
     -
     - README
   * - ci14 (.ci/run, clean clone, empty HOME)
     - 07c6a28
     - 11 passed, 0 failed, 13 min 12 s, beside signoff-4's closing pass
     -
     -
     -
     -
     -
     -
     - README
   * - signoff-4 second pass (first pass's build)
     - a146450
     - SIGNOFF PASS on both (29 passed each); revision B's check-views and the chain order failed
       on Makefile faults (fixed at bb03efd and 5b91fbc)
     - +74.2 ps
     - 0
     - +6.196 ps
     - incremental
     - 0 router violations
     - as the closing pass
     - signoff-4
   * - signoff-4 first pass (clone, build started empty, locked set beside; stopped)
     - d6de841 (release flow), 2ba61a3 (ECO stage)
     - release 1.1 to GDS, revision B's ECO to GDS and its timing; sign-off and own checks stopped
     - +74.2 ps (stage's own timing)
     - 0
     - +6.0 ps (stage's own timing)
     - incremental
     - 0 router violations after the ECO route
     - 98 cone and 36 delay cells added, 26 removed, 229 swaps
     - signoff-4
   * - ci12 (.ci/run, clean clone, empty HOME)
     - 2ba61a3
     - 11 passed, 0 failed, about 18 min
     -
     -
     -
     -
     -
     -
     - README
   * - revb-eco 1 to 4 (make revb on release 1.1's database rebuilt from empty, working folder)
     - 9b39b9b to 2ba61a3
     - ECO to GDS (attempts 2 and 3), sign-off of revision B on attempt 3: 27 passed, frozen
       (26 removed gates, then excepted), goals (hold) and record failed
     - +74.3 ps
     - 0
     - +4.953 ps
     - incremental
     - 0 router violations, 167,232 um; drc and lvs pass
     - 98 cone and 24 delay cells added, 26 removed, 108 swaps
     - revb-eco
   * - cts-a to cts-e (make cts on signoff-2's placement)
     - 10fb859 and the tree-stage changes, up to 5d05f33
     - clock tree and its check at placement parasitics (clk_smp skew at SS 117.5 ps on signoff-2's
       tree, 26.4 ps on cts-e); cts-d and cts-e to global route
     - +61.0 ps after the tree (cts-e); +19.1 ps at global route
     -
     - -4.6 ps at global route (before the ECO)
     - 0 (cts-d, cts-e)
     - not routed
     -
     - clock-tree-2
   * - signoff-2 (make signoff, clone, build started empty)
     - b43c1f1
     - GDS and full sign-off, SIGNOFF PASS; own clock check misses
     - +63.4 ps
     - 0
     - +2.9 ps
     - 0 on every layer
     - 0 router violations, 166,828 um; drc and lvs pass
     - 6,493 um2 of cells, 741 um2 of macros, 55.7%
     - signoff-2
   * - release-1.0 (signoff run --release on signoff-2)
     - b43c1f1
     - release bars, SIGNOFF PASS, 29 passed
     - +63.4 ps
     - 0
     - +2.9 ps
     - 0 on every layer
     - as signoff-2
     - as signoff-2
     - release-1.0
   * - signoff-1 (make signoff, clone)
     - 652f954
     - GDS and full sign-off, SIGNOFF PASS
     - +63.3 ps
     - 0
     - +0.2 ps
     - 0 on every layer
     - 0 router violations, 175,046 um; drc and lvs pass
     - 6,627 um2 of cells, 741 um2 of macros, 56.7%
     - signoff-1
   * - eco-2 (hold ECO by threshold swaps, closing route)
     - 12ca47c
     - ECO on the routed database
     - +63.4 ps
     - 0
     - -2.2 ps before, +3.0 ps after (+2.4 ps in shift)
     - no net rerouted
     - 48,588 nets' wires unchanged
     -
     - eco-2
   * - eco-1 (hold ECO by buffers, signoff-1's database)
     - working tree after 894493c
     - ECO route stopped in its third iteration
     - +63.3 ps
     - 0
     - +0.2 ps before, +3.0 ps in the repair session
     - 12 nets to route
     - 142 router violations when stopped
     -
     - eco-1
   * - stitch-2 (scan stitch attempts 1 and 2)
     - 894493c and 51d9d44
     - placement
     - +85.5 ps (ideal clocks, attempt 2)
     - 0
     -
     - not routed
     - not run
     - stitch wire 3.19% of placed signal HPWL (5.50% in signoff-1)
     - stitch-2
   * - ff-arcs (RVT XOR and XNOR swapped for LVT)
     - timing on the signoff-1 database; synthesis on its inputs
     - synthesis
     -
     -
     - +0.2 ps with or without the dropped arcs, which move 470 endpoints by up to 5.8 ps
     - not routed
     - not run
     - 46,570 cells, 5,943.5 um2 (synthesis, swapped)
     - ff-arcs
   * - eco-trial
     - cb44efb
     - hold ECO on flow-2, stopped
     -
     -
     - -5.9 ps before
     -
     - 346,823 transient router violations
     -
     - eco-trial
   * - flow-2
     - 84547f1
     - GDS
     - +14.2 ps (global route)
     - 0
     - +0.7 ps (global route)
     - 0 on every layer
     - 0 router violations, 174,701 um
     - 7,436 um2, 57%
     - flow-2
   * - rehearsal (full sign-off on flow-2)
     - c2e620a
     - sign-off, every group
     - +61.8 ps
     - 0
     - -5.5 ps (2 endpoints)
     - 0
     - drc pass, lvs pass
     - 56.9%
     - rehearsal
   * - probe-1 (layout groups on route-1)
     - 84547f1
     - sign-off, layout and timing
     - +52.6 ps
     - 0
     - -161.4 ps (shift, capture)
     - 0
     - drc pass, lvs pass
     - 57%
     - probe-1
   * - place-1, 6 taps
     - fe540e4
     - detailed placement
     - +62.5 ps
     - 0
     - -16.4 ps
     - not routed
     - not run
     - 7,208 um2 of cells and macros, 55.1%
     - placement
   * - cts-1
     - 123de24
     - clock tree and repair
     - +42.8 ps
     - 0
     - +3.5 ps
     - not routed
     - not run
     - 7,454 um2, 57%
     - clock-tree
   * - route-1
     - 559bb9e (scripts) on the cts-1 database
     - detailed route
     - +7.4 ps (global route)
     - 0
     - +3.6 ps (global route)
     - 0 on every layer
     - 0 router violations
     - 166,368 um of wire
     - global-route
   * - stitch-1
     - a42311a (scripts) on the place-1 database
     - scan stitch on placement
     -
     -
     -
     - not routed
     - not run
     - 16 chains, 5.85% stitch wire
     - scan-stitch
   * - ci5 (CI script, clean clone)
     - 3691a7e
     - detailed placement
     - as place-1
     - 0
     - as place-1
     - not routed
     - not run
     - as place-1
     - bench-and-mutants
   * - ci4 (CI script, clean clone)
     - 989889d
     - detailed placement
     - as place-1
     - 0
     - as place-1
     - not routed
     - not run
     - as place-1
     - bench-and-mutants
   * - ci3 (CI script, clean clone)
     - e00ab1d
     - detailed placement
     - as place-1
     - 0
     - as place-1
     - not routed
     - not run
     - as place-1
     - bench-and-mutants
   * - gates1
     - d0e9022
     - gate-level bench, synthesized and placed
     -
     -
     -
     -
     -
     -
     - bench-and-mutants
   * - cov2 (lower candidate removed)
     - see lower-candidate
     - RTL bench, coverage, mutants and synthesis
     -
     -
     -
     -
     -
     - 45,682 cells after synthesis
     - lower-candidate
   * - cov1
     - 82eeeb8
     - coverage
     -
     -
     -
     -
     -
     -
     - bench-and-mutants
   * - bench1 to bench8
     - fca3c24 to 33913d1
     - RTL bench
     -
     -
     -
     -
     -
     -
     - bench-and-mutants
   * - mut1 to mut3, ci2
     - 9a51c62 to f6bafff
     - mutants
     -
     -
     -
     -
     -
     -
     - bench-and-mutants
   * - mut4, mut5 (survivors of signoff-1)
     - 894493c, mut5 with the LOCKED reads
     - mutants (mut5 27 of 30, 18 of 20 control)
     -
     -
     -
     -
     -
     -
     - mutants-2
   * - grade-place-1 (1,250 MHz grade, make g1250-place g1250-unit-paths g1250-timing)
     - 80ff32d
     - placement, worst 20 paths of each unit at SS
     - +12.4 ps
     - 0
     - -12.7 ps (ideal clocks)
     - not routed
     - not run
     - 54.2% of the core, 45,994 cells, 0% SLVT
     - grade-place-1
   * - grade-route-1 (make g1250-route_timing)
     - 80ff32d
     - global route
     - -31.8 ps (31 squarer endpoints)
     - -514.6 ps
     - +2.5 ps
     - 0 on every layer
     - not run
     - 1,786 hold cells
     - grade-route-1
   * - grade-route-2 (make g1250-route_timing, 40 ps setup margin after the tree)
     - 25ede21
     - global route
     - +2.5 ps
     - 0
     - +2.5 ps
     - 0 on every layer
     - not run
     - 152 cells resized (137 by threshold), 1,786 hold cells
     - grade-route-2
   * - grade-eco-1 (make g1250-finish)
     - 25ede21, then 38a3a2e, c6b2641 and 1598c0a
     - GDS; its ECO route stopped three times on DRT-1231, then routed clean after the retry
     - +44.5 ps routed, +26.7 ps after the swaps
     - 0
     - +1.6 ps routed, 0 endpoints under 8 ps after the delay cells (estimate)
     - 0
     - 0 after the detailed route
     - 292 swaps, 13 delay cells, 55.8% routed, SLVT 0.3%, stitch 2.82%
     - grade-eco-1
   * - ci16 (bash .ci/run, clean clone, empty HOME)
     - 38a3a2e
     - CI with the grade placed beside the release, 16 passed, 0 failed, 18 min 25 s
     -
     -
     -
     -
     -
     -
     - grade-eco-1
   * - grade sign-off on the working folder's layout (signoff run sorrento_str_1250 --record)
     - 460dd6d
     - SIGNOFF PASS sorrento_str_1250: 28 passed (record not applicable); wrote the grade's row
     - +26.6 ps
     - 0
     - +5.9 ps
     - 0
     - pass
     - 48,206 cells, 74.8 mW, 2.16% drop
     - signoff-5
   * - ci17 (bash .ci/run, clean clone, empty HOME)
     - 39c47d9
     - CI, 16 passed, 0 failed, 22 min 49 s beside signoff-5's build
     -
     -
     -
     -
     -
     -
     - signoff-5
   * - signoff-5 (make signoff, clean clone, build started empty, three levels)
     - 39c47d9
     - SIGNOFF PASS sorrento_str 29, sorrento_str_revb 30, sorrento_str_1250 29; every own check on three layouts
     - +72.8, +74.2, +26.6 ps
     - 0
     - +1.6, +6.2, +5.9 ps
     - 0
     - pass
     - release 1.1 and revision B DEFs equal signoff-4's
     - signoff-5
   * - release-1.3 (signoff run --release on signoff-5's build)
     - 39c47d9
     - --release on the three configurations: SIGNOFF PASS sorrento_str 29, sorrento_str_revb 30, sorrento_str_1250 29
     -
     -
     -
     -
     -
     -
     - release-1.3
   * - metal-trial (scratch route of four nets on release 1.1's layout, working folder)
     - 6c46dfc
     - four nets routed with 48,523 held as special wires, ECO WIRES PASS
     -
     -
     -
     - scratch route
     - 0 router violations
     - 4 nets rerouted, no other wire changed
     - metal-trial
   * - spare-1 (make spare on release 1.1's layout rebuilt in the working folder, ABC_DELAY_PS removed)
     - 2f6bf35 and fixes up to bf77944
     - base to GDS, ECO WIRES PASS; sign-off stopped on the netlist (net and cell named alike) and grid (1,260 supply pins open)
     -
     -
     -
     - incremental
     - 0 router violations
     - 1,037 cells added, 136 removed, 230 swaps, 532 nets routed, 217 reworked
     - spare-1
   * - spare-2 and metal-1 (working folder)
     - 3c3cd4e (before the port buffer and open-net fixes)
     - base: 27 passed, frozen clock_tree, electrical (tdi) and record failed; product: 27 passed, electrical, goals (4 cells added and removed) and record failed; own checks pass on the base
     - +74.2 ps
     - 0
     - +7.3 ps
     - incremental
     - 0 router violations
     - base 1,014 cells added as counted; product 4 nets
     - spare-1, metal-1
   * - spare-3 and metal-2 (working folder, sign-off without a record row)
     - 2b1fb53
     - SIGNOFF FAIL sorrento_str_spare and sorrento_str_metal, 29 passed each, record alone failed (no row yet); every own check passes on both layouts
     - +73.6 ps
     - 0
     - +7.2 ps
     - incremental; scratch route for the product
     - 0 router violations; drc, lvs and routing pass
     - base 1,037 added, 136 removed, 229 resized, 0 moved, 881 nets; product 0 cells, 5 nets
     - spare-1, metal-1
   * - ci18 (bash .ci/run, clean clone, empty HOME)
     - e754988
     - CI, 19 passed, 0 failed, 10 min 43 s, with release 1.4's lock, design and bench
     -
     -
     -
     -
     -
     -
     - release notes (continuous integration)
   * - ci19 (bash .ci/run, clean clone, empty HOME)
     - cd1ff86
     - CI, 20 passed, 0 failed, 19 min, with the SLIPS crossing simulation
     -
     -
     -
     -
     -
     -
     - release notes (continuous integration)
   * - ci20 (bash .ci/run, clean clone, empty HOME)
     - 86697cf
     - CI, 15 passed, 5 failed: the grade's scan stitch stopped on a tck segment of one synchronizer first stage, and its four checks did not run
     -
     -
     -
     -
     -
     -
     - commit 66807ea (scan stitch)
   * - ci21 (bash .ci/run, clean clone, empty HOME)
     - 66807ea
     - CI, 20 passed, 0 failed, about 20 min
     -
     -
     -
     -
     -
     -
     - release notes (continuous integration)
   * - layout-1 (make finish, working folder, release 1.1's flow on the residual-turn RTL)
     - 596036d
     - GDS; no sign-off or project checks
     - +14.5 ps (output angle add)
     - 0
     - -0.4 ps, 1 endpoint
     - 0
     - 0 router violations
     - 7,497 um2 (57%) after repair, 173,064 um
     - layout-1
   * - slips-1 (make -C tests/slips test)
     - 26099ed, and 25fbca1's str_apb_regs.sv
     - SLIPS crossing simulation, 3 of 3 runs pass; 3 of 3 fail on the previous file
     -
     -
     -
     -
     -
     -
     - slips-1
   * - estimator-1, plan 2 (make place check-floorplan, second vector state)
     - not committed
     - placement, floorplan check fails on utilization
     -
     -
     -
     -
     -
     - 50,212 cells synthesized, 58.5% placed
     - estimator-1
   * - estimator-1 (model checks, signoff run --only lock,design,bench,coverage,mutants, make synth)
     - 1f87743; placement at 011f642
     - function; 160 model checks, bench 17 of 17, coverage, mutants 26 of 30 and 16 of 20; placement 55.7%, floorplan and chain checks pass
     - not run
     -
     -
     -
     -
     - 47,285 cells synthesized
     - estimator-1
   * - layout-2 (working folder: release 1.1 and the grade to GDS, sign-off, revision B's ECO)
     - 1047142 (RTL), f564910 (flow), 0e52afb and f24a1bc (route trials)
     - GDS of all three; SIGNOFF PASS sorrento_str_1250 29 passed; release 1.1 failed rtl alone on a
       stale register name; revision B's route ends with 103 router violations, routing, drc and lvs pass
     - +44.3 ps (release 1.1), +35.4 ps (grade)
     - 0
     - +3.2 ps, +8.0 ps
     - 0
     - 0 router violations (release 1.1, grade); 103 by the router in revision B's ECO route
     - 57.6%, 57.7% routed
     - layout-2
   * - ci22 (bash .ci/run, clean clone, empty HOME, at low priority beside signoff-6)
     - 363db39
     - CI, 17 passed, 0 failed, 56 min
     -
     -
     -
     -
     -
     -
     - release notes (continuous integration)
   * - signoff-6 (clean clone, three releases on the mended RTL)
     - 363db39, revision B's ECO at 314b702
     - SIGNOFF PASS sorrento_str 29 and sorrento_str_1250 29 in the clone; revision B's layout equals layout-2's, where it passed 29
     - +44.3 ps, +44.3 ps (func and bist), +1,800.5 ps (shift and capture), +35.4 ps
     - 0
     - +3.2 ps, +7.4 ps, +8.0 ps
     - 0
     - drc, lvs and routing pass on all three
     - 52,550 instances (release 1.1), 57.6% routed
     - signoff-6
   * - bist-status-1 (make -C tests/bist_status test, before and after the mend)
     - 19283fd's str_mbist.sv, f558220
     - 101 of 151 captures read 0x0002 before the mend, none after it
     -
     -
     -
     -
     -
     -
     - bist-status-1
   * - signoff-7 (make signoff on a clean clone, two passes, then --release)
     - f558220 (builds), bf3b152 (second pass)
     - SIGNOFF PASS sorrento_str 29, sorrento_str_revb 30, sorrento_str_1250 29, the same with --release; own checks and chain order pass
     - +57.8 ps, +51.3 ps, +43.8 ps
     - 0
     - +3.1 ps, +7.0 ps, +8.0 ps
     - 0
     - drc, lvs and routing pass on all three, 0 router violations
     - 52,496 instances (release 1.1), 57.6% routed
     - signoff-7
   * - ci23 (bash .ci/run, clean clone, empty HOME, beside signoff-7's --release runs)
     - bf3b152
     - CI, 18 passed, 0 failed, 18 min 25 s
     -
     -
     -
     -
     -
     -
     - release notes (continuous integration)
   * - ci24 (bash .ci/run, clean clone, empty HOME)
     - 408d991
     - CI, 18 passed, 0 failed, 14 min 34 s
     -
     -
     -
     -
     -
     -
     - release notes (continuous integration)

The layout picture (final.png) is made by ``make picture`` from release 1.1's routed DEF of
signoff-7, and g1250.png by ``make g1250-picture`` from the grade's routed DEF of signoff-7. The
unit picture (units.png) is from signoff-3's routed DEF, and placed.png is the placed DEF of
place-1.
revb.png is made by ``make revb-picture`` from revision B's routed DEF of signoff-7: the cells and
nets that its ECO added, removed or routed.
spare.png is made by ``make spare-picture`` from the base's routed DEF of spare-3: the strap cones,
the ID straps, the spare groups, the delay cells and the nets that the base stage routed.
