Full sign-off on flow-2 (rehearsal)
===================================

The rehearsal is ``signoff run signoff/sorrento_str.toml -j 6`` with every group, on the final
database, GDS and netlist of flow-2 (the grid with M6 at 5.4 and M7 at 10.8 um), at c2e620a. It
took 22 minutes. The project's own checks ran on the same files by their commands, outside make.

.. code-block:: text

   FAIL  electrical   24 of 25 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[12], scan_in[13], scan_in[1]
   FAIL  slack        68 of 78 items passed
           fail hold/func/FF: -0.005178 ns (at least 0), scan_in[11] to u_sample_in.word_data[13]_reg/SI
           fail output_hold/shift/FF: -0.005471 ns (at least 0), u_tap.data_shift[14]_reg/QN to scan_out[3]
   FAIL  gatesim      22 of 24 items passed
           fail final/test=tap: fails from seed1, seed2, seed3, ones: BENCH FAIL tap: scan_out fff5 in functional mode
           fail final/test=reset_tap: ... BENCH FAIL reset_tap: scan_out fffd in functional mode
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.3941 % (at most 2.4), 21.4 mV at u_buffer.g_lane[0].g_bank[1].u_sram.u_macro
   FAIL  constrained  31 of 33 items passed
           fail crossings/func: clk_smp to pclk: no bound on the paths to u_apb.g_slip[12].u_slip_sync.stage2_reg/SI, u_apb.rate[12]_reg/SI and 1 more
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for sorrento_str: run once with --record, and commit it

Everything else passed: lock, design, bench, coverage, mutants, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, lvs, drc, corners, parasitics, clocks, sdc,
exceptions and goals. Setup slack was at least +61.8 ps in every mode and corner. The wire is
174,701 um and the drop is the same as probe-1's, since the grid had not changed.

Own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan (checks/floorplan.py --final)
     - 13 of 13, utilization 56.9%, SLVT 0 of 49,118 cells
   * - scan chains and stitch wire (checks/scan.py)
     - chains pass, stitch wire 8,079 um, 4.62% of 174,702 um (FAIL against 3%)
   * - scan shift (tests/scan)
     - pass, every chain
   * - four-state reset (tests/xcheck, netlist)
     - pass
   * - clk_smp insertion and skew (flow/clock_report.tcl, checks/clocks.py)
     - SS 252.7 to 295.2 ps, skew 42.5 ps; FF 144.1 to 175.7 ps, skew 31.5 ps; pass

Fixes, all in 13d5681 but the grid (7b8c032) and the stitch order (eb1da02):

- Three chains began on a pclk flop, so scan_in was a clk_smp to pclk crossing with its setup
  excepted. Every chain now starts in clk_smp.
- scan_in was unread when the ports got their buffers. The stitch now buffers each scan input.
- The scan modes repair hold with a 20 ps margin, since both misses were port paths at FF that
  lost about 10 ps between the estimate and extraction.
- The bench checked scan_out whenever a beat came out, also while its tap runs held test_mode
  high. It now checks scan_out while test_mode is low, which is what the interface states.
- The drop is the grid's, fixed by M6 and M7 at 2.7 um (probe-ir-v1 in probe-1).
