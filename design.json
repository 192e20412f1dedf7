{
  "top": "sic",
  "files": [
    "rtl/sic_axi_slave.sv",
    "rtl/sic_clock_gate.sv",
    "rtl/sic_sync.sv",
    "rtl/sic_cdc_fifo.sv",
    "rtl/sic_sram_64x64.sv",
    "rtl/sic_coef_bank.sv",
    "rtl/sic_frame_seq.sv",
    "rtl/sic_sram_512x32.sv",
    "rtl/sic_history.sv",
    "rtl/sic_mac_lane.sv",
    "rtl/sic_mac_array.sv",
    "rtl/sic_rx_image.sv",
    "rtl/sic_subtract.sv",
    "rtl/sic_tap_window.sv",
    "rtl/sic_tx_image.sv",
    "rtl/sic_datapath.sv",
    "rtl/sic_link.sv",
    "rtl/sic_pairing.sv",
    "rtl/sic_regs.sv",
    "rtl/sic_reset_sync.sv",
    "rtl/sic_sram_256x48.sv",
    "rtl/sic_stats_mult_half.sv",
    "rtl/sic_stats_cross_lane.sv",
    "rtl/sic_stats_lines.sv",
    "rtl/sic_stats_mult.sv",
    "rtl/sic_stats_mixer.sv",
    "rtl/sic_stats_ref_lane.sv",
    "rtl/sic_stats_seq.sv",
    "rtl/sic_stats.sv",
    "rtl/sic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_axi",
      "period_ns": 17.39,
      "target_ns": 17.39
    },
    {
      "port": "clk_conv",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_conv_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sic_tb",
    "files": [
      "model/sic_model_pkg.sv",
      "tb/sic_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=line_lag0",
      "+test=line_lag7",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_conv",
      "+test=pairing",
      "+test=conjugate",
      "+test=swap",
      "+test=readback",
      "+test=subband",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sic_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}