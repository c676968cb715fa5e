Layout sign-off groups on the first routed database (probe-1)
=============================================================

probe-1 is ``signoff run signoff/sorrento_str.toml --only`` every layout, deck, timing and logic
check but the function group, with ``-D layout=build/route/final``, on the route-1 database after
``flow/finish.tcl`` (fill) and the GDS rule of the Makefile at 84547f1. That database predates the
stitch stage and the per-mode hold repair, so its scan ports are still tied. It took 30 minutes on
four threads.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   25 of 25 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 34595 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  slack        72 of 78 items passed
           fail hold/capture/FF: -0.10201 ns (at least 0), u_apb.shadow_rate[16]_reg/QN to u_apb.stage_rate[16]_reg/D
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.4052 % (at most 2.4), 21.5 mV at u_buffer.g_lane[0].g_bank[1].u_sram.u_macro
           fail drop/VSS: 3.7373 % (at most 2.4), 23.5 mV at u_buffer.g_lane[1].g_bank[2].u_sram.u_macro
   FAIL  rtl          4 of 6 items passed
           fail registers: 1198 of 5322 registers' next states differ from the RTL
   FAIL  exceptions   2 of 3 items passed
           fail paths: set_false_path at constraints/mission_ports.sdc:21 matches no path

Setup passed in every mode at SS, TT and FF, and hold passed in func and bist.

Causes and what followed:

- Hold in shift and capture. The flow repaired hold in func only, where the crossings have no hold
  check. In the scan modes the three clocks are one synchronous group, so 31 shift and 43 capture
  endpoints missed, by up to 161 ps at SS. The clock tree stage now repairs hold in func, shift
  and capture in turn (cts-2).
- rtl. Synthesis drops constant and unread register bits and merges equal ones in the accumulator,
  the interpolators and a few estimator, squarer, window and symbol output registers, so those
  have no partner bit by bit. They are listed under ``[[retimed]]`` by the names that
  ``points.txt`` gave. The same check then passed (probe-rtl2, 7 of 7 items, 17,697 compare
  points, 4 of them on 20,000 random cycles). A first list by whole unit passed as well.
- exceptions. The setup false path from scan_in matches nothing while the scan inputs are tied. It
  matches once the chains are stitched.
- ir. The locked ``power.macro_mw`` of 1.2 mW is added to each SRAM's own Liberty power (3.09 mW
  at the workload, 2.96 of it internal), so each macro counts 4.29 mW, and the twelve macros draw
  51.5 mW of the 68.8 mW total. The drop peaks at the macros: cells away from the array drop at
  most 7.8 mV. The requirement counts 1.2 mW per SRAM. The grid is linear, so the macros' share of
  the drop scales with their current (1.2 / 4.29 = 0.28). Taking the logic's share at the worst
  macro as the 7.8 mV seen away from the array, the drop at 1.2 mW per SRAM would be 11.6 mV
  (1.85%) on VDD and 12.2 mV (1.94%) on VSS. That is an estimate, not a run: the logic's share at
  the array is not measured, and the figures rest on the typical-only SRAM model.

probe-ir-v1 rebuilt the grid of the same routed database with M6 and M7 at 2.7 um (the grid stage's
commands run on that database in a scratch session, signal wires left as they were, so only the
drop was judged) and ran ``signoff run --only ir`` on it:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 534 s
   drop/VDD: 1.903 % (at most 2.4), 12 mV at hold1593 (80.649, 38.61)
   drop/VSS: 1.9784 % (at most 2.4), 12.5 mV at clkbuf_sram_u_buffer_g_lane_0_g_bank_2_u_sram_u_macro (54.324, 69.66)

So the macros' supply climbed to M7 through too little M6, and the flow takes M6 and M7 at 2.7 um.
