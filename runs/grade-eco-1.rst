1,250 MHz grade's ECO stage (grade-eco-1)
=========================================

grade-eco-1 is ``make g1250-finish`` on grade-route-2's global route (commit 25ede21, 7 threads):
detailed route, extraction, threshold swaps with an 8 ps aim in each mode, revision B's delay
cells where the swaps fall short, the ECO route, fill and GDS.

Route and repair
----------------

The detailed route ended with 0 violations after the fourth pass (547, 131, 10, 0). On its
extracted parasitics:

.. code-block:: text

   func    before   ss  setup WNS     44.5 ps  failing 0  at u_squarer.g_lane[0].high_sum[8]_reg/D
   func    before   ff  hold  WNS      1.6 ps  failing 0  at u_sample_in.word_data[49]_reg/D
   func: threshold swaps 290, refused for setup 0, ff hold endpoints still under 8 ps: 9
   func    repaired ss  setup WNS     26.7 ps  failing 0  at u_squarer.g_lane[1].cross_sum[9]_reg/D
   bist: threshold swaps 2, refused for setup 0, ff hold endpoints still under 8 ps: 10
   revb: func: delay cells 9, refused 0, nets rerouted 18, ff hold endpoints still under 8 ps: 0
   revb: bist: delay cells 3, refused 0, nets rerouted 6, ff hold endpoints still under 8 ps: 0
   revb: capture: delay cells 1, refused 0, nets rerouted 2, ff hold endpoints still under 8 ps: 0

The delay cells (BUFx2_ASAP7_75t_R) went before eleven sample input flops of u_sample_in and one
SE pin of the interpolator, each placed within 0.6 um of its target in the rows' empty stretches,
since the grade's database has no fill before the finish stage.

ECO route: first stop
---------------------

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_buffer.g_lane\[0\].g_bank\[0\].u_sram.macro_wdata\[19\]_reg/SI does not have access point
   Error: eco_route.tcl, 30 DRT-1231

The release's ECO route had never routed a new cell, and ran ``detailed_route`` once. The flop
named was not edited. Revision B's route already took the wires off such a cell's nets and routed
again, so that step moved into flow/route_retry.tcl, which both routes now source (38a3a2e).

ECO route: second stop, before any routing
------------------------------------------

A test of the retry on the message showed that the error returned by ``detailed_route`` holds
only ``DRT-1231``, so the pattern that revision B's route matched against it could never name a
cell; revision B's route never met the error. The retry now keeps the router's messages with
``utl::teeStringBegin`` and ``utl::teeStringEnd`` and reads the pin from them. Reading the
session's log was tried first and dropped, because the log file is written in blocks and stood
16 minutes behind the router. The stage then ran again from the ECO route (grade-final-1).

CI
--

ci16 is ``bash .ci/run`` on a clean clone of 38a3a2e with an empty HOME and the locked set beside
it, while the grade's ECO route ran at 7 threads on the same machine: ``16 passed, 0 failed`` in
18 min 25 s. The grade's flow through placement took 862 s beside the release's (679 s), its
lock and design groups 19 s, its early sign-off on the placed database 152 s, and its floorplan
and scan chain checks 13 s.

Release 1.1 and revision B rebuilt
----------------------------------

Release 1.1 was rebuilt in the working folder from its placement onwards with the flow scripts of
80ff32d (the constraints folder read from SDC_DIR, the ECO route's start from IN_DB), and revision
B's ECO stage after it. Release 1.1's placed and final DEFs equal the folder's earlier ones byte
for byte and line for line apart from the header. Revision B's stage gave the swaps and delay
cells of signoff-4 on the same endpoints. Signoff-4's own DEFs were not found on the machine when
this was written (they were found later and gave the same digests, signoff-5), so the digests
of these two final DEFs, without their header lines, are kept here for signoff-5:

.. code-block:: text

   build/flow/final.def  bb17dd27d489bd91 (sha256 of the DEF without DATE, VERSION and comment lines, first 16 digits)
   build/revb/final.def  bd05c73d5988b6ac

The repair after the tree (CTS_SETUP_MARGIN), the route retry and the retry's message reading
came after that rebuild. For release 1.1 the repair's command is the same and its ECO route
routes no net; revision B's route calls the same router through the retry.

ECO route: third stop, and the retry
------------------------------------

.. code-block:: text

   Error: eco_route.tcl, 26 eco: cell u_buffer.g_lane[0].g_bank[0].u_sram.macro_wdata[19]_reg not found

The retry read the pin but took the backslashes out of the name, while the database holds it as
the router prints it, with its brackets escaped (1598c0a looks it up both ways). The run from
the ECO route then met DRT-1231 at the same pin in the same pass, some 30 minutes in, and the
retry took the wires off that flop's four nets:

.. code-block:: text

   eco: net rerouted _04447_, on u_buffer.g_lane\[0\].g_bank\[0\].u_sram.macro_wdata\[19\]_reg whose pin had no access point

and started the router again. That took the wires off the flop's clock leaf net too
(``clknet_leaf_16_clk_smp_regs``). The second pass of the router ended clean, and fill and GDS
followed (``EXIT 0``, 05:04):

.. code-block:: text

   nets to route: 26
   nets reworked by the router, unasked: 46
   ECO WIRES PASS
   PASS  utilization: 55.8% of 13076 um2 (cells, taps and macros 7294 um2), allowed 54 to 60
   PASS  SLVT share: 127 of 48206 cells, 0.3%, limit 35%, flavors L R SL
   stitch share                                               2.82 % (limit 3.00 %)

``make g1250-check-final`` passed 14 of 14 and ``make g1250-check-scan-final`` passed on this
layout. ``make g1250-picture`` wrote runs/g1250.png from its final DEF. Four more own checks ran
on it (05:06 to 05:16):

.. code-block:: text

   PASS func ss clk_smp insertion 244.6..273.8 ps, limit 350 ps
   PASS func ss clk_smp skew 29.2 ps over 5364 flops and SRAMs, limit 80 ps
   PASS func ff clk_smp insertion 140.2..157.9 ps, limit 350 ps
   PASS func ff clk_smp skew 17.7 ps over 5364 flops and SRAMs, limit 80 ps
   VECTORS PASS: 3 files on build/g1250/final.v
   SCAN SHIFT PASS: every chain
   XCHECK FAIL (gates): iverilog failed
   netlist.v:357131: error: Unknown module type: INVx2_ASAP7_75t_SL

The clock check gives the same figures in bist. The tester vectors ran the BIST at 800 ps with 26
lines a tck period. The four-state check on the netlist fails because its script loads cell
models for LVT and RVT only, and the grade's netlist has SLVT cells. It is a fault of the check
script, not yet mended, and stays a listed miss. No ``signoff run`` on the layout, and neither the
views check nor the power sources check, had run when this record was written.
