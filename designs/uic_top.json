{
  "top": "uic_top",
  "files": [
    "rtl/uic_pkg.sv",
    "rtl/uic_sine_table.sv",
    "rtl/uic_lane_input.sv",
    "rtl/uic_notch.sv",
    "rtl/uic_predictor.sv",
    "rtl/uic_lane_output.sv",
    "rtl/uic_capture.sv",
    "rtl/uic_lane_ctrl.sv",
    "rtl/uic_sram_2p1024x32.sv",
    "rtl/uic_lane.sv",
    "rtl/uic_clock_gate.sv",
    "rtl/uic_clock_mux.sv",
    "rtl/uic_sync.sv",
    "rtl/uic_reset_sync.sv",
    "rtl/uic_clkctl.sv",
    "rtl/uic_ring_node.sv",
    "rtl/uic_regs.sv",
    "rtl/uic_tap.sv",
    "rtl/uic_mbist.sv",
    "rtl/uic_fft_square.sv",
    "rtl/uic_fft.sv",
    "rtl/uic_power.sv",
    "rtl/uic_assign.sv",
    "rtl/uic_trim.sv",
    "rtl/uic_sram_1p512x32.sv",
    "rtl/uic_sram_1p256x32.sv",
    "rtl/uic_sram_1p1024x32.sv",
    "rtl/uic_top.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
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
    "top": "uic_tb",
    "files": [
      "tb/uic_tb_pkg.sv",
      "tb/uic_tb_ring.sv",
      "tb/uic_tb_tap.sv",
      "tb/uic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passthrough",
      "+test=shift",
      "+test=capture_shift",
      "+test=rst_core",
      "+test=rst_ring",
      "+test=rst_tap",
      "+test=mbist",
      "+test=det_first",
      "+test=tone_nyquist",
      "+test=wanted_channel",
      "+test=tone_hold"
    ]
  },
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "uic_lane"
  ],
  "flow": {
    "config": "flow/uic_top/config.mk",
    "sdc": [
      "constraints/uic_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refresh_cycles",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "model/uic_model.py",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
