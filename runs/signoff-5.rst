signoff-5: releases 1.1 and 1.2 rebuilt and the 1,250 MHz grade, signed off
===========================================================================

How it was run
--------------

A clone of main at 39c47d9 in the build cache, with the locked set beside it and the build folder
empty, on a machine that had just been replaced (nothing of earlier builds was on it). ``make
signoff`` with no flags and an empty HOME, threads pinned by the settings files (8 for release
1.1 and revision B, 7 for the grade), from 08:25 to 12:38. 39c47d9 adds only a report script and
its make target to 460dd6d; no stage reads either.

- Release 1.1 from synthesis to GDS: 08:25 to 10:07 (placement 08:39).
- Revision B's ECO stage on that database to GDS: 10:07 to 11:14, then its timing sessions.
- The grade's flow to GDS beside them: 08:25 to 11:59 (placement 08:39). Its ECO route met
  ``[ERROR DRT-1231] Pin u_buffer.g_lane\[0\].g_bank\[0\].u_sram.macro_wdata\[19\]_reg/SI does not
  have access point`` as in grade-eco-1, and the retry took the wires off that flop's five nets
  (its clock leaf net among them) and routed again, clean.
- ``signoff run`` with every group on the three configurations and the own checks on the three
  layouts, side by side: 11:59 to 12:38, then the chain order comparison. ``rc=0``.

CI (ci17, ``bash .ci/run`` on a clean clone of 39c47d9 with an empty HOME and the locked set
beside it) ran on the same machine from 08:26 to 08:49, beside the first hour of this build:
``16 passed, 0 failed`` in 22 min 49 s.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: sorrento_str_1250 (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  crossings    12 of 12 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 401 s
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  placement    4 of 4 items passed, 417 s
   PASS  grid         7 of 7 items passed, 459 s
   PASS  coverage     3 of 3 items passed, 1308 s
   PASS  power        5 of 5 items passed, 1335 s
   PASS  routing      6 of 6 items passed, 1438 s
   PASS  bench        17 of 17 items passed, 1440 s
   PASS  macros       7 of 7 items passed, 1482 s
   PASS  parasitics   3 of 3 items passed, 1683 s
   PASS  electrical   25 of 25 items passed, 1684 s
   PASS  corners      17 of 17 items passed, 1686 s
   PASS  slack        78 of 78 items passed, 1686 s
   PASS  rtl          7 of 7 items passed, 1741 s
   PASS  ir           2 of 2 items passed, 1871 s
   PASS  exceptions   3 of 3 items passed, 2107 s
   PASS  constrained  33 of 33 items passed, 2107 s
   PASS  clocks       44 of 44 items passed, 2107 s
   PASS  sdc          44 of 44 items passed, 2108 s
   PASS  gatesim      24 of 24 items passed, 2156 s
   PASS  drc          3 of 3 items passed, 2165 s
   PASS  mutants      2 of 2 items passed, 2320 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sorrento_str_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   SIGNOFF PASS sorrento_str_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sorrento_str: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record groups compared release 1.1 with signoff-3's row, revision B with signoff-4's and the
grade with the row that ``signoff run --record`` wrote on the working folder's grade layout at
460dd6d (SIGNOFF PASS sorrento_str_1250: 28 passed, record not applicable then): 17 of 17 each.
The three runs' figures equal their rows: release 1.1 setup +72.8 ps, hold +1.6 ps, 67.7 mW;
revision B +74.2 ps, +6.2 ps, 67.7 mW; the grade +26.6 ps, +5.9 ps, 74.8 mW.

The grade's goals: bench_samples_per_cycle 4 (at least 4), die_area_um2 14193 (at most 14193),
hold_slack_ns 0.005931 (at least 0.005), clock_latency_ns 0.24116 (at most 0.35),
clock_skew_ns 0.035583 (at most 0.08). Its other figures:

- setup at SS +26.6 ps in func and bist, at u_squarer.g_lane[1].cross_sum[9]_reg/D from
  u_prefilter.g_part[1].g_lane[1].result[9]_reg;
- hold at FF +5.9 ps (s_axis_tdata[35] into u_sample_in.word_forced[35]_reg) in func, shift
  and capture, +7.9 ps in bist;
- power at the workload, func at SS: 74.77 mW (internal 51.7, switching 6.74, leakage 1.92,
  clock 2.97; the SRAMs 56.3 mW), an estimate on the SRAMs' typical-only model;
- static drop 2.06% on VDD (13 mV) and 2.16% on VSS (13.6 mV), limit 2.4%, estimate;
- 45,668 synthesized cells, cell area 6,482.2 um2, wire 168,255 um, 50,667 timed endpoints,
  292 excepted.

Layouts against signoff-4
-------------------------

Digests of the final DEFs without their DATE, VERSION and comment lines (sha256, first 16
digits):

.. code-block:: text

   build/flow/final.def  bb17dd27d489bd91   release 1.1
   build/revb/final.def  bd05c73d5988b6ac   revision B
   build/g1250/final.def 770c91db3249f22b   the grade

Release 1.1's and revision B's digests equal those kept in grade-eco-1 from the working folder's
rebuild. Before this machine was replaced, signoff-4's closing-pass clone was found still in the
build cache (grade-eco-1 had said its DEFs were gone), and its two final DEFs gave the same two
digests; so release 1.1's and revision B's layouts in signoff-5 equal signoff-4's line for line
apart from the header, and no stage input of theirs changed. Their sign-off figures equal
signoff-4's (record 17 of 17 each, within 2% and in fact equal). The grade's DEF has no earlier
clean-build digest; its figures equal those of its record row from the working folder.

Own checks
----------

Every own check passed on the three layouts (``make checks``, ``make revb-checks``, ``make
g1250-checks``), and the chain order comparison:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - revision B
     - 1,250 MHz grade
   * - floorplan on the routed layout (check-final)
     - 14 passed, SLVT 0 of 48,129
     - 14 passed, SLVT 0 of 48,237
     - 14 passed, SLVT 127 of 48,206 (0.3%), no flop or latch among them
   * - scan chains, stitch share
     - 2.79%
     - 2.77%
     - 2.82%
   * - scan shift through every chain
     - SCAN SHIFT PASS
     - SCAN SHIFT PASS
     - SCAN SHIFT PASS
   * - tester vectors (IDCODE, flush, BIST pass, BIST with a failing macro)
     - VECTORS PASS, 3 files
     - VECTORS PASS, 3 files
     - VECTORS PASS, 3 files, BIST at 800 ps with 26 lines a tck period
   * - hand-off views read back
     - VIEWS READBACK PASS
     - VIEWS READBACK PASS
     - VIEWS READBACK PASS
   * - four-state reset, RTL and routed netlist
     - XCHECK PASS (rtl), (gates)
     - XCHECK PASS (rtl), (gates)
     - XCHECK PASS (rtl), (gates)
   * - clk_smp insertion and skew at SS, func and bist
     - 245.0 to 279.4 ps, 34.4 ps
     - 245.1 to 279.5 ps, 34.5 ps
     - 244.6 to 273.8 ps, 29.2 ps
   * - the same at FF
     - 141.4 to 166.4 ps, 25.0 ps
     - 141.4 to 166.6 ps, 25.1 ps
     - 140.2 to 157.9 ps, 17.7 ps
   * - power sources equal the grid stage's
     - pass
     -
     - pass
   * - chain order, revision B against release 1.1
     - CHAIN ORDER PASS: 16 chains, 5,499 links, 10 flops outside the chains
     -
     -

The grade's 127 SLVT cells are logic gates and buffers put in by the repairs (29 INVx1, 16
OAI21x1, 12 AOI21x1, 11 NAND2x1, 9 NOR2x1 and others), counted from its routed netlist.

Port margins of the grade
-------------------------

``make port-margins PORT_MARGINS_RUN=build/signoff/sorrento_str_1250`` on this run's timing
sessions, func, setup at SS and hold at FF:

.. code-block:: text

   s_axis_* inputs    setup    +69.4 ps  s_axis_tvalid -> u_sample_in.word_forced[12]_reg/D
   s_axis_* inputs    hold      +5.9 ps  s_axis_tdata[35] -> u_sample_in.word_forced[35]_reg/D
   m_axis_* outputs   setup   +268.6 ps  u_symbol_out.m_axis_tkeep[4]_reg/QN -> m_axis_tkeep[5]
   m_axis_* outputs   hold     +42.9 ps  u_symbol_out.m_axis_tdata[17]_reg/QN -> m_axis_tdata[17]
   APB inputs         setup  +2067.3 ps  apb_pwrite -> u_apb.rate[23]_reg/D
   APB inputs         hold      +8.4 ps  apb_pwdata[19] -> u_apb.rate[19]_reg/D
   APB outputs        setup  +2059.5 ps  u_apb.select[1]_reg/QN -> apb_prdata[0]
   APB outputs        hold     +51.2 ps  u_apb.refuse_reg/QN -> apb_pslverr

Not done here: ``signoff run --release``, which ran after this pass on the same build
(release-1.3).
