Sorrento-STR integration notes
==============================

The chip places four Sorrento-STR slices, one per carrier, each fed by its own channelizer output
and feeding its own equalizer. A slice is one flat block of 168.48 x 84.24 um with twelve SRAMs,
and everything the chip needs from it is in the hand-off views below. The ports and registers are
in the Sorrento-STR interface. Figures name the run that made them: signoff-7 is the signed-off
layout of each release with its views and their read-back, and views-1 is the first read-back, on
the layout of signoff-1. Figures that rest on the SRAM's typical-only model are marked as
estimates.

Each slice's ``RATE`` is written with its carrier's nominal samples per symbol. The channelizer's
clock is not locked to the symbol clock, and the estimator follows the true ratio within 400 ppm
of ``RATE``, settling in the times that the Sorrento-STR specification gives for each ``GAIN``
(Phase estimator).

Hand-off views
--------------

``make views`` writes every view from the signed-off routed database into build/flow/views, and
``make check-views`` reads them back. Revision B's views are the same set, written from its ECO
database into build/revb/views by ``make revb-checks``, which reads them back too. Its outline,
pins, macros, grid, clock tree and scan chains are release 1.1's; only the netlist, the SPEF, the
GDS and the timing models differ, by the patch and the hold cells, and the chain table names the
new threshold flavor of the 295 scan flops that the hold repair swapped, in the same order
(signoff-7).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use at the chip
   * - layout
     - sorrento_str.gds
     - stream-in for the chip GDS. The twelve fakeram7_64x21 cells are empty, since the kit has
       no SRAM layout, and are filled from the memory's own GDS at the chip.
   * - abstract
     - sorrento_str.lef
     - floorplan, placement and routing of the chip: outline, signal pins, the M9 supply straps
       as VDD and VSS pins, and every occupied layer as a blockage
   * - timing model
     - sorrento_str_ss.lib, sorrento_str_tt.lib, sorrento_str_ff.lib
     - chip timing with the slice as a cell, one library per corner
   * - netlist
     - sorrento_str.v
     - chip LVS, gate-level simulation, and flat timing together with the SPEF
   * - parasitics
     - sorrento_str.spef
     - flat timing of the slice. The kit's extraction rules hold one RC corner, so the one file
       serves SS, TT and FF.
   * - constraints
     - sorrento_str_func.sdc, sorrento_str_bist.sdc, sorrento_str_shift.sdc,
       sorrento_str_capture.sdc
     - timing of the slice alone from the netlist and SPEF, in each mode
   * - chain order
     - sorrento_str_chains.txt
     - ATPG and pattern translation: every flop and lockup latch in shift order from scan_in,
       traced in the routed database, in the format of the Sorrento-STR test description (Chain
       order file)

Each SDC stands alone. The mode's files are inlined in the order they are sourced, comments
included, so every exception keeps its written reason. The sign-off's SDC procedures, which count
port budgets from the mean clock arrival, are not sourced, and each call to at_mean_arrival is
replaced by the register clock pin it returns in a session with SS, TT and FF loaded, so one file
per mode serves every corner. Sign-off picks that pin in each corner's own session, so its pin can
differ from the one in the file (u_buffer.g_lane[0].g_bank[1].u_sram.macro_addr[3]_reg/CLK here for
clk_smp in func, macro_addr[5] of the same wrapper at SS in signoff-1). The files are inlined rather than
written by ``write_sdc``, because the written-out func file is 847 lines of bit-level commands with no reasons,
and the inlined one is 83 lines. The read-back loads each SDC from an empty folder and compares the
tool's ``write_sdc`` of it with that of the source set. They were identical in every mode (views-1).

Outline and pins
----------------

The block is placed R0 only, because the bump sites below are tied to its origin and its edges are
not on the bump pitch. Signal pins are on M4 (west and east edges) and M5 (south edge). Signals
route on M2 to M7, and M8 and M9 carry only the supply straps, 2 um wide at a 5 um pitch with VDD
and VSS alternating. M6 and M7 carry dense straps (2.7 um pitch), so little room is left there for
chip routing over the slice. The table is generated from the routed DEF (signoff-7), and every
release has the same pins.

.. include:: pin_map.rst

The read-back found the abstract's size and every pin's layer and shape equal to the routed DEF,
with 81 pins on the west edge, 55 on the east, 124 on the south and 33 straps each of VDD and VSS
(views-1). The abstract marks clk_smp, pclk and tck as clock pins.

Bumps and supply
----------------

The bump array is a 50 um checkerboard tied to the slice origin, with sites at (25 + 50i,
25 + 50j) um and VDD at (25, 25) um. Each slice therefore carries six sites:

.. list-table::
   :header-rows: 1

   * - net
     - sites (um from the slice origin)
   * - VDD
     - (25, 25), (75, 75), (125, 25)
   * - VSS
     - (75, 25), (25, 75), (125, 75)

Each bump must feed the M9 straps of its net inside a 16 um square centred on its site, which is
what the drop figures assume. The four slices must sit so that every slice finds a VDD bump at its
own (25, 25) um. Slice origins must therefore differ by whole bump pitches with an even sum of
steps in x and y, for example 200 um in x (31.52 um between slices) or 100 um in y (15.76 um). An
odd step would put VSS bumps on the slice's VDD sites.

Power and IR drop
-----------------

At the workload, a slice draws 67.9 mW at SS, of which 51.5 mW is the twelve SRAMs (signoff-7,
estimate). That is about 108 mA per slice at 0.63 V, or 36 mA per VDD bump if the three share it
evenly, and 271 mW for the four slices. The SRAM share rests on the typical-only model, with the
1.2 mW per SRAM of the requirements added to the macro's own Liberty power, so each counts as
4.29 mW.

The static drop inside the slice, from the bump squares to the cells, is 1.92% of the supply on VSS and 1.83% on VDD (12.1 mV) at that power
(signoff-7, estimate). The specification's 2.4% is the slice's share of the drop. The chip's own
drop, from the package to the bump squares, adds to it, so the chip must keep the supply at every
bump site within its total budget less 2.4%. The points that the slice does not use today are not
for the chip to spend, because the figure moves with the final SRAM model.

Clocks
------

clk_smp enters at the centre of the south edge. The chip balances each slice against its
channelizer and equalizer, so the sample and symbol buses cross without retiming. The insertion
delay of clk_smp to every flop and SRAM, with the BUFx4_ASAP7_75t_R driver and the derates of the
sign-off, is as follows (signoff-7):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, first to last register
     - mean arrival at the registers
   * - SS
     - 248.5 to 282.1 ps
     - 245.4 ps
   * - TT
     - not measured
     - 179.7 ps
   * - FF
     - 144.7 to 164.2 ps
     - 142.8 ps

The range is the project's clock check over the 5,570 flops and SRAMs with extracted
parasitics and the late derate: 33.7 ps of skew at SS and 19.5 ps at FF, against the
specification's 80 ps. The mean is sign-off's clock arrival figure.

The chip balances against the mean arrival, because the port budgets count from it. pclk and tck
arrive at their registers at 69.0 ps and 71.1 ps at SS, and 40.1 ps and 41.4 ps at FF
(signoff-7). The three clocks are asynchronous to one another. In the scan modes the tester
drives all three at 10 ns as one group.

Port budgets and the timing model
---------------------------------

The budgets are the specification's. Each counts from the mean arrival of the port's clock at the
slice's registers, so a chip register clocked at that arrival may take the time below on its side
of the port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - s_axis_tdata, s_axis_tvalid
     - clk_smp
     - 410 ps
     -
   * - m_axis_tdata, m_axis_tkeep, m_axis_tvalid
     - clk_smp
     -
     - 365 ps
   * - apb_*
     - pclk
     - 2.5 ns
     - 2.5 ns
   * - tms, tdi, tdo
     - tck
     - 8 ns
     - 8 ns
   * - scan_in, scan_out, scan_en, test_mode
     - tester
     - 5 ns
     - 5 ns

Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF in the slice's own timing.

Each corner's model is written by OpenSTA's ``write_timing_model`` in a session with that corner
alone, because with several corners loaded the fast model takes the slow delays. It is written
from the func SDC without its driving cells, because the tool counts the clock port's driver into
every arc, and it sets port delays, loads and derates aside by itself. The model therefore holds
nominal arcs for an ideal edge at each pin:

- setup and hold checks from each input to its clock pin, and clock-to-output delays, which
  count from the clock pin and include the insertion delay
- the insertion itself as clock tree paths on each clock pin, for clk_smp 208.3 to 259.0 ps at SS,
  154.6 to 195.4 ps at TT and 124.2 to 159.2 ps at FF, rising edge (views-1)
- VDD and VSS as plain inputs without arcs

The chip must time the slices with propagated clocks. With an ideal clock, OpenSTA takes the
clock tree path back out of the arcs, which puts the slice's registers on the ideal edge. The
model holds no derate and no uncertainty, so the chip's must cover the slice's 5% derates and its
27 ps (setup) and 8 ps (hold) of clock uncertainty.

The clock-to-output arcs are late arcs only, so hold at the chip on a slice output is optimistic.
Hold on m_axis, apb_prdata, apb_pready, apb_pslverr and tdo must be taken from the flat netlist
and SPEF with the slice's SDC, or from the figures below.

The read-back places the slice as a macro in a one-instance top, from the abstract and each
corner's model, and times every port against its budget from the register pin the SDC counts
from. It compares each slack with the flat layout's under the same conditions (signoff-7).

.. list-table::
   :header-rows: 1

   * - corner
     - s_axis setup, hold
     - m_axis setup, hold (flat)
     - model against flat layout
   * - SS
     - +244.8 ps, +71.2 ps
     - +374.6 ps, +109.1 ps
     - inputs within 0.01 ps, outputs up to 5.9 ps pessimistic
   * - TT
     - +321.8 ps, +42.3 ps
     - +420.8 ps, +70.9 ps
     - inputs within 0.01 ps, outputs up to 4.1 ps pessimistic
   * - FF
     - +353.2 ps, +28.2 ps
     - +447.3 ps, +48.5 ps
     - inputs within 0.01 ps, outputs up to 3.0 ps pessimistic

These slacks are nominal, with no derate, so they sit above the sign-off's. A clock-to-output arc
reads the output buffer's table at the port load as if no wire lay between them, so the model
comes out slightly late. Its late-only arcs put hold at the chip above the flat figure by up to
181 ps at SS and 94 ps at FF, most on the APB outputs. On the worst m_axis port of each group the
gap is 15.0 to 17.8 ps at SS and 7.6 to 8.8 ps at FF (signoff-7).

The three resets have no budget. The SDC bounds rst_smp_n, presetn and trst_n to one clk_smp
period from the port, and the read-back does not judge their arcs.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - hold low for
     - while
     - release
   * - rst_smp_n
     - 4 clk_smp cycles and 20 ns
     - clk_smp running
     - the first word is taken at the third rising clk_smp edge after the release
   * - presetn
     - 4 pclk cycles and 20 ns
     - pclk running
     - apb_pready rises at the third rising pclk edge after the release
   * - trst_n
     -
     - tck parked
     - ignored while test_mode is high

Both functional resets pass through a two-flop synchronizer in each slice, so the order of
release does not matter. A configuration written before or during ``rst_smp_n`` or a BIST run
is applied at block 1, while ``presetn`` returns the configuration to its reset values. Because each slice synchronizes its own reset, four slices released together may take
their first word one clk_smp cycle apart, and word numbering belongs to each slice.

Test access
-----------

Each slice has 16 scan chains from scan_in[i] to scan_out[i], one TAP and one BIST engine for its
twelve SRAMs.

- Each chain holds 356 or 357 flops and starts in clk_smp. Chains invert, since the scan flops
  have only QN. Six DLLx1 lockup latches sit inside the slice where a chain passes into pclk or
  tck, and chains 4 to 8 end in a pclk or tck flop (signoff-7). Each chain's scan_in and scan_out
  sit together in its own slot of the south edge (pin map above).
- scan_out is low while test_mode is low, and tdo is low while test_mode is high.
- test_mode and scan_en may be shared by the four slices.
- The scan protocol, the chain table and the tester sequences for the chain flush and the BIST are
  in the Sorrento-STR test description.

The slice supports both ways of joining the four slices' 64 chains. Side by side, each slice's chains go
to their own tester channels, directly or through a chip-level multiplexer. Concatenated, chain i
of one slice feeds chain i of the next, giving 16 chains of up to 1,428 flops. A joint after chains 4 to 8
then passes from pclk or tck into the next slice's clk_smp and needs a lockup latch
at the chip. Hold at every joint is the chip's to close, since the slice times scan_in and
scan_out with a minimum delay of zero.

The TAPs are daisy-chained from the chip's tdi through each slice's tdi and tdo to the chip's
tdo, with tck, tms and trst_n shared. Each tdo changes on the falling edge of tck and is driven at
all times (low outside the Shift states), so slices must not share a tdo wire. Each slice adds a
4-bit instruction register (Capture-IR loads 0001) and a 1-bit bypass register. BIST runs in every
slice whose instruction is BIST_RUN at Update-IR, and each reports its own status through
BIST_STATUS. The length of a run and the need for pclk during it are given in the Sorrento-STR
interface (Starting BIST).

The IDCODE of every slice is 0x15352001 in release 1.1 and 0x25352001 in revision B (release
1.2), with the version field giving the revision, part number 0x5352 and manufacturer field
0x000. The APB ``ID`` register reads 0x53545231 and 0x53545232 respectively. The value is a
constant in the TAP's RTL, so the chip's JEDEC manufacturer code must be set there before
tape-out, which changes the netlist and needs the flow and sign-off run again. All four slices
then report the same code, and the chip's boundary-scan description tells them apart by their
place in the chain. The slice has no boundary register, so EXTEST and
SAMPLE/PRELOAD select the bypass register and the pad ring provides the boundary scan.

The 1,250 MHz grade
-------------------

The 1,250 MHz grade (sorrento_str_1250) is revision B hardened again with clk_smp at 800 ps. It
takes the same place in the chip as the other releases: the same outline, pins and pin order,
bump alignment and supply straps, and the same IDCODE (0x25352001) and APB ``ID``
(0x53545232), since its function is revision B's. Its views are built into build/g1250/views by
``make g1250-check-views``, the same set as the other releases'.

The port budgets are those of the 1.1 GHz releases, because the channelizer's launch and the
chip's wires to the pins do not shrink with the period. The chip therefore keeps 410 ps outside
the slice on the sample inputs and 365 ps on the symbol outputs, counted from the mean clk_smp
arrival at the slice's registers, and the slice takes the rest of the 800 ps. APB, TAP and scan
keep 2.5 ns, 8 ns and 5 ns. Margins at the ports are quoted from the grade's sign-off timing, not
from the read-back of its timing models, which has no derates and no port driver.

The least margins at the ports, from the sign-off timing of run signoff-7 in func (setup at SS
with 5% OCV and 27 ps uncertainty, hold at FF with 8 ps), as ``make port-margins`` reads them:

.. list-table::
   :header-rows: 1

   * - port group
     - setup at SS
     - hold at FF
     - revision B, setup and hold
   * - s_axis inputs (410 ps outside)
     - +65.9 ps (s_axis_tvalid)
     - +11.4 ps
     - +203.4 ps, +12.4 ps
   * - m_axis outputs (365 ps outside)
     - +269.6 ps (m_axis_tkeep[3])
     - +41.3 ps
     - +362.3 ps, +48.6 ps
   * - APB inputs (2.5 ns)
     - +2,179.7 ps
     - +8.2 ps
     - +2,167.3 ps, +8.0 ps
   * - APB outputs (2.5 ns)
     - +2,096.2 ps
     - +48.5 ps
     - +2,117.8 ps, +51.5 ps

The sample inputs keep 65.9 ps of the 800 ps, so the 410 ps outside the slice is a hard budget
for the chip at this grade.

At the workload at 1.25 GHz, a slice of the grade draws 74.9 mW at SS, of which 56.3 mW is the
twelve SRAMs, with 1.9 mW of leakage (signoff-7, estimate, on the same SRAM model as above):
about 119 mA per slice at 0.63 V, or 299 mW for four slices. The static drop inside the slice is
2.06% of the supply on VSS and 1.95% on VDD (13.0 mV, signoff-7, estimate), against the same
2.4% share.

clk_smp reaches the grade's flops and SRAMs at 244.9 to 275.5 ps at SS (skew 30.6 ps) and 141.4 to
160.1 ps at FF (skew 18.8 ps), in func and bist, by the project's clock check with extracted
parasitics over the 5,569 registers (signoff-7). Sign-off's mean arrival at SS is 244 ps, the
figure the port budgets count from.

The tester runs the grade's memory BIST at 800 ps with 26 clk_smp lines a tck period (tck at
20.8 ns, 48 MHz), as the Sorrento-STR test description gives.

Metal-only changes (release 1.4)
--------------------------------

Release 1.4 is the layout that takes metal-only changes. It is set aside, and its stages run at
25fbca1 on the release 1.1 of that commit (signoff-5's layout), which the figures of this section
describe. Its base (sorrento_str_spare) is a full-layer ECO on release 1.1's finished database, with release 1.1's function, the IDCODE version
and manufacturer fields and the low byte of the APB ``ID`` register in metal straps, and spare
groups over the core. The product (sorrento_str_metal) is a metal-only stage on the base that sets
revision B's IDs, so its function is revision B's. Its ports, pins, outline, timing budgets and
hand-off views are those of release 1.1.

ID straps
~~~~~~~~~

Each of the 23 strap bits is a tie-high and a tie-low cell side by side (``str_id_strap``), with
the bit's net on one of them. A bit is changed by moving that net to the other cell's pin, which
changes Metal1 to Metal7 and the vias only. The values of each configuration stand in one ID
settings file (eco/ids.toml), which the patched copies, the metal stage and the tester vectors
read. The Sorrento-STR test description lists every strap and its value.

The chip's JEDEC manufacturer code is set by a further metal stage on the same base. We expect
these steps, which this release does not run:

- Add a section for a new configuration to the ID settings, with revision B's version and
  revision and the chip's manufacturer code.
- Add its sign-off configuration with revision B's locked limits, its patched copy as the design
  and ``[frozen]`` against the base's finished database, with base_layers kept and the product's
  goals. Its nets_rerouted goal is the number of straps that differ from the base.
- Change the IDCODE that the bench and the four-state check expect, as a patch beside revision
  B's bench patch, because the locked bench expects 0x25352001.
- Run the metal stage with the new section as its target. The tester vectors then read the new
  IDCODE from its final netlist.

Spare cells
~~~~~~~~~~~

The base holds 63 spare groups, 57 on a 12 by 6 grid over the standard-cell area and one in each
of the three macro channels at each of the two bank boundaries. A group has two NAND2x1, two
NOR2x1, two INVx1, one AOI22x1, one OAI22x1, one BUFx2 and one SDFHx1 scan flop, all LVT, with
every input tied low by the group's own TIELOx1 (net ``spare_gNN_low``) and every output open.
The groups take 76.2 um2, 1.16% of the standard-cell area, and every flop of the block has a group
centre within 13.8 um (check-spares on the base of run spare-2). The gates are dont_touch. The
flops are left free and are clocked by nothing, so they are on no clock tree and in no chain.

A later fix takes cells of the nearest group, lifts their inputs off the group's tie net, and
connects them by metal only. A spare flop that is taken into use must join a chain, so that the
block keeps full scan. It is the chains' own scan master, and it joins one of the 343-flop
chains, which keeps every chain within one flop of the others. Its clock pin then goes to the
nearest clk_smp leaf net, and its SE pin to the ``scan_en`` net. The groups and their places:

.. include:: spare_groups.rst
