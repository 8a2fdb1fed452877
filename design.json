{
  "top": "lpc_top",
  "files": [
    "rtl/lpc_pkg.sv",
    "rtl/lpc_sram.sv",
    "rtl/lpc_clock_gate.sv",
    "rtl/lpc_sync.sv",
    "rtl/lpc_reset_sync.sv",
    "rtl/lpc_ohx.sv",
    "rtl/lpc_lane_events.sv",
    "rtl/lpc_lane_eval.sv",
    "rtl/lpc_lane.sv",
    "rtl/lpc_sweep.sv",
    "rtl/lpc_timer.sv",
    "rtl/lpc_map.sv",
    "rtl/lpc_apsi.sv",
    "rtl/lpc_ring_node.sv",
    "rtl/lpc_status_merge.sv",
    "rtl/lpc_regs.sv",
    "rtl/lpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    }
  ],
  "bench": {
    "top": "lpc_tb",
    "files": [
      "model/lpc_model_pkg.sv",
      "tb/lpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=scenarios",
      "+test=timers",
      "+test=events",
      "+test=map",
      "+test=backpressure",
      "+test=malformed",
      "+test=ring",
      "+test=resets",
      "+test=protection"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lpc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lpc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
