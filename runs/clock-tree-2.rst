Clock tree balance (clock-tree-2)
=================================

signoff-2 missed the project's clk_smp skew target: 118.9 ps at SS over the flops and SRAMs,
against 80 ps. These runs rebuilt the tree stage (flow/cts.tcl) on signoff-2's own placed
database, copied from its build folder, so that only the tree differs. Each ran ``make cts`` at 8
threads, which now ends with the clock check on the tree stage's database at placement
parasitics (clock wires estimated on M5). Arrivals are late rise arrivals of clk_smp in ps.

The check on the tree stage
---------------------------

``make cts`` writes build/flow/reports/cts_clocks/ with flow/clock_report.tcl (func and bist, SS
and FF, placement parasitics) and judges it with checks/clocks.py; the global route depends on
that result, so a miss stops the flow before routing. On signoff-2's own tree it fails:

.. code-block:: text

   PASS func ss clk_smp insertion 180.4..297.9 ps, limit 350 ps
   FAIL func ss clk_smp skew 117.5 ps over 5364 flops and SRAMs, limit 80 ps
   PASS func ff clk_smp skew 68.8 ps over 5364 flops and SRAMs, limit 80 ps
   FAIL bist ss clk_smp skew 117.5 ps over 5364 flops and SRAMs, limit 80 ps
   FAIL: 2 misses

On the tree that went forward (cts-e below) it passes: 268.0 to 294.4 ps, skew 26.4 ps at SS;
153.1 to 168.7 ps, skew 15.6 ps at FF, in func and bist.

The listing
-----------

``make clock-tree DB=... PARASITICS=placement`` (flow/clock_tree.tcl, flow/clock_tree.py) prints
the tree with each buffer's input arrival, each leaf's register arrival range, and the earliest
and latest registers with their paths. On signoff-2's tree at placement parasitics (SS):

.. code-block:: text

   EARLIEST REGISTERS
     180.4 u_buffer.g_lane[0].g_bank[0].u_sram.u_macro (47.0, 31.1) clkbuf_0_clk_smp > clkbuf_1_0__f_clk_smp > delaybuf_8_clk_smp > clkbuf_sram_...
     237.7 u_estimator.config_strobe_reg (28.3, 17.3) ... > clkbuf_3_0_0_clk_smp_regs > clkbuf_4_1__f_clk_smp_regs
     263.2 u_interp_a.sample[0][79]_reg (129.6, 43.7) ... > clkbuf_4_14__f_clk_smp_regs > clkbuf_leaf_92_clk_smp_regs
   LATEST LEAVES
     295.0   297.0   17 clkbuf_4_10_0_u_estimator.tail_clock gated (46.7, 18.9)
     297.1   297.9   12 clkbuf_3_1__f_u_estimator.divide_clock gated (28.5, 10.3)

   TREE, the ungated register tree
     clkbuf_3_0_0_clk_smp_regs in 164.0 ... clkbuf_3_7_0_clk_smp_regs in 163.4   (level 3: 163.4 to 165.0)
     clkbuf_4_14__f_clk_smp_regs in 196.2: 6 buffers,  6 leaves, inputs at 228.9..231.6
     clkbuf_4_15__f_clk_smp_regs in 195.8: 8 buffers,  8 leaves, inputs at 231.5..233.6
     clkbuf_4_10__f_clk_smp_regs in 198.2: 19 buffers, 19 leaves, inputs at 243.3..247.6
     clkbuf_4_5__f_clk_smp_regs  in 197.9: 21 buffers, 21 leaves, inputs at 247.9..250.4

What the lines show:

- The SRAM of lane 0, bank 0 hangs on a buffer driven from delaybuf_8, on the clock-gate branch:
  its tap copies clkbuf_leaf_0_clk_smp, whose loads are the tail gate's ICG and a delay buffer to
  the BIST engine's gate. It is clocked 57 ps before the earliest flop.
- u_estimator.config_strobe_reg hangs on a trunk buffer of level 4, not on a leaf, so it has one
  stage less than every other flop: 26 ps early.
- The trunk is balanced down to level 4 (all level-4 inputs at 195.8 to 198.2 ps), and the clock
  entry at the south centre and the 2:1 outline do not show in it. The spread starts at the last
  trunk stage, whose buffers drive 6 to 21 leaves: the leaves' inputs spread over 21.5 ps, in the
  order of that fanout.
- Five gated branches (tail, divide, interpolator B stages 4 to 6) hold the latest flops: 295 to
  298 ps here, level with the latest ungated leaf (296.1 ps), and in signoff-2's extracted report
  up to 283.2 ps against 271.5 ps for the latest ungated leaf. The tree builder balanced them with
  whole delay buffers ahead of the ICGs.
- The clk_smp lockup latches sit inside the flops' range (273.5 to 288.1 ps), and the leaves of
  the strips made by the second placement are not among the extremes.

The steps in flow/cts.tcl
-------------------------

All after the tree builder, before legalization, in this order:

1. A register on a net that also drives clock buffers moves to the nearest leaf on that net.
2. A buffer whose loads are all leaves, with more than CTS_LEAF_FANOUT (10) of them, is cloned:
   the leaves split into equal groups along the longer side of their spread, each group with a
   copy of the buffer at its centroid, driven from the same net. Buffers driven by an ICG are left
   whole.
3. Each SRAM gets its own buffer, driven from the input net of the nearest leaf that drives flops
   in the ungated clk_smp tree, and placed at the SRAM's clock pin. The stage log lists each SRAM,
   its leaf, the distance and the leaf's flop arrivals.
4. A gate whose flops reach past the latest ungated flop moves onto the input net of the buffer
   ahead of it, where that buffer's delay does not bring its earliest flop before the earliest
   ungated flop. A buffer left without loads is removed.
5. Each last-stage buffer and each leaf of the clk_smp tree takes the size among CTS_SIZES (BUFx6f
   to BUFx24, LVT) whose registers arrive on average nearest the ungated flops' mean, with at most
   CTS_MAX_SLEW (40 ps) at its loads; two passes.

Attempts
--------

All at placement parasitics, on signoff-2's placed database; setup is the func SS WNS after the
tree stage's repair.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - SS flops and SRAMs
     - FF
     - func SS setup
     - outcome
   * - signoff-2's tree
     - as built then
     - 180.4 to 297.9, skew 117.5
     - 68.8
     - +55.3
     - check fails
   * - cts-a
     - steps 1 to 3, clones also under ICGs
     - 263.2 to 336.1, skew 72.9
     - 32.5
     -
     - the clones under the tail gate and interpolator B stage 3 hang long wires on an ICGx1:
       those flops at 327 to 336 ps. Clones under ICGs dropped.
   * - cts-b
     - steps 1 to 3
     - 263.2 to 297.9, skew 34.7
     - 23.8
     - +60.1
     - leaf inputs 229 to 245 ps; gated branches still the latest
   * - cts-c
     - b, a gate moved where its mean comes nearer the ungated mean; tap at the pin
     - 250.6 to 292.3, skew 41.6
     - 26.0
     - +59.9
     - worse: the ungated set held the pclk and tck leaves, and stage 2 overshot to 250.6 ps.
       Rule changed to the range test of step 4, on clk_smp leaves only.
   * - cts-d
     - steps 1 to 4, step 5 on last-stage buffers only
     - 264.2 to 296.8, skew 32.7
     - 17.7
     - +61.7
     - global route: 0 overflow, func SS setup +19.9 ps, func FF hold -4.8 ps (7 endpoints)
   * - cts-e
     - steps 1 to 5
     - 268.0 to 294.4, skew 26.4
     - 15.6
     - +61.0
     - taken forward; ``make cts`` 17 min 36 s instead of 8 min 47 s (cts-d), for the sizing passes

cts-e at global route (``make route_timing``, and the listing with
``PARASITICS=global_route``, a mode added to flow/clock_tree.tcl after this run): no overflow on any
layer; func SS setup +19.1 ps, func FF hold -4.6 ps on 12 endpoints, the three worst scan links into
flops behind the tail gate; clk_smp arrivals 274.3 to 310.5 ps at SS (36.2 ps) and 156.4 to 181.4 ps at FF (25.0 ps). The
tail gate's branch is the latest at global route, 6 ps past the next, while at placement it sat at
the mean: its sixteen leaves spread over about 34 by 16 um from one BUFx16f, and the global route's clock
wires are slower than the M5 estimate. The ECO stage repairs FF hold after the route; the routed
figures are in signoff-3.

In the tree stage's own session (both corners loaded), hold repair after the tree added 1,445
cells in func, 97 in shift and 272 in capture (signoff-2: 1,498, 85 and 295).
