{
  "top": "sorrento_str",
  "files": [
    "rtl/str_sync.sv",
    "rtl/str_clock_gate.sv",
    "rtl/str_sample_in.sv",
    "rtl/str_prefilter.sv",
    "rtl/str_squarer.sv",
    "rtl/str_correlator.sv",
    "rtl/str_phase_estimator.sv",
    "rtl/str_sram_64x21.sv",
    "rtl/str_sample_buffer.sv",
    "rtl/str_sample_window.sv",
    "rtl/str_timing_accumulator.sv",
    "rtl/str_coeff_table.sv",
    "rtl/str_interpolator.sv",
    "rtl/str_symbol_out.sv",
    "rtl/str_mbist.sv",
    "rtl/str_apb_regs.sv",
    "rtl/str_jtag_tap.sv",
    "rtl/sorrento_str.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sorrento_str_tb",
    "files": [
      "tb/sorrento_str_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate_low",
      "+test=rate_high",
      "+test=ppm_minus",
      "+test=gaps",
      "+test=rate_offset",
      "+test=reset_smp",
      "+test=reset_apb",
      "+test=bist",
      "+test=apb",
      "+test=tap",
      "+test=reset_tap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}