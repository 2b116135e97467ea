{
  "top": "uic_lane",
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
    "rtl/uic_lane.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "uic_tb",
    "files": [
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
      "rtl/uic_top.sv",
      "tb/uic_tb_pkg.sv",
      "tb/uic_tb_ring.sv",
      "tb/uic_tb_tap.sv",
      "tb/uic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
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
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/uic_lane/config.mk",
    "sdc": [
      "constraints/uic_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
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
