{
  "top": "grado_dpd",
  "files": [
    "rtl/dpd_ahb_slave.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_capture_buffer.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_control.sv",
    "rtl/dpd_forward.sv",
    "rtl/dpd_forward_booth_encode.sv",
    "rtl/dpd_forward_csa.sv",
    "rtl/dpd_forward_partial.sv",
    "rtl/dpd_forward_power.sv",
    "rtl/dpd_forward_tree.sv",
    "rtl/dpd_recip.sv",
    "rtl/dpd_recip_seed.sv",
    "rtl/dpd_recip_tree.sv",
    "rtl/dpd_regressor.sv",
    "rtl/dpd_regressor_booth.sv",
    "rtl/dpd_regressor_multiplier.sv",
    "rtl/dpd_regressor_tree.sv",
    "rtl/dpd_reset.sv",
    "rtl/dpd_rls.sv",
    "rtl/dpd_rls_coef.sv",
    "rtl/dpd_rls_control.sv",
    "rtl/dpd_rls_lane.sv",
    "rtl/dpd_rls_tree.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/dpd_sram_128x64.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sram_64x28.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_table_builder.sv",
    "rtl/dpd_table_builder_scale.sv",
    "rtl/grado_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "grado_dpd_tb",
    "files": [
      "rtl/sim/fakeram7_64x28.sv",
      "rtl/sim/fakeram7_128x64.sv",
      "rtl/sim/fakeram_256x64.sv",
      "tb/grado_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=ahb",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=capture,pairing",
      "+test=triggers",
      "+test=swap",
      "+test=rls_errors",
      "+test=abort",
      "+test=bypass",
      "+test=forward"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
