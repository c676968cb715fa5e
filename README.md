# Sorrento-STR

Sorrento-STR is the symbol timing recovery slice of a DVB-S2X gateway demodulator, as one flat
ASAP7 block. It takes four complex samples per clock from the channelizer at 1.1 GHz, estimates
the symbol timing of every 64-clock block with the square-law method, buffers the samples in
twelve 64x21 SRAMs and interpolates up to two symbols per clock with two 6-tap, 32-phase polyphase
filters. APB3 sets the rate ratio and the smoothing gain and reads lock status. Production test
has full scan, an at-speed March C- memory BIST and an IEEE 1149.1 TAP.

Three layouts are signed off, all on the present RTL. Release 1.1 (configuration sorrento_str) is
the block at 1.1 GHz. Release 1.2 (revision B, sorrento_str_revb) changes the IDCODE and the APB
`ID` and raises FF hold, as a functional ECO on release 1.1's routed database. Release 1.3 (the
1,250 MHz grade, sorrento_str_1250) is revision B hardened a second time with clk_smp at 1.25 GHz.
The three were built again from synthesis and signed off in run signoff-7 on the present RTL.
Against the layouts first released under these numbers (signoff-5, RTL of 39c47d9), it has the
phase estimator's residual-turn loop, so that the estimate does not lag when `RATE` is only the
nominal ratio (up to 400 ppm off), and `SLIPS` and `BIST_STATUS` stay coherent across a
sample-domain reset. Those layouts, and signoff-6's, carry the older RTL and are replaced. Release 1.4,
which puts the IDs in metal straps and spare cells over the core (base sorrento_str_spare, product
sorrento_str_metal), is set aside. Its stages run at 25fbca1, on the release 1.1 of that commit,
and are outside `make signoff` and CI.

<img src="runs/final.png" alt="Routed layout of release 1.1 (signoff-7)" width="600">

The documents are in doc/. The Sorrento-STR specification gives the data flow, arithmetic,
buffer schedule, clocks, resets and floorplan, and the Sorrento-STR interface gives the ports,
APB registers and TAP. The Sorrento-STR design review lists the failing cases and their fixes.
The integration notes are written for the chip, and the Sorrento-STR test description gives the
scan protocol, the chains, the chain flush and BIST sequences and the tester vectors. How each
release was built, and the open items, are in the Sorrento-STR release notes
(doc/releases.rst).

## Targets and results

The figures come from run signoff-7, `make signoff` on a clone of main with an empty build
folder and an empty HOME. Its first pass at f558220 built release 1.1 from synthesis to GDS,
revision B's ECO stage on that database and the grade's flow beside them, and failed only revision
B's [frozen] and goals checks, which named the old database's gates and counts. At bf3b152, which
sets them from that ECO stage's logs and holds the record rows of the first pass, the second pass
rebuilt nothing and passed with every group, the project's checks and the chain order comparison.
`signoff run --release` then ran on each configuration. The run records are in runs/. Figures for
the SRAMs rest on their typical-only model and are marked as estimates.

| target | requirement | release 1.1 | release 1.2 (revision B) | release 1.3 (1,250 MHz grade) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, lock included | `SIGNOFF PASS sorrento_str: 29 passed` | `SIGNOFF PASS sorrento_str_revb: 30 passed` | `SIGNOFF PASS sorrento_str_1250: 29 passed` |
| clk_smp period, func and bist | 909 ps, 800 ps for the grade | 909 ps | 909 ps | 800 ps |
| throughput | 4 samples per clock, sustained | 4.0 (bench_samples_per_cycle) | 4.0 | 4.0 (8,605 cycles) |
| bench against the model | every run passes | 12 of 12 runs, 17 of 17 items | 12 of 12 runs, 17 of 17 items | 17 of 17 items |
| bench on gates, BIST from the TAP included | every run passes on the synthesized and final netlists | 24 of 24 items | 24 of 24 items | 24 of 24 items |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (87%), 16 of 20 (80%) | 87%, 80% | 87%, 80% |
| coverage of lines and branches | 90% each | 99.4% of lines, 99.0% of branches | 99.4%, 99.0% | 99.4%, 99.0% |
| placed instances | about 50,000 | 52,496 (50,024 cells, 2,460 taps, 12 macros), INTERP_TAPS = 6 | 52,568 (50,096 cells) | 52,680 (50,208 cells) |
| setup at SS with 5% OCV and 27 ps uncertainty | not negative in every mode | +57.8 ps (func), +68.1 ps (bist), +1,797.0 ps (shift and capture) | +51.3 ps (func), +68.0 ps (bist), +1,797.1 ps (shift and capture) | +43.8 ps (func and bist), +1,780.6 ps (shift and capture) |
| setup at SS on the placed database, ideal clocks | grade only, within 5% of the period before the tree | | | +10.5 ps |
| hold at FF, TT and SS | not negative, and at least +5 ps at FF for revision B and the grade | +3.1 ps at FF, +8.3 ps at TT, +16.4 ps at SS | +7.0 ps at FF (every mode), +12.6 ps at TT, +20.3 ps at SS | +8.0 ps at FF (every mode), +12.8 ps at TT, +22.1 ps at SS |
| hold repair | | 1,893 buffers after the tree (1,528 in func, 71 in shift, 294 in capture), 5 threshold swaps in the ECO stage | release 1.1's buffers, then 297 swaps and 3 delay cells in the ECO | 1,991 buffers after the tree (1,624, 74 and 293), 214 swaps and no delay cell in the ECO stage |
| clk_smp insertion and skew to every flop and SRAM, func and bist, extracted | 350 ps, 80 ps | 248.5 to 282.1 ps, skew 33.7 ps at SS, 144.7 to 164.2 ps, skew 19.5 ps at FF (5,570 sinks) | 249.9 to 281.9 ps, 32.0 ps at SS, 145.8 to 164.0 ps, 18.2 ps at FF | 244.9 to 275.5 ps, 30.6 ps at SS, 141.4 to 160.1 ps, 18.8 ps at FF |
| outline and utilization | 2:1 at 54%, die at most 14,193 um2 | 168.48 x 84.24 um (14,193 um2) fixed, 57.6% routed | same outline, 57.6% routed | same outline, 57.7% routed |
| pins and macros | samples west, symbols east, APB and test south | 260 pins in 7 groups as planned, each chain's ports in its own south slot, macros as planned | unchanged, [frozen] counts 0 changes to ports, pins, pin order and outline | release 1.1's pins, pin order and macro places |
| signal and supply layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, M8 and M9 straps only | the same, M8 and M9 unchanged ([frozen]) | release 1.1's grid, floorplan check passes on the routed layout |
| SLVT share | at most 35% of cells | 0% (LVT and RVT only) | 0% | 0.1% (36 of 50,208 cells, no flop or latch) |
| static IR drop | 2.4% at the workload's power | 1.92% (12.1 mV, VSS), 1.83% (VDD) (estimate) | 1.92% (12.1 mV, VSS), 1.83% (VDD) (estimate) | 2.06% (13.0 mV, VSS), 1.95% (VDD) (estimate) |
| power at the workload, SS | reported | 67.9 mW, 51.5 mW of it SRAM (estimate), 1.9 mW leakage | 67.8 mW (estimate), 1.9 mW leakage | 74.9 mW, 56.3 mW of it SRAM (estimate), 1.9 mW leakage |
| port margins, setup at SS and hold at FF, func | not negative | s_axis +203.3 ps and +12.7 ps, m_axis +362.8 ps and +48.3 ps | s_axis +203.4 ps and +12.4 ps, m_axis +362.3 ps and +48.6 ps | s_axis +65.9 ps and +11.4 ps, m_axis +269.6 ps and +41.3 ps |
| scan | 16 chains balanced within one flop, lockups at clock changes | 16 chains of 356 or 357, 6 DLLx1 lockups, shift passes through every chain | the same chains in the same order, shift passes through every chain | release 1.1's chain plan, 5 lockups, chain check passes, shift passes through every chain |
| scan stitch wire | under 3% of routed signal wire | 2.81% (4,867 of 172,942 um) | 2.81% | 2.78% |
| four-state reset | no control output unknown after reset | pass on the RTL and the routed netlist | pass on the patched RTL and the routed netlist | pass on the RTL and the routed netlist |
| routing, DRC, LVS | clean | 0 router violations, 172,942 um, drc and lvs pass | 173,184 um, 0 violations after the ECO route, drc and lvs pass | 173,289 um, drc and lvs pass |
| equivalence and RTL match | proved | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6 (against revision B's netlist), rtl 7 of 7 | equiv 6 of 6, rtl 7 of 7 |
| tester vectors | the flush and BIST sequences of the test description replay on the routed netlist | flush, BIST pass and BIST with one failing macro pass | the same, with IDCODE 0x25352001 read first | the same, BIST at 800 ps with 26 clk_smp lines a tck period |
| hand-off views | built from the routed database and read back | GDS, abstract, netlist, SPEF, four standalone SDCs, models at SS, TT and FF, read back pass | the same set from the ECO database, read back pass | the same set from the grade's database, read back pass |
| ECO ([frozen] figures) | no cell moved, no more cells added, removed or rerouted than the patch and the hold fix need | 5 resized, 0 nets rerouted | 98 added (95 cone cells, 3 delay cells), 26 removed, 297 resized, 0 moved, 241 nets rerouted | no [frozen] table |

## Status

Closed:

- The specification, interface, design review, bit-true model and vectors. The RTL was frozen at
  7d5250a and changed after the freeze at 329a522, at 26099ed (`SLIPS` across resets), from
  8a140df to 86697cf (the residual-turn loop), at 1047142 (the output angle's shift registered a
  step early, for setup) and at f558220 (a sample-domain reset keeps the BIST fail flags, so that
  `BIST_STATUS` never reads done without them). The loop's plans were reviewed three times
  (design review, residual turn).
- The self-checking bench of twelve runs passes against the model and on the three layouts'
  netlists, with mutants and coverage above their bars. The rate_offset run (`RATE` at 4, symbols
  100 ppm slow) takes ppm_plus's place on the bench, which allows twelve runs, and ppm_plus stays
  in the model checks.
- The flow from RTL to GDS by make, with an ECO stage on the routed database. Revision B is built
  by that stage, and the grade by the release's stages with the settings of flow/grade_1250.mk.
- All three layouts are signed off in signoff-7 from a clean clone by `make signoff`, with the
  project checks and the chain order comparison. `signoff run --release`
  then gave SIGNOFF PASS on each (29, 30 and 29 passed).
- The test description, the tester vectors, the hand-off views with their read-back and the
  integration notes for a chip of four slices.
- CI gave 18 passed, 0 failed from a clean clone of bf3b152 (ci23), in 18 min 25 s beside
  signoff-7's `--release` runs, and again from a clean clone of 408d991 (ci24), in 14 min 34 s.
  The commits after bf3b152 change only documents and run records.

Open:

- The placed instances are 52,496, 5% above the requirements' 50,000, at the fewest interpolator
  taps that the plan allows (6). The residual-turn loop added about 1,800 cells.
- Release 1.1's hold at FF is +3.1 ps, the thinnest of the three. Its requirement is a hold that
  is not negative. Revision B raises it to at least +5 ps by its ECO.
- At 3 dB and `GAIN` 7 the loop raises the estimate's spread with `RATE` matched from 0.015 to
  0.041 sample (0.032 to 0.068 at R = 3.985), and at 400 ppm the mean is still 0.066 sample
  after 4,400 blocks (model, run estimator-1). Settling at `GAIN` 7 takes about 2,900 blocks at
  400 ppm even at 40 dB, and after a rise of `GAIN` from 0 to 7 the error stays just above the
  tolerance (0.068 sample) for 182 blocks.
- Four of the sign-off's 30 mutants survive, in logic that the loop left alone or that the
  locked bench cannot reach: a `SLIPS` decode bit used only above 32 slips (tests/slips catches
  it), an accumulator compare bit, the TAP's BIST request reset and an inverted gate clock. Four
  of the 20 in control survive as well: the accumulator's packet_valid reset value and one of its
  candidate compares, the estimator's output_known update and est_strobe (runs estimator-1 and
  signoff-7).
- The `BIST_STATUS` test models the synchronizers as ideal two-flop stages, so a change that
  lands on a tck edge is never taken one edge late (bist-status-1).
- The ECO route reworks nets that it was not asked to route, and the stage does not read the
  router's count of violations. On signoff-6's release 1.1 revision B's route ended with 103
  violations that no reroute cleared and that sign-off's routing, drc and lvs checks did not
  find. On signoff-7's it ended with none, and the cause was not found (layout-2, signoff-7).
- The grade's early sign-off runs on its placed database, because on the synthesized netlist the
  scan input exception matches no path.
- IDCODE's manufacturer field is 0x000. In release 1.4 it is set by metal straps, and the chip's
  JEDEC code is a later metal stage on the base (integration notes).
- The metal stage of release 1.4 reroutes one held net beside a moved strap net, because the
  router's pin access patches do not see the held special wires (metal-1).

The release notes list the other open items and the behaviour noticed in the runs.

## Running

The test command is `bash .ci/run`. It needs the EDA tools and `signoff` on the machine, and
installs make, Python 3, gzip, coreutils, GNU patch, numpy and pytest when they are missing. It
runs the model checks, compares the vectors and the coefficient table with their generators, and
runs the BIST harness against a stuck bit, the four-state reset check on the RTL, the `SLIPS`
crossing simulation and the `BIST_STATUS` simulation across a sample-domain reset. It then runs
the sign-off tool's lock, design, bench, coverage and mutant checks in the background beside the
flow through placement with the scan stitch, followed by the early sign-off on the placed
database and the floorplan and scan chain checks. Revision B's lock, design and bench are run on
its patched copy of the sources. The grade is taken through placement beside the release's flow,
and its lock and design checks, its early sign-off on the placed database and its floorplan and
scan chain checks are run. The script prints `N passed, N failed`. Revision B's coverage and
mutants and the grade's bench, coverage and mutants are left to `make signoff`, to keep CI near
20 minutes.

The `signoff` command installed on the machine is the project's sign-off tool and is required. A
layout is signed off only when `signoff run` prints `SIGNOFF PASS` for its configuration.

| command | what it does |
|---|---|
| `make signoff` | two lines side by side: release 1.1 to GDS and revision B's ECO, then `signoff run` with every group and the project checks on both; and the 1,250 MHz grade to GDS, then its sign-off and checks; the chain order comparison last |
| `make place` | synthesis, floorplan, power grid, scan flop swap, placement and scan stitch |
| `make cts` | clock trees and their balance, setup and hold repair in func, hold repair in shift and capture, then the clock check at placement parasitics, which stops the flow on a miss |
| `make clock-tree` | the tree view of clk_smp with arrivals at every buffer, leaf and register (DB, CORNER and PARASITICS select the database, corner and parasitics) |
| `make route_timing` | global route and its timing at SS and FF, to judge before detailed routing |
| `make route` | detailed route |
| `make eco` | the ECO stage on the routed database, with the timing of its result in each mode |
| `make routed_timing` | the timing of the routed database in each mode, before the ECO |
| `make finish` | fill and GDS from the ECO database |
| `make checks` | the project checks on the routed layout (table below) |
| `make early` | `signoff run --early` on the placed database |
| `make ir_estimate` | static IR estimate on the floorplan |
| `make views` | hand-off views in build/flow/views (GDS, abstract, netlist, SPEF, a flat SDC per mode, a timing model at SS, TT and FF, chain order) |
| `make chain-table RUN=name` | the chain table of the test description, from the chain order of the named build |
| `make check-vectors` | chain flush and BIST vector files in build/tester, replayed on the routed netlist in Icarus |
| `make check-views` | the abstract and each timing model read back as a macro in a one-instance top, and each SDC read back |
| `make picture`, `make unit-picture` | the layout picture, and the placed cells coloured by unit, in runs/ |
| `make pin-map` | the pin table of the integration notes, from the routed DEF |
| `python3 -m model.vectors` | model checks, then the vectors in tests/cases |
| `make -C tests/mbist` | BIST against a macro model with a stuck bit |
| `make revb-src`, `make revb-synth` | revision B's copy of the sources with the patches of eco/ applied, and its synthesis |
| `make revb` | revision B's ECO stage on a copy of release 1.1's finished database, to GDS, with the timing of the start and the result in each mode at SS and FF |
| `make revb-checks` | the project checks on revision B's layout, from its build folder, its patched copy and its IDCODE |
| `make check-chain-order` | revision B's chain order against release 1.1's |
| `make revb-picture` | revision B's ECO drawn on its routed layout, in runs/revb.png |
| `make g1250-TARGET` | any stage or check above for the 1,250 MHz grade, in build/g1250 with the settings of flow/grade_1250.mk (for example `make g1250-place`, `make g1250-finish`, `make g1250-checks`) |
| `make unit-paths` | the 20 worst setup paths of each unit at SS on the placed database |
| `make spare-src`, `make spare-synth`, `make metal-src`, `make metal-synth` | release 1.4, run at 25fbca1 like the four rows below: the base's copy (release 1.1's sources with eco/strap.patch) and the product's (revision B's copy with it), at the values of the ID settings (eco/ids.toml), and their synthesis |
| `make spare` | the base stage on a copy of release 1.1's finished database: strap cones, spare groups, hold, route, GDS, and the ECO wire comparison |
| `make metal` | the metal stage on a copy of the base's finished database: the changed straps' nets moved and routed with every other wire held, GDS, and the ECO wire comparison |
| `make spare-checks`, `make metal-checks` | the project checks on the base's and the product's layouts, with the strap and spare checks |
| `make strap-table`, `make spare-table RUN=name`, `make spare-picture` | the strap table of the test description, the spare groups' places for the integration notes, and the base's ECO drawn in runs/spare.png |
| `make revb-bench-on-release` | revision B's bench on release 1.1's netlists through sign-off's gatesim check, which must fail there |

The project checks cover what `signoff` does not measure. Each was seen to fail on a bad input,
and the records are in runs/. Timing across a hierarchy does not apply, because the block is flat.

| check | command | what it holds |
|---|---|---|
| floorplan | `make check-floorplan`, `make check-final` | utilization, 2:1 outline, macro placement and orientation, keep-outs, pin sides, routing layers, SLVT share |
| scan chains | `make check-scan`, `make check-scan-final` | 16 chains balanced within one flop, lockups, no chain ending on a synchronizer's first stage, stitch wire share of routed wire |
| scan shift | `make check-scan-shift` | a pattern shifted through every chain of the routed netlist in Icarus |
| four-state reset | `make check-x-rtl`, `make check-x` | no control output unknown after reset, on the RTL and the routed netlist in Icarus |
| `SLIPS` crossing | `make -C tests/slips test` | every `SLIPS` read across 1,500 resets and BIST-length resets is the old count or 0, with the Gray bits reaching their synchronizers up to 900 ps apart and some taken one pclk edge late, on the RTL in Icarus |
| BIST status across a reset | `make -C tests/bist_status test` | after a BIST run that finds macro 7 failing (bit 13 stuck at 1), every `BIST_STATUS` capture with rst_smp_n falling 0 to 60 ns before it, in 0.4 ns steps, reads the old status 0x0202 or 0, on the RTL top in Verilator |
| clocks | `make check-clocks`, and in `make cts` | clk_smp insertion and skew to every flop and SRAM, func and bist, SS and FF, on the routed layout with extracted parasitics and on the tree stage's database with placement parasitics |
| power sources | `make check-power-sources` | the committed bump feed points equal the grid stage's |
| hand-off views | `make check-views` | abstract size, pins, sides and layers against the routed DEF, each corner's model against the flat layout's port timing and the port budgets, each flat SDC against its source set |
| tester vectors | `make check-vectors` | IDCODE, chain flush and BIST vectors replayed on the routed netlist (IDCODE selects the revision's value) |
| ECO wires | in `make eco` and `make revb` | every net that the ECO did not route, remove or (in revision B) see reworked by the router keeps its wire and pins |
| cone plan | in `make revb` | the endpoints whose cones differ between the two netlists, proved equal or different by z3 |
| ID straps | `make check-straps` (in the base's and the product's checks, at 25fbca1) | 23 strap pairs, each bit's value against the ID settings, each bit a net from its tie cell alone into its capture flop or read mux, on the synthesized and final netlists and the DEF, with each pair abutting |
| spare cells | `make check-spares` (same, at 25fbca1) | 60 to 70 groups of the planned makeup, inputs on the group's tie net and outputs open, 0.5 to 1.5% of the cell area, every flop within 15 um of a group, none in a macro halo, a group in each macro channel at each bank boundary |
| chain order | `make check-chain-order` | revision B's traced chains, their flops in order with clock and polarity, and the flops outside them equal release 1.1's (cell masters are left out, since threshold swaps change them) |

Besides `signoff`, the flow uses Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13, KLayout and z3 as installed with the ORFS ASAP7 platform, GNU patch, and Python 3.11
with numpy and pytest. build/ is a scratch folder and may be a link.
