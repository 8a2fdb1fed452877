{
    "top": "lpc_top",
    "files": [
        "build/eco2/src/rtl/lpc_pkg.sv",
        "build/eco2/src/rtl/lpc_sram.sv",
        "build/eco2/src/rtl/lpc_clock_gate.sv",
        "build/eco2/src/rtl/lpc_sync.sv",
        "build/eco2/src/rtl/lpc_reset_sync.sv",
        "build/eco2/src/rtl/lpc_ohx.sv",
        "build/eco2/src/rtl/lpc_lane_events.sv",
        "build/eco2/src/rtl/lpc_lane_eval.sv",
        "build/eco2/src/rtl/lpc_lane.sv",
        "build/eco2/src/rtl/lpc_sweep.sv",
        "build/eco2/src/rtl/lpc_timer.sv",
        "build/eco2/src/rtl/lpc_map.sv",
        "build/eco2/src/rtl/lpc_apsi.sv",
        "build/eco2/src/rtl/lpc_ring_node.sv",
        "build/eco2/src/rtl/lpc_status_merge.sv",
        "build/eco2/src/rtl/lpc_regs.sv",
        "build/eco2/src/rtl/lpc_top.sv"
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
            "build/eco2/src/model/lpc_model_pkg.sv",
            "build/eco2/src/tb/lpc_tb.sv"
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
    "model": "build/eco2/src/model/lpc_model_pkg.sv",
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
