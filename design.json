{
  "top": "conversano_chip",
  "files": [
    "rtl/conversano_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/stagger_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/cmul3.sv",
    "rtl/recip.sv",
    "rtl/cordic.sv",
    "rtl/burst_detect.sv",
    "rtl/adc_if.sv",
    "rtl/ddc.sv",
    "rtl/eq_lane.sv",
    "rtl/cross_section.sv",
    "rtl/decision.sv",
    "rtl/fb_store.sv",
    "rtl/bearing.sv",
    "rtl/result_fifo.sv",
    "rtl/spi_slave.sv",
    "rtl/regs.sv",
    "rtl/mbist.sv",
    "rtl/test_ctrl.sv",
    "rtl/dp_ctrl.sv",
    "rtl/conversano_core.sv",
    "rtl/conversano_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "tclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chip_tb",
    "files": [
      "tb/adc_source.sv",
      "tb/spi_host.sv",
      "tb/result_board.sv",
      "tb/conversano_tb.sv",
      "tests/bench/bearing_error.sv",
      "tests/bench/chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=dp_restart",
      "+test=spi",
      "+test=bist",
      "+test=echo_bearing",
      "+test=echo_far",
      "+test=doppler",
      "+test=weak",
      "+test=repeated",
      "+test=test_mode",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/conversano_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
