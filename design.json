{
  "top": "wfp_chip",
  "files": [
    "rtl/wfp_sync.sv",
    "rtl/wfp_reset_sync.sv",
    "rtl/wfp_clock_gate.sv",
    "rtl/wfp_clock_mux.sv",
    "rtl/wfp_sram_bist.sv",
    "rtl/wfp_sram_2p_512x16.sv",
    "rtl/wfp_sram_1p_256x64.sv",
    "rtl/wfp_sram_2p_256x32.sv",
    "rtl/wfp_exp_table.sv",
    "rtl/wfp_squarer.sv",
    "rtl/wfp_clocking.sv",
    "rtl/wfp_pad_ring.sv",
    "rtl/wfp_spi.sv",
    "rtl/wfp_regs.sv",
    "rtl/wfp_mbist.sv",
    "rtl/wfp_gate_timer.sv",
    "rtl/wfp_capture.sv",
    "rtl/wfp_filter_branch.sv",
    "rtl/wfp_matched_filter.sv",
    "rtl/wfp_peak_finder.sv",
    "rtl/wfp_fit_lane.sv",
    "rtl/wfp_fit_solver.sv",
    "rtl/wfp_fit_control.sv",
    "rtl/wfp_gate_tracker.sv",
    "rtl/wfp_framer.sv",
    "rtl/wfp_out_port.sv",
    "rtl/wfp_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "dig_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wfp_chip_tb",
    "files": [
      "tb/wfp_spi_host.sv",
      "tb/wfp_digitizer.sv",
      "tb/wfp_out_receiver.sv",
      "tb/wfp_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=spi,late_core_clock",
      "+test=tracker,search_wrap",
      "+test=limits,gate_delay_max",
      "+test=background",
      "+test=reset_core",
      "+test=reset_dig,fire_at_release",
      "+test=reset_chip,late_dig_clock",
      "+test=overrun",
      "+test=review",
      "+test=fit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wfp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wfp_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
