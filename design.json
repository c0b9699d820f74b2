{
  "top": "enshi_lfm",
  "files": [
    "rtl/lfm_clock_gate.sv",
    "rtl/lfm_clock_mux.sv",
    "rtl/lfm_sram_sp512x64.sv",
    "rtl/lfm_sram_tp512x32.sv",
    "rtl/lfm_input.sv",
    "rtl/lfm_normalizer.sv",
    "rtl/lfm_estimator.sv",
    "rtl/lfm_frame_timing.sv",
    "rtl/lfm_line_buffer.sv",
    "rtl/lfm_window.sv",
    "rtl/lfm_gain_recurrence.sv",
    "rtl/lfm_gain_match.sv",
    "rtl/lfm_output.sv",
    "rtl/lfm_tile_stats.sv",
    "rtl/lfm_mbist.sv",
    "rtl/lfm_regs.sv",
    "rtl/enshi_lfm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "axi_clk",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "enshi_lfm_tb",
    "files": [
      "tb/enshi_lfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_full",
      "+test=workload_partial",
      "+test=workload_idle",
      "+test=frame_edges",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=idle_resets",
      "+test=registers",
      "+test=statistics",
      "+test=bist",
      "+test=malformed",
      "+test=events"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lfm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/enshi_lfm_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}