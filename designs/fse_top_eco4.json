{
  "top": "fse_top",
  "files": [
    "build/eco4/src/rtl/fse_sync.sv",
    "build/eco4/src/rtl/fse_reset_sync.sv",
    "build/eco4/src/rtl/fse_clock_gate.sv",
    "build/eco4/src/rtl/fse_sram_512x64.sv",
    "build/eco4/src/rtl/fse_sram_256x64.sv",
    "build/eco4/src/rtl/fse_sram_256x32.sv",
    "build/eco4/src/rtl/fse_state_unit.sv",
    "build/eco4/src/rtl/fse_viterbi.sv",
    "build/eco4/src/rtl/fse_traceback.sv",
    "build/eco4/src/rtl/fse_sample_eval.sv",
    "build/eco4/src/rtl/fse_cost_image.sv",
    "build/eco4/src/rtl/fse_col_seq.sv",
    "build/eco4/src/rtl/fse_lane.sv",
    "build/eco4/src/rtl/fse_cam_slice.sv",
    "build/eco4/src/rtl/fse_road_profile.sv",
    "build/eco4/src/rtl/fse_result_buf.sv",
    "build/eco4/src/rtl/fse_ahb_bridge.sv",
    "build/eco4/src/rtl/fse_ahb_regs.sv",
    "build/eco4/src/rtl/fse_mbist.sv",
    "build/eco4/src/rtl/fse_jtag_tap.sv",
    "build/eco4/src/rtl/fse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fse_tb",
    "files": [
      "build/eco4/src/tb/fse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=bist",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_tap",
      "+test=backpressure",
      "+test=profile",
      "+test=enable",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "fse_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fse_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
