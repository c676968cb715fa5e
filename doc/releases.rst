Sorrento-STR release notes
==========================

Sorrento-STR has three signed-off layouts and a fourth release set aside. Release 1.1
(configuration sorrento_str) is the block at 1.1 GHz. Release 1.2 (revision B, sorrento_str_revb)
changes two identification constants and raises FF hold, as a functional ECO on release 1.1's
routed database. Release 1.3 (sorrento_str_1250) is the 1,250 MHz grade of revision B. Release
1.0 was built but not signed off. The three layouts were first signed off together in run
signoff-5 on commit 39c47d9. After the estimator's lag off ``RATE``, the ``SLIPS`` crossing and
the ``BIST_STATUS`` crossing were mended in the RTL, all three were built again by the same flow
and signed off in run signoff-7 (section Rebuild on the mended RTL), and those layouts replace the
earlier ones. Their
figures against the targets are tabled in the README, section Targets and results. Each figure
below names the run that made it, and the run records are kept in runs/. Figures that rest on the
SRAMs' typical-only model are marked as estimates.

RTL and verification
--------------------

The RTL was frozen at commit 7d5250a (rtl/ and design.json). Four changes followed:

- 329a522 removed the accumulator's lower load candidate ``pos - R``, because no legal input
  reaches it (review finding F-1, run lower-candidate).
- 26099ed holds ``SLIPS`` at 0 across a sample-domain reset or BIST run, so that a read never
  decodes a mix of old and cleared Gray bits (slips-1).
- 8a140df to 86697cf add the phase estimator's residual-turn loop, so that the estimate does not
  lag when ``RATE`` is only the nominal ratio, within 400 ppm (design review, residual turn; run
  estimator-1). 1047142 registers the output angle's shift one step early, for setup (layout-2).
- f558220 lets a sample-domain reset lower the BIST done flag and keep the fail flags until the
  next BIST start, so that ``BIST_STATUS`` never reads done without the fail bits of its run
  (bist-status-1).

A later RTL change needs its reason in its commit message (a report, a review finding or a
failing test) and a record in runs/.

The following work is closed for all releases:

- The Sorrento-STR specification, the Sorrento-STR interface and the table of the Sorrento-STR
  design review, with the second review's cases R-1 to R-4 and the finding F-1 after the freeze.
- The bit-true model with its checks, and the vectors it generates.
- The full RTL at size, with 6 interpolator taps chosen from the first synthesis count.
- The self-checking top-level testbench of twelve runs, which passes against the model and on
  the routed netlist. Mutants and coverage are above their bars. Of the six mutants that survived
  signoff-1, count_load is now caught. The other five are argued unobservable at the ports and at
  the registers that the specification defines (mutants-2).
- The Sorrento-STR test description with the chain table, and tester vectors for the chain flush
  and the BIST, replayed on the routed netlist (tester-vectors, signoff-3).
- The hand-off views and their read-back, and the integration notes for a chip of four slices
  (views-readback).
- The project's checks on the routed layout, each of which was seen to fail on a bad input.

Flow
----

The flow takes the design from RTL to GDS by make. Synthesis maps with ABC for least delay,
without a delay target, and the RVT XOR and XNOR cells whose FF arcs a two-corner session drops
are swapped for LVT (ff-arcs). The floorplan is built on the fixed outline, and the grid is fed at
the bumps. The scan flop swap and placement follow, then the scan stitch with a second placement
that sees the chains (stitch-2). The clock tree stage puts the SRAMs on the register tree and
balances the clk_smp tree, and its clock check stops the flow before the route on a miss
(clock-tree-2). Repair runs in func, shift and capture, and global and detailed route, the ECO
stage, fill and GDS come last.

The ECO stage (``make eco``) works on the routed database. It extracts the parasitics, repairs FF
hold by threshold swaps that keep setup at SS, routes only the nets that an edit leaves without a
wire, and compares the wire of the other nets with the routed database.

Release 1.0
-----------

Release 1.0 is the layout of run signoff-2, on commit b43c1f1. ``signoff run`` gave ``SIGNOFF PASS
sorrento_str: 27 passed`` on it, and ``signoff run --release`` gave ``SIGNOFF PASS sorrento_str:
29 passed`` (release-1.0). It was not signed off, because the project's clock check missed the
clk_smp skew (118.9 ps at SS against 80 ps, with one SRAM clocked early). Release 1.1 replaces it.

Release 1.1
-----------

Release 1.1 was first the layout of run signoff-3, and its layout now is signoff-7's (section
Rebuild on the mended RTL). On signoff-3 ``signoff run`` gave ``SIGNOFF PASS
sorrento_str: 28 passed`` with lock in the same run, in all modes at SS, TT and FF. The project's
checks passed and the pending list was empty. ``signoff run --release`` on the same build gave
``SIGNOFF PASS sorrento_str: 29 passed`` (release-1.1). The build started empty at 2308380.
Commit 7ee4d47 only puts one setting of flow/config.mk on one line with the same value, and no
stage ran again.

Against release 1.0, only the clock tree stage was changed. It now hangs each SRAM on a leaf that
drives flops, takes registers off the trunk, clones the last trunk stage above 10 leaves, moves
late gates one buffer up, and sizes the last stages and the leaves toward the mean arrival of the
ungated flops. No SRAM is left on the clock-gate branch. The RTL, synthesis, floorplan,
placement, scan chains and outline are release 1.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-2)
     - release 1.1 (signoff-3)
   * - clk_smp skew over the flops and SRAMs, SS and FF
     - 118.9 ps, 74.4 ps
     - 34.4 ps, 25.0 ps (clock-tree-2, signoff-3)
   * - setup at SS in func
     - +63.4 ps
     - +72.8 ps
   * - hold at FF
     - +2.9 ps
     - +1.6 ps
   * - static drop
     - 2.02%
     - 1.83%
   * - placed instances
     - 50,654
     - 50,601

On signoff-3's route the ECO stage took FF hold from -5.5 ps to +1.6 ps with 18 threshold swaps
and rerouted no net (signoff-3). Release 1.2 is changed from release 1.1 by an ECO, and ``make``
still rebuilds release 1.1's database as it was. Signoff-4 rebuilt it to the same DEF.

The hand-off views are built from signoff-3's database: the routed GDS, the abstract LEF, the
routed netlist, the SPEF, a standalone SDC for each of func, bist, shift and capture, a timing
model at SS, TT and FF, and the chain order. ``make views`` builds them into build/flow/views from
the routed database, and ``make check-views`` reads them back. The integration notes say what
each view is for, and the Sorrento-STR test description gives the scan protocol, the chains and
the tester sequences.

.. figure:: ../runs/units.png

   Placed cells of release 1.1 by unit, with the macros outlined (signoff-3).

Release 1.2 (revision B)
------------------------

Release 1.2 was first the layout of run signoff-4, closing commit 07c6a28, and its layout now is
signoff-7's (section Rebuild on the mended RTL). On signoff-4 ``signoff run`` gave ``SIGNOFF PASS sorrento_str_revb: 30 passed``, and on the release 1.1
layout rebuilt in the same run it gave ``SIGNOFF PASS sorrento_str: 29 passed``, with a record
within 2% of signoff-3's. The project's checks passed on both layouts, the chain order was
unchanged and the pending list was empty. ``signoff run --release`` passed on both configurations
of that build (release-1.2).

Revision B changes two identification constants and raises FF hold. The IDCODE is 0x25352001
(version 2, against 0x15352001 in release 1.1), the APB ``ID`` is 0x53545232 (0x53545231), and FF
hold is at least +5 ps at each endpoint in each mode (+1.6 ps in signoff-3). Nothing else
changes. Release 1.1's RTL and flow scripts are kept as they were. The RTL and bench changes are
patches in eco/, which make applies to a copy (``make revb-src``), and the copy is synthesized by
the same synthesis script with the same settings.

The ECO stage (``make revb``) works on a copy of release 1.1's final database. flow/revb_cones.py
finds the changed cones in revision B's netlist and proves the others equal with z3, and
flow/revb_patch.tcl copies the changed cones into the database. The stage removes the gates left
without loads and places the new cells in fill room with the other cells locked. It then runs the
release's threshold swaps with an 8 ps margin and puts delay cells where they fall short
(flow/revb_delay.tcl). flow/revb_route.tcl routes incrementally, refills the gaps and streams the
GDS. With it the ECO stage routed new cells into the routed block, and the incremental route
ended with 0 violations (revb-eco, signoff-4). signoff/sorrento_str_revb.toml signs the layout
off with the same limits, a [frozen] table against release 1.1's database, and revision B's
targets as goals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-3)
     - revision B (signoff-4)
   * - cells added
     -
     - 134 (98 cone cells, 36 delay cells of BUFx2_ASAP7_75t_R)
   * - cells removed and moved
     -
     - 26 gates left without loads removed, 0 moved
   * - cells resized (threshold swaps)
     - 18
     - 229 (227 in func, 2 in shift, 225 of them scan flops)
   * - nets rerouted
     - 0
     - 323 (232 routed by the stage, 67 reworked by the router with 32 clock nets among them,
       24 removed)
   * - detailed route of the ECO
     -
     - 0 violations after 5 iterations
   * - worst FF hold
     - +1.6 ps (s_axis_tdata[26] into u_sample_in.word_data[26]_reg)
     - +6.2 ps (s_axis_tdata[67] into u_sample_in.word_forced[67]_reg), +7.3 ps in bist
   * - setup at SS, func and bist
     - +72.8 ps, +75.5 ps
     - +74.2 ps, +75.3 ps
   * - hold at TT and SS
     - +8.4 ps, +16.7 ps
     - +12.7 ps, +20.8 ps
   * - placed cells, routed wire
     - 48,129, 166,798 um
     - 48,237, 167,242 um
   * - power at the workload, static drop
     - 67.7 mW, 1.83%
     - 67.7 mW, 1.83%

.. figure:: ../runs/revb.png

   Revision B's ECO on its routed layout, with the added cells, the removed gates and the routed
   and reworked nets (signoff-4).

The hand-off views of revision B are built from the ECO database into build/revb/views by ``make
revb-checks`` (through the views check), as release 1.1's are. They are the routed GDS, the
abstract LEF with the same pins and outline, the routed netlist, the SPEF, a standalone SDC for
each of func, bist, shift and capture, a timing model at SS, TT and FF, and the chain order. The
SDCs are release 1.1's constraints. The integration notes and the test description give the ID
and IDCODE of both revisions.

The ECO attempts that decided the hold margin are recorded in revb-eco and signoff-4. With a
6.5 ps margin, sign-off read +4.953 ps of FF hold and missed the 5 ps goal (revb-eco). Signoff-4
used an 8 ps margin.

Release 1.3 (the 1,250 MHz grade)
---------------------------------

The 1,250 MHz grade, sorrento_str_1250, is revision B hardened a second time with clk_smp at
1.25 GHz (800 ps), for a 5.0 GS/s channelizer and 1.25 Gbaud carriers. It is a layout derivative.
Its RTL, bench, IDCODE (0x25352001) and APB ``ID`` (0x53545232) are revision B's, and releases
1.1 and 1.2 keep their layouts. It keeps release 1.1's outline, pins and their order, macro
places, power grid and bumps, chain plan and tree plan. Its port budgets stay at 410 ps outside
the slice on the samples and 365 ps on the symbols. Its limits are the locked
sorrento_str_1250.limits.toml, and signoff/sorrento_str_1250.toml signs it off with the grade's
goals (hold at FF at least +5 ps, clk_smp insertion at most 350 ps and skew within 80 ps).

The grade is built by the release's stages in build/g1250 (``make g1250-TARGET``) with the
settings of flow/grade_1250.mk. The constraints are release 1.1's with the grade's period and
budgets, written by flow/grade_sdc.py, and release 1.1's mode SDCs are unchanged. The design
description is revision B's with clk_smp at 0.8 ns (flow/grade_design.py), so the bench, the
power and the drop run at the grade's clock. Against release 1.1's flow the grade adds SLVT for
the repairs only (no flop or latch is SLVT), a 40 ps setup margin in the repair after the tree,
an 8 ps hold aim in the ECO stage and revision B's delay-cell step after the swaps. The tester
vectors run its BIST at 800 ps with 26 clk_smp lines a tck period (20.8 ns). The four-state check
now loads the SLVT cells as their RVT models, and gives XCHECK PASS on the grade's netlist.

Release 1.3 was first the grade's layout of run signoff-5, and its layout now is signoff-7's
(section Rebuild on the mended RTL). Signoff-5 was ``make
signoff`` on a clean clone of 39c47d9 with the build folder empty, and it built all three
layouts. It gave ``SIGNOFF PASS sorrento_str_1250: 29 passed`` with lock and record in the same
run, ``SIGNOFF PASS sorrento_str_revb: 30 passed`` and ``SIGNOFF PASS sorrento_str: 29 passed``.
The project's checks passed on the three layouts, the chain order was unchanged and the pending
list was empty. Release 1.1's and revision B's final DEFs equal signoff-4's apart from the
header. ``signoff run --release`` passed on all three configurations of that build (signoff-5,
release-1.3). The grade's working-folder runs (grade-place-1, grade-route-1, grade-route-2 and
grade-eco-1) decided the flow settings above. On the placed database with ideal clocks, setup at
SS was +12.4 ps (grade-place-1), which meets the grade's requirement of a setup within 5% of the
period before the tree.

.. figure:: ../runs/g1250.png

   Routed layout of the 1,250 MHz grade (grade-eco-1).

The grade's hand-off views are built from its finished database into build/g1250/views by ``make
g1250-check-views`` and read back there. They are the routed GDS, the abstract LEF (release
1.1's pins and outline), the routed netlist, the SPEF, a standalone SDC for each of func, bist,
shift and capture with the grade's period and budgets, a timing model at SS, TT and FF, and the
chain order. Each timing model is written in a session of its corner, without driving cells.

Rebuild on the mended RTL
-------------------------

The RTL changes from 26099ed to f558220 (section RTL and verification) change every release, so
release 1.1 was built again from synthesis by its flow, revision B's ECO stage ran again on that
database, and the grade's flow ran again from revision B's patched copy. No database of an
earlier layout was reused. One flow change came with them. The repair after the tree takes the
sample inputs' minimum delay 10 ps tighter (SAMPLE_PORT_MARGIN), because on the first layout of
the residual-turn RTL one sample flop read -0.4 ps of FF hold once extracted, and threshold swaps
could not slow its RVT path (layout-1).

Run signoff-7 was ``make signoff`` on a clean clone (run record signoff-7). Its first pass built
the three layouts and failed only revision B's [frozen] and goals checks, which named the gates
and counts of the previous release 1.1 database. Revision B's exceptions and goals were then taken
from that pass's ECO stage and the record rows from its sign-off runs (bf3b152), and the second
pass, which rebuilt nothing, gave ``SIGNOFF PASS sorrento_str: 29 passed``, ``SIGNOFF PASS
sorrento_str_revb: 30 passed`` and ``SIGNOFF PASS sorrento_str_1250: 29 passed``, with the
project's checks and the chain order comparison passing. ``signoff run --release`` on the same
build then passed on all three configurations (29, 30 and 29 passed).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, signoff-3 and signoff-7
     - revision B, signoff-4 and signoff-7
     - grade, signoff-5 and signoff-7
   * - setup at SS, func
     - +72.8 ps, +57.8 ps
     - +74.2 ps, +51.3 ps
     - +26.6 ps, +43.8 ps
   * - hold at FF
     - +1.6 ps, +3.1 ps
     - +6.2 ps, +7.0 ps
     - +5.9 ps, +8.0 ps
   * - placed cells (taps and macros aside)
     - 48,129, 50,024
     - 48,237, 50,096
     - 48,206, 50,208
   * - routed wire
     - 166,798 um, 172,942 um
     - 167,242 um, 173,184 um
     - 168,255 um, 173,289 um
   * - power at the workload, SS (estimate)
     - 67.7 mW, 67.9 mW
     - 67.7 mW, 67.8 mW
     - 74.8 mW, 74.9 mW
   * - static drop, worst rail (estimate)
     - 1.83%, 1.92%
     - 1.83%, 1.92%
     - 2.16%, 2.06%
   * - ECO cells added, removed, resized, nets rerouted
     - 18 resized, 5 resized
     - 134, 26, 229, 323; 98, 26, 297, 241
     - 292 swaps and 13 delay cells; 214 swaps

The residual-turn loop added about 1,800 cells (45,670 to 47,518 synthesized). The placed
instances of release 1.1 are 52,496, 5% above the requirements' 50,000 at the fewest
interpolator taps that the plan allows.

Release 1.4 (metal-programmable IDs and spare cells)
----------------------------------------------------

Release 1.4 prepares the block for metal-only changes. Its base, sorrento_str_spare, is a
full-layer ECO on release 1.1's finished database with release 1.1's function. The IDCODE version
[31:28] and manufacturer [11:1] fields and the low byte of the APB ``ID`` register come from 23
metal straps (``str_id_strap``, a tie-high and a tie-low cell side by side), and 63 spare groups
stand over the core. Its product, sorrento_str_metal, is a metal-only stage on the base that moves
four straps (IDCODE bits 28 and 29, APB ``ID`` bits 0 and 1) to give revision B's IDs (0x25352001,
0x53545232). The strap patch (eco/strap.patch) is applied to copies of release 1.1's sources and
of revision B's patched copy, at the values of one ID settings file (eco/ids.toml). The strap
table is in the Sorrento-STR test description and the spare groups' places in the integration
notes. The patch was reviewed before the base was built (findings S-1 to S-3 in the design
review).

.. figure:: ../runs/spare.png

   The base's ECO on release 1.1's layout, with the straps and spare groups marked (spare-3).

The figures below come from the working folder's runs spare-3 and metal-2 (2b1fb53), next to
revision B's of signoff-4:

.. list-table::
   :header-rows: 1

   * - figure
     - base (spare-3)
     - product (metal-2)
     - revision B (signoff-4)
   * - cells added, removed, resized, moved
     - 1,037 (262 cone, 46 strap, 693 spare, 36 delay), 136, 229, 0
     - 0, 0, 0, 0 against the base
     - 134, 26, 229, 0
   * - nets rerouted (sign-off's count)
     - 881: 532 routed, 222 reworked by the router, 128 removed
     - 5: the four strap nets and _00260_ (metal-1)
     - 323
   * - spare groups
     - 63 (57 on the grid, 6 in the channels), 76.2 um2, 1.16% of the cell area, farthest flop 13.78 um
     - the base's
     - none
   * - utilization (routed), placed cells
     - 56.3%, 49,030
     - 56.3%, 49,030
     - 55.8%, 48,237
   * - setup at SS, hold at FF
     - +73.6 ps, +7.2 ps
     - +73.6 ps, +7.2 ps
     - +74.2 ps, +6.2 ps
   * - power at SS
     - 67.7 mW (estimate)
     - 67.7 mW (estimate)
     - 67.7 mW (estimate)

Both sign-off runs in the working folder gave 29 passed, with the record alone failing, because
neither configuration has a record row yet. Every own check passed on both layouts. Release 1.4 is
not signed off and is set aside. Its base and metal stages rest on the release 1.1 layout of
signoff-5, so they run at 25fbca1 and are outside ``make signoff`` and CI.

Continuous integration
----------------------

CI (``bash .ci/run``) has grown with the releases. It first ran the function sign-off beside the
flow through placement, then added revision B's lock, design and bench on the patched copy, and
then the grade's flow through placement with its lock, design, early sign-off, floorplan and scan
chain checks, then the lock, design and bench of release 1.4's base and product, and then the
``SLIPS`` crossing simulation, and the ``BIST_STATUS`` simulation across a sample-domain reset.
Release 1.4's steps left CI when it was set aside.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - run beside it on the same machine
   * - ci10
     - 7ee4d47
     - 15 min 40 s
     - sign-off of signoff-3
   * - ci11 (clean clone)
     - 791cf6c
     - 9 passed in 13 min 29 s
     -
   * - ci14 (clean clone)
     - 07c6a28
     - 11 passed, 0 failed, 13 min 12 s
     - signoff-4's closing pass
   * - ci15 (clean clone)
     - 4477770
     - 11 passed, 0 failed, 11 min 12 s
     -
   * - ci17 (clean clone)
     - 39c47d9
     - 16 passed, 0 failed, 22 min 49 s
     - the first hour of signoff-5's build
   * - ci18 (clean clone)
     - e754988
     - 19 passed, 0 failed, 10 min 43 s
     - the last sign-off runs of spare-3 and metal-2
   * - ci21 (clean clone)
     - 66807ea
     - 20 passed, 0 failed, about 20 min
     -
   * - ci22 (clean clone, at low priority)
     - 363db39
     - 17 passed, 0 failed, 56 min
     - signoff-6's builds
   * - ci23 (clean clone)
     - bf3b152
     - 18 passed, 0 failed, 18 min 25 s
     - signoff-7's ``--release`` runs
   * - ci24 (clean clone)
     - 408d991
     - 18 passed, 0 failed, 14 min 34 s
     -

Open items
----------

- The grade's sample inputs keep +65.9 ps of setup at SS against the 410 ps budget outside the
  slice (signoff-7). It passes, with little room. Its hold at FF is +8.0 ps against its goal of
  +5 ps.
- The grade's hold after its delay cells is judged in the ECO stage on the routed parasitics
  without the new cells' wires, and the stage's figure is therefore an estimate. Sign-off's
  extraction of the finished layout gives the figure of record.
- The grade's delay cells carry revision B's instance prefix (revb\_), since the grade's stage
  runs revision B's delay-cell step.
- The synthesis setting ABC_DELAY_PS (820 ps, and 720 ps in the grade) has been removed from
  flow/config.mk and flow/grade_1250.mk. It never reached ABC, because Yosys puts the ``-D``
  target where an ABC script says {D}, and the synthesis script's ABC script has none. ABC maps
  for least delay without a target, as it did for all releases. Release 1.1, revision B and the
  grade of signoff-5's RTL, rebuilt without it in the working folder, gave signoff-5's final DEF
  digests (2b1fb53). Signoff-6 builds the mended RTL, so it does not repeat that comparison.
- The metal stage's scratch route holds every other wire as special wires, which the router's pin
  access patches do not see. In metal-2 one patch broke M2 corner spacing to a held via, and the
  stage's retry routed that held net (_00260_) again, so the product reroutes five nets.
- The base stage's route reworks about 220 nets that it was not asked to route (spare-3).
- The early sign-off fails the exception ``set_false_path -setup -from [get_ports {scan_in[*]}]``
  as matching no path on the grade's synthesized netlist and on its database before the stitch.
  The scan inputs drive nothing before the chains are stitched, although the tool's help says
  that it leaves this question out while chains are unstitched. CI therefore runs the grade's
  early sign-off on its placed database.
- The ECO stage does not read the router's count of violations. On signoff-6's release 1.1,
  revision B's ECO route ended with 103: M1 and M2 spacings between clock trunk wires and the
  rails, beside clock buffers, and 5 M2 shorts near the APB pins. They stayed at the same boxes
  after every wire in them was routed again and with the fill taken out, and sign-off's routing,
  drc and lvs checks passed on that layout (layout-2). On signoff-7's release 1.1 the same route
  ended with none. The cause was not found.
- The ECO route runs the detailed router over the whole block even for a few nets, about 15
  minutes a pass at 7 or 8 threads, and meets DRT-1231 on pins of flops that the stage had not
  touched (grade-eco-1, layout-2). In signoff-7 the grade's threshold swaps met every endpoint,
  so its stage added no delay cell and its ECO route had no net to route (signoff-7).
- IDCODE's manufacturer field is 0x000. Release 1.4 puts it in metal straps, and the chip's JEDEC
  code is a later metal stage on its base (integration notes).

Observations
------------

These were noticed in the runs and need no change for the signed-off releases.

- The ECO route reworks about 65 nets that it was not asked to route, about half of them clock
  nets, to clear its last violations. They count as rerouted, and this was not avoided.
- In release 1.1's first layout, hold at FF was +1.6 ps (signoff-3), against +2.9 ps in signoff-2. The path is
  the input port s_axis_tdata[26] into u_sample_in.word_data[26]_reg. Its cells are RVT already,
  so the ECO's threshold swaps cannot slow it, and its flop on the west edge is clocked 19 ps
  after the register that the input budget counts from (signoff-3). Revision B puts a delay cell
  there and reads +6.2 ps (signoff-4). In signoff-7 the repair after the tree takes the sample
  inputs 10 ps tighter, their hold at FF is +12.7 ps, and the worst FF hold (+3.1 ps) is inside
  interpolator B (u_interp_b.middle[0][102]_reg).
- Release 1.1's ECO stage repairs hold by threshold swaps only, which cannot help a path whose
  cells are all RVT. The input path above stays at +1.5 ps in shift and +1.6 ps in the other
  modes. Revision B's stage adds delay cells there.
- Revision B's goals for cells added, removed and resized and for nets rerouted were set from the
  ECO stage's logs of signoff-4's first pass, after its ECO and before its sign-off. Its record
  row comes from signoff-4's second pass (signoff-4). In signoff-7 both came from the first pass
  of ``make signoff``, and the second pass was judged against them.
- Sign-off does not count fill cells. Revision B's patch took 386 out, and its route put 188 in
  (signoff-4). On signoff-7's release 1.1 it took 356 out and put 137 in.
- Revision B's stage put delay cells on the D pins of u_smp_reset_sync.stage1_reg and
  u_apb_reset_sync.stage1_reg. Sign-off's crossings group passes on that layout (signoff-4). In
  signoff-7 it put three: before u_tap.state[0]_reg/D in func, and before the SE pins of
  u_interp_a.products[0][116]_reg and [0][76]_reg in capture.
- The flops behind the estimator's tail gate are the latest clk_smp sinks after the route, 8 ps
  after any other branch. The skew at SS is 34.4 ps with them and 26.4 ps without them. The tree
  stage balances on the placement estimate, where that branch sat at the mean, and at global
  route it was already late (clock-tree-2).
- The tree stage's sizing passes take about 9 minutes of the 18 that ``make cts`` takes.
- The trunk of the clock tree is the tree builder's H-tree with the project's settings. The
  listing showed it balanced to its fourth level within 2.4 ps (clock-tree-2), so no trunk was
  designed by hand. Only the clones of its last stage are placed by the flow.
- The locked ``power.macro_mw`` adds 1.2 mW to each SRAM's Liberty power, and sign-off counts
  4.29 mW per SRAM where the requirement counts 1.2 mW. The drop passes even so.
- On the RTL of the first releases, five mutants survived that no accepted input can show at the
  ports (mutants-2). On the present RTL eight of the draw survive, four in each group, as the
  README lists (estimator-1, layout-2). The five of mutants-2 were a bound bit of the
  accumulator's two-step limit, the TAP's BIST request without its asynchronous reset,
  an inverted clock at one interpolator B stage gate, the accumulator's packet_valid reset value
  and the estimator's est_strobe. Only the RTL's packet_present assertion sees the last one, and
  the mutant group simulates without assertions.
- Two-corner sessions of the flow and sign-off's FF-only timing differ by a few ps at most
  endpoints, beyond the dropped arcs (ff-arcs). In signoff-3 the worst FF hold read +1.6 ps in
  both.
- The timing models carry late clock-to-output arcs only, so the chip must take hold on the
  block's outputs from the netlist and SPEF (views-readback, integration notes).
