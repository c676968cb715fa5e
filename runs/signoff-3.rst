Closing sign-off (signoff-3)
============================

signoff-3 is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a clone of main at 2308380,
made beside the locked set so that the lock group runs in the same run, with its build folder
started empty. It ran from synthesis to the own checks in 125 minutes (09:25 to 11:31). Sign-off
passed, and every own check passed except check-final, which stopped on the line continuation of
the new CTS_SIZES setting in flow/config.mk: checks/floorplan.py reads the file line by line and
fails on a line it cannot read.

.. code-block:: text

   flow/config.mk:105: cannot read 'BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L'
   FAILED: check-final

7ee4d47 puts the setting on one line; its value, and so every stage's content stamp, is the same.
``git pull`` brought the clone to 7ee4d47, and ``make signoff SIGNOFF_FLAGS=--record`` ran again
on the same build in 20 minutes and ended with status 0: no flow stage ran again, sign-off ran in
full, and the own checks ran again, with make reusing the views and clock reports whose inputs
had not changed. The figures below are that second pass's; sign-off's 15 recorded figures were the
same in both passes.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       44 of 44 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS sorrento_str: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

record is not applicable because ``--record`` writes runs/signoff.csv rather than comparing with
it; release-1.1 compares with it.

What changed since signoff-2
----------------------------

Only the tree stage (clock-tree-2): the SRAM taps hang on leaves that drive flops and sit at the
clock pin, a register on the trunk moves to a leaf, the last trunk stage is cloned above 10
leaves, gates whose flops run late move one buffer up, and last-stage buffers and leaves are sized
toward the ungated mean. The tree stage's clock check stops the flow on a miss. The synthesis,
floorplan, placement and stitch are signoff-2's, and reproduced it exactly (45,682 cells, the same
placed database and chain order).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - verdict
     - SIGNOFF PASS, 27 passed (lock run apart)
     - SIGNOFF PASS, 28 passed (lock in the run)
   * - clk_smp insertion and skew at SS, own check (extracted)
     - 164.3 to 283.2 ps, 118.9 ps, MISS
     - 245.0 to 279.4 ps, 34.4 ps, pass
   * - the same at FF
     - 94.8 to 169.1 ps, 74.4 ps
     - 141.4 to 166.4 ps, 25.0 ps
   * - register clock skew, clock pin slew (sign-off's figures)
     - 72.6 ps, 27.4 ps
     - 36.2 ps, 26.7 ps
   * - clk_smp mean arrival at SS and FF (sign-off)
     - 243.6 ps, 142.6 ps
     - 239.7 ps, 139.6 ps
   * - setup slack, func and bist at SS
     - +63.4 ps, +74.1 ps
     - +72.8 ps, +75.5 ps
   * - setup slack, shift and capture at SS
     - +1,794.9 ps
     - +1,792.9 ps
   * - hold slack at FF, SS, TT
     - +2.9, +18.2, +9.1 ps
     - +1.6, +16.7, +8.4 ps
   * - static drop
     - 2.02% (12.7 mV)
     - 1.83% (11.5 mV)
   * - power at the workload (SS), SRAMs (estimate), leakage
     - 68.1 mW, 51.5 mW, 1.91 mW
     - 67.7 mW, 51.5 mW, 1.91 mW
   * - placed instances (cells, taps, macros)
     - 50,654 (48,182, 2,460, 12)
     - 50,601 (48,129, 2,460, 12)
   * - cell area, utilization
     - 6,493 um2, 55.7%
     - 6,475 um2, 55.7%
   * - die
     - 168.48 x 84.24 um (14,193 um2), goal met
     - the same, goal met
   * - routed wire, vias, router violations
     - 166,828 um, 408,853, 0
     - 166,798 um, 408,466, 0
   * - hold buffers after the tree (func, shift, capture)
     - 1,498, 85, 295
     - 1,445, 97, 272
   * - DRC markers outside the stock classes
     - 0 (118,229 in stock classes)
     - 0 (118,315 in stock classes)
   * - lines, branches covered; mutants
     - 99.8%, 99.4%; 27 of 30, 18 of 20
     - the same
   * - scan stitch wire
     - 2.79% (4,651 of 166,828 um)
     - 2.79% (4,651 of 166,798 um)
   * - scan chains, lockups
     - 16 of 343 or 344, 7
     - the same

Hold at FF fell from +2.9 to +1.6 ps. The ECO stage's own two-corner timing read -5.5 ps on 13
endpoints after the route, most of them scan links into flops behind the tail gate launched from
ungated estimator flops, and 18 LVT to RVT swaps, 17 of them launching flops, brought func to
+1.6 ps.
bist, shift and capture needed no swap. The path left at +1.6 ps, in the stage and in sign-off
alike, is the input port s_axis_tdata[26] into u_sample_in.word_data[26]_reg: its input buffer and
hold buffer are RVT already, so a swap cannot slow it, and its capture flop on the west edge is
clocked 19 ps after the register the input budget counts from. No wire moved in the ECO: 0 nets
rerouted, 48,535 nets' wires unchanged (ECO WIRES PASS).

Setup in func gained 9.4 ps at SS; its worst endpoint in signoff-3 is
u_prefilter.previous[10]_reg/D (ECO stage timing). The cause of the gain was not traced.

The clock tree after the route
------------------------------

``make clock-tree`` on the final database (extracted parasitics, SS):

.. code-block:: text

   EARLIEST REGISTERS
     245.0 u_window.stage_samples[0][205]_reg (114.9, 38.9) ... > clkbuf_3_6_0_clk_smp_regs > clkbuf_4_12__f_clk_smp_regs > ...
   LEAVES, latest
     269.5   271.4   20 clkbuf_leaf_14_u_interp_b.g_gated.g_stage[2].u_gate.gclk gated (155.9, 68.3)
     276.0   279.4   17 clkbuf_4_10_0_u_estimator.tail_clock gated (46.7, 18.9)
   SRAMs
     252.8 (lane 3, bank 0) to 269.2 ps (lane 2, bank 2)

The latest flops are behind the tail gate, 8 ps after any other branch. At placement parasitics
that branch sat at the ungated mean, so the tree stage saw nothing to move; at global route it
was already the latest (clock-tree-2). Without it the spread would be 26.4 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-power-sources
     - pass
   * - check-final
     - 14 of 14 (second pass): utilization 55.7%, SLVT share 0%, fixed outline and core, macros,
       keep-outs, pin sides in 7 groups, layers
   * - check-scan-final
     - 16 chains of 343 or 344, 7 lockups, 10 cells outside the chains; stitch wire 2.79%, pass
   * - check-scan-shift
     - SCAN SHIFT PASS, every chain
   * - check-vectors
     - VECTORS PASS: flush 696 cycles, BIST pass and BIST with one failing macro 2,340 cycles each,
       0 outputs wrong
   * - check-views
     - VIEWS READBACK PASS: abstract 168.48 x 84.24 um with 262 pins, models at SS, TT and FF
       against the flat layout and the port budgets, four standalone SDCs
   * - check-x-rtl, check-x
     - XCHECK PASS on the RTL and on the routed netlist
   * - check-clocks
     - pass: clk_smp 245.0 to 279.4 ps, skew 34.4 ps at SS; 141.4 to 166.4 ps, skew 25.0 ps at
       FF; func and bist alike, 5,364 flops and SRAMs, extracted

The tree stage's check on the same run (placement parasitics) read 268.0 to 294.4 ps, 26.4 ps at
SS, and 153.1 to 168.7 ps, 15.6 ps at FF.
