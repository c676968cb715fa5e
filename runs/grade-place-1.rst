1,250 MHz grade at placement (grade-place-1)
============================================

grade-place-1 is ``make g1250-place g1250-unit-paths g1250-timing`` on the working tree that
became commit 80ff32d, from an empty grade folder, at the grade's 7 threads. It synthesizes
revision B's patched copy with the grade's settings, places it with scan flops, clock gates,
lockup latches, 5% OCV and the 27 ps and 8 ps uncertainties, and reports the 20 worst setup
endpoints of each unit at SS with ideal clocks and placement parasitics
(``build/g1250/reports/unit_paths_func.txt``).

Synthesis
---------

The grade's netlist is byte for byte revision B's: 45,680 cells and 5,826.9 um2. The ABC script
of the synthesis stage has no ``{D}`` placeholder, so ABC_DELAY_PS reaches no command, and
``map``, ``buffer``, ``upsize`` and ``dnsize`` already run for the least delay. The release's
aim of 820 ps and the grade's 720 ps give the same mapping. SLVT is kept out of synthesis
(SYNTH_DONT_USE), so the repairs add it only on paths that are short of setup.

Placement
---------

.. code-block:: text

   PASS  utilization: 54.2% of 13076 um2 (cells, taps and macros 7082 um2), allowed 51 to 57
   PASS  SLVT share: 0 of 45994 cells, 0.0%, limit 35%, flavors L R
   stitch share                                               3.25 % (limit inf %)

The utilization on the fixed outline is that of release 1.1, with 2.8 points below the growth
allowance of the routed layout for the tree and hold repair. The stitch share is the placed
estimate; the limit applies to the routed wire.

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup WNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
   * - func
     - +12.4 ps
     - +8.5 ps
     - +255.7 ps
     - -12.7 ps (343 endpoints)
   * - bist
     - +12.4 ps
     - +8.5 ps
     - +304.0 ps
     - see func
   * - shift
     - +1,804.3 ps
     - +8.5 ps
     - +1,889.7 ps
     - see func
   * - capture
     - +1,802.3 ps
     - +8.5 ps
     - +1,889.6 ps
     - see func

Release 1.1 placed at +62.5 ps on 909 ps (placement record). The grade loses 50 ps of the
109 ps, because the timing-driven placement works harder at 800 ps.

Worst paths by unit
-------------------

.. code-block:: text

   u_squarer             12.4 ps  u_prefilter.g_part[1].g_lane[1].result[7]_reg/QN -> u_squarer.g_lane[1].high_sum[8]_reg/D
   u_accumulator         86.6 ps  u_mbist.running_reg/QN -> u_accumulator.position[0]_reg/D
   u_estimator           89.2 ps  u_mbist.running_reg/QN -> u_estimator.angle_step[3]_reg/D
   u_buffer             121.2 ps  u_mbist.running_reg/QN -> u_buffer.read_addr[4]_reg/D
   u_interp_b           128.2 ps  u_interp_b.sample[0][13]_reg/QN -> u_interp_b.products[0][177]_reg/D
   u_interp_a           129.6 ps  u_interp_a.sample[0][91]_reg/QN -> u_interp_a.products[1][94]_reg/D
   u_window             133.1 ps  u_mbist.running_reg/QN -> u_window.tap_valid_b_reg/D
   u_sample_in          148.2 ps  s_axis_tvalid -> u_sample_in.word_forced[23]_reg/D
   u_symbol_out         158.3 ps  u_mbist.running_reg/QN -> u_symbol_out.m_axis_tdata[1]_reg/D
   u_prefilter          208.5 ps  u_mbist.running_reg/QN -> u_prefilter.previous[5]_reg/D
   u_apb                214.0 ps  u_mbist.running_reg/QN -> u_apb.u_config_gate.u_icg/ENA
   u_mbist              239.0 ps  u_mbist.compare_expect[2]_reg/QN -> u_mbist.fail[0]_reg/D
   ports                279.1 ps  u_symbol_out.m_axis_tkeep[4]_reg/QN -> m_axis_tkeep[4]

- All 20 of the squarer's worst endpoints are its cross, high and low sums, between +12.4 and
  +35.8 ps, 19 to 25 cells from the prefilter's results. The worst path starts with an RVT
  ``INVx1`` that drives five loads at 116 ps of slew (69 ps), and has three XOR2 and two MAJ
  stages. It is the only unit within 5% of the period, and sizing and SLVT on it are the
  repair's work.
- The BIST select (``u_mbist.running_reg``) starts the worst path of nine units, through a
  25-load inverter and placement buffers, but its worst is +86.6 ps (accumulator) and it is
  absent in the bist mode, where the select is held. Its replication is not justified by these
  paths, so none was made.
- The interpolators' partial products are at +128 ps, the estimator at +89 ps, and the SRAM
  write data are not among any unit's 20 worst.

Decision
--------

Placed timing at SS is +12.4 ps, inside the bound of -40 ps, so the grade went on to the tree
with no RTL change and no setting beyond its settings file. The hold misses at FF (343
endpoints, -12.7 ps) are the tree stage's to repair.
