{
  "top": "hst_top",
  "files": [
    "rtl/hst_pkg.sv",
    "rtl/hst_clock_gate.sv",
    "rtl/hst_sram.sv",
    "rtl/hst_bank.sv",
    "rtl/hst_readout.sv",
    "rtl/hst_filter.sv",
    "rtl/hst_slice.sv",
    "rtl/hst_sync.sv",
    "rtl/hst_reset_sync.sv",
    "rtl/hst_config_byte.sv",
    "rtl/hst_tdc_capture.sv",
    "rtl/hst_lane.sv",
    "rtl/hst_sequencer.sv",
    "rtl/hst_apb_slave.sv",
    "rtl/hst_regfile.sv",
    "rtl/hst_frame_copy.sv",
    "rtl/hst_peak_lane.sv",
    "rtl/hst_divider.sv",
    "rtl/hst_fit.sv",
    "rtl/hst_result_buffer.sv",
    "rtl/hst_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hst_top_tb",
    "files": [
      "tb/hst_tb_model.sv",
      "tb/hst_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=r1_sweep",
      "+test=forward",
      "+test=guard",
      "+test=config",
      "+test=stall",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers +then=back_to_back",
      "+test=capture_reset",
      "+test=blank"
    ]
  },
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "hst_slice"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hst_top_func.sdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hst_model.py",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
