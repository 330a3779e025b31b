{
  "top": "fdic",
  "files": [
    "rtl/fdic_sram_2p_256x32.v",
    "rtl/fdic_sram_1p_512x64.v",
    "rtl/fdic_sram_1p_256x32.v",
    "rtl/fdic_clock_gate.v",
    "rtl/fdic_sync2.v",
    "rtl/fdic_reset_sync.v",
    "rtl/fdic_fft.v",
    "rtl/fdic_fft_agu.v",
    "rtl/fdic_fft_butterfly.v",
    "rtl/fdic_fft_twiddle.v",
    "rtl/fdic_framer.v",
    "rtl/fdic_mac.v",
    "rtl/fdic_mac_lane.v",
    "rtl/fdic_store.v",
    "rtl/fdic_part_ctrl.v",
    "rtl/fdic_part.v",
    "rtl/fdic_input.v",
    "rtl/fdic_scheduler.v",
    "rtl/fdic_spec_buffer.v",
    "rtl/fdic_coef_ctrl.v",
    "rtl/fdic_down_bus.v",
    "rtl/fdic_sum.v",
    "rtl/fdic_ifft.v",
    "rtl/fdic_output.v",
    "rtl/fdic_apb_bridge.v",
    "rtl/fdic_counter.v",
    "rtl/fdic_regs.v",
    "rtl/fdic_reset_ctrl.v",
    "rtl/fdic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "fdic_tb",
    "files": [
      "tb/fdic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=users",
      "+test=antenna",
      "+test=backpressure",
      "+test=coef",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=regs",
      "+test=antenna_off",
      "+test=restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdic_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "fdic_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fdic/setup.tcl",
    "sdc": [
      "constraints/fdic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
