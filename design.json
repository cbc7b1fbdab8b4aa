{
  "top": "stayla_dsl",
  "files": [
    "rtl/dsl_tables_pkg.sv",
    "rtl/dsl_sync.sv",
    "rtl/dsl_reset_sync.sv",
    "rtl/dsl_clock_gate.sv",
    "rtl/dsl_sram_256x32.sv",
    "rtl/dsl_sram_64x256.sv",
    "rtl/dsl_reg_port.sv",
    "rtl/dsl_revision_bit.sv",
    "rtl/dsl_revision.sv",
    "rtl/dsl_csr.sv",
    "rtl/dsl_ray_table.sv",
    "rtl/dsl_ingress.sv",
    "rtl/dsl_inv_sigma.sv",
    "rtl/dsl_bin_sched.sv",
    "rtl/dsl_weight.sv",
    "rtl/dsl_splat_lane.sv",
    "rtl/dsl_lanes.sv",
    "rtl/dsl_xbar.sv",
    "rtl/dsl_bank.sv",
    "rtl/dsl_divider.sv",
    "rtl/dsl_bev_fifo.sv",
    "rtl/dsl_readout.sv",
    "rtl/stayla_dsl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stayla_dsl_tb",
    "files": [
      "tb/stayla_dsl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=backpressure",
      "+test=extremes",
      "+test=tlast",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reg_late",
      "+test=saturation",
      "+test=reset_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/stayla_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
