{
  "top": "ttp",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/identification.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/pixel_input.sv",
    "rtl/line_sequencer.sv",
    "rtl/spectrum_buffer.sv",
    "rtl/basis_memory.sv",
    "rtl/projection.sv",
    "rtl/reconstruction.sv",
    "rtl/basis_update.sv",
    "rtl/edge_filter.sv",
    "rtl/peak_fit.sv",
    "rtl/result_fifo.sv",
    "rtl/register_file.sv",
    "rtl/ttp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "ctrl_clk",
      "period_ns": 15.384,
      "target_ns": 15.384
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ttp_tb",
    "files": [
      "tb/ttp_tb_pkg.sv",
      "tb/ttp_scoreboard.sv",
      "tb/ttp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=vectors +case=sustained",
      "+test=vectors +case=spaced",
      "+test=vectors +case=rounding",
      "+test=framing",
      "+test=backpressure",
      "+test=registers",
      "+test=flush",
      "+test=settings",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ttp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
