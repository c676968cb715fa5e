Own checks and their failing inputs
===================================

Each check of the project's own was run once on a bad input and failed, as below. Bad inputs were
copies in the build folder, never committed. Results on the signed-off layout are in signoff-2.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - output
   * - checks/floorplan.py (SLVT share)
     - route-1's final DEF with every cell renamed to its SLVT twin
     - ``FAIL  SLVT share: 48786 of 48786 cells, 100.0%, limit 35%, flavors SL``
   * - checks/floorplan.py (pin sides, earlier)
     - a placed DEF with one pin moved (record in placement)
     - FAIL on pin sides
   * - checks/floorplan.py (fixed outline and core)
     - the settings with DIE_WIDTH set one site wider (168.534 um), against signoff-1's final DEF
     - ``FAIL  outline: 168.480 x 84.240 um, 2.0000:1, fixed 168.534 x 84.24 um at 2:1`` and
       ``FAIL  core: ...``
   * - checks/eco_wires.py (wires kept by the ECO)
     - a copy of the routed DEF with one M3 point of net _00000_ moved by 36 database units
       (record in eco-1)
     - ``WIRE _00000_``, ``ECO WIRES FAIL``
   * - checks/scan.py (chains)
     - a stitched DEF with one lockup latch bypassed, and one with an SI pin moved back to scan_en
       (record in scan-stitch)
     - ``FAIL: chain 3: clk_smp to tck at u_tap.data_shift\[14\]_reg without a lockup latch``
   * - checks/scan.py (stitch wire)
     - route-1's routed DEF with a limit of 0.01%, the same DEF with its routing removed, and with one
       net's routing removed
     - ``FAIL: stitch wire is 0.02% of the routed signal wire, above the 0.01% limit``;
       ``FAIL: stitch wire: the DEF has no routing on its nets``;
       ``FAIL: stitch wire: 1 multi-pin signal nets without routing, first _00004_``
   * - tests/scan (shift)
     - the stitched netlist with chain 3's 101st SI moved to chain 5, and a chain report one flop
       short on chain 12
     - ``chain 3: 188 of 360 bits wrong``, ``chain 12: ... report length 350, simulated length 351``,
       ``SCAN SHIFT FAIL``; an unknown cell and a missing netlist fail too
   * - tests/tester (vector replay)
     - each file with its first compared output inverted, the BIST files with the fault swapped, a
       chain order with chain 12 one flop short, a bad character in a file, a missing netlist,
       vector file or chain order file (record in tester-vectors)
     - ``cycle 0: tdo is 0, expected H``, ``182 wrong``, ``VECTORS FAIL``, exit 1
   * - tests/xcheck (RTL)
     - str_mbist's running flag without its reset
     - FAIL: the STATUS read gives 0000000X
   * - tests/xcheck (netlist)
     - trst_n cut from the TAP reset gate, on the stitched and the routed netlist
     - FAIL: m_axis_tvalid, m_axis_tkeep and tdo unknown at all 4,000 edges
   * - checks/clocks.py
     - a limit of 200 ps, a skew limit of 50 ps, a report with one SUMMARY removed, a missing
       report, a malformed SINK line and a report cut short
     - ``FAIL func ss clk_smp insertion 239.1..298.1 ps, limit 200 ps`` and the like, exit 1
   * - checks/clocks.py in ``make cts`` (placement parasitics)
     - signoff-2's own tree, with one SRAM on the clock-gate branch (record in clock-tree-2)
     - ``FAIL func ss clk_smp skew 117.5 ps over 5364 flops and SRAMs, limit 80 ps``, ``FAIL: 2
       misses``, and the route does not start
   * - checks/floorplan.py (check-final)
     - flow/config.mk with a setting continued over two lines, as signoff-3's first pass had it
       (record in signoff-3)
     - ``flow/config.mk:105: cannot read '...'``, exit 1
   * - check-power-sources
     - a copy of signoff/power_sources.toml with one point moved by 0.5 um
     - ``Files - and ... differ``, exit 1
   * - checks/views.py (check-views)
     - a copy of the views with one pin on another layer, one setup value 50 ps off, the BIST
       select's case analysis removed, a sourced file in the shift SDC and no TT model, and a copy
       of the limits with another s_axis budget (record in views-readback)
     - six ``FAIL`` lines and ``VIEWS READBACK FAIL``, exit 2; ``FAIL ss: no input of
       ['s_axis_*'] was judged against its budget``, exit 1
   * - flow/revb_cones.py (revision B's cone plan)
     - release 1.1's synthesized netlist against itself; revision B's netlist with one NAND2 in
       the accumulator mapped to AND2; a z3 that answers ``unknown``; a z3 that answers nothing
     - ``CONES FAIL: no endpoint changed: the netlists are alike``, exit 1; the two accumulator
       registers behind that gate listed as changed beside the four of the patch (6 in all);
       ``CONES FAIL: z3 answered 'unknown' '' for 68 proofs``, exit 1;
       ``CONES FAIL: z3 answered '' '' for 68 proofs``, exit 1
   * - checks/eco_wires.py (``--removed``, ``--reworked``)
     - revision B's first routed ECO DEF (revb-eco attempt 2) against its start: with net102 added
       to the removed list, and with _39708_ left off it
     - ``nets compared 48422, differing or missing 1`` (net102 kept though listed as removed) and
       ``ECO WIRES FAIL``; ``REMOVED _39708_`` and ``ECO WIRES FAIL``. Without ``--reworked``
       the router's 65 unasked reworks fail as ``WIRE`` lines
   * - tests/tester (IDCODE in the BIST vectors)
     - revision B's IDCODE (0x25352001) expected from release 1.1's routed netlist of this
       machine's rebuild
     - ``cycle 1019: tdo is 1, expected L``, ``cycle 1043: tdo is 0, expected H`` (IDCODE bits 28
       and 29) in both BIST files, ``VECTORS FAIL: bist_pass.vec, bist_fail.vec did not pass``
   * - sign-off's gatesim with revision B's bench (the command of ``make revb-bench-on-release``, run with 6 jobs)
     - release 1.1's synthesized and final netlists of this machine's rebuild
     - ``FAIL  gatesim      16 of 24 items passed``: apb and reset_apb ``register 000 reads
       53545231, expected 53545232``, tap ``shifted 5015352001, expected IDCODE 25352001 then
       tdi``, reset_tap ``IDCODE 15352001 from the first TCK edge after trst_n``, on both netlists
   * - checks/chain_order.py (check-chain-order)
     - release 1.1's chain table of this machine's rebuild against copies of itself: one link's
       position changed, one link left out, only the header lines, a line of text appended, and
       every flop's master swapped to another threshold
     - ``CHAIN ORDER FAIL: 1 differences``, exit 1; ``chain headers count 5499 links, 5498
       read``, exit 1; ``no chain read``, exit 1; ``unparsed line: garbage``, exit 1; the threshold
       copy passes, since the check leaves cell masters out

The four-state check on the RTL is weaker than on the netlist: with a reset that is X, the RTL's
if/else takes the else branch, so the broken RTL kept its control outputs known and failed only on
the APB read. The clock check measures bist with the BIST select free, because OpenSTA drops the
rising edge through a clock gate whose enable case analysis holds high, and the tree is the same
as in func.
