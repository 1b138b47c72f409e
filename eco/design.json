{
  "top": "colonsay_had",
  "files": [
    "build/eco/src/rtl/had_pkg.sv",
    "build/eco/src/rtl/had_control_pkg.sv",
    "build/eco/src/rtl/had_reset_sync.sv",
    "build/eco/src/rtl/had_sync.sv",
    "build/eco/src/rtl/had_clock_gate.sv",
    "build/eco/src/rtl/had_sram.sv",
    "build/eco/src/rtl/had_prefix_adder.sv",
    "build/eco/src/rtl/had_config.sv",
    "build/eco/src/rtl/had_intake.sv",
    "build/eco/src/rtl/had_frame_control.sv",
    "build/eco/src/rtl/had_slot_decoder.sv",
    "build/eco/src/rtl/had_lane.sv",
    "build/eco/src/rtl/had_reduction_tree.sv",
    "build/eco/src/rtl/had_rsqrt.sv",
    "build/eco/src/rtl/had_update_engine.sv",
    "build/eco/src/rtl/had_score.sv",
    "build/eco/src/rtl/had_output.sv",
    "build/eco/src/rtl/colonsay_had.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "colonsay_had_tb",
    "files": [
      "build/eco/src/model/had_model_pkg.sv",
      "build/eco/src/tb/had_bench_pkg.sv",
      "build/eco/src/tb/colonsay_had_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=anomaly",
      "+test=resets",
      "+test=backpressure",
      "+test=gaps",
      "+test=config",
      "+test=lengths",
      "+test=framing",
      "+test=scenes",
      "+test=flat"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/had_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "constraints/colonsay_had_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": 160
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
