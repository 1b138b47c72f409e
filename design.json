{
  "top": "colonsay_had",
  "files": [
    "rtl/had_pkg.sv",
    "rtl/had_control_pkg.sv",
    "rtl/had_reset_sync.sv",
    "rtl/had_sync.sv",
    "rtl/had_clock_gate.sv",
    "rtl/had_sram.sv",
    "rtl/had_prefix_adder.sv",
    "rtl/had_config.sv",
    "rtl/had_intake.sv",
    "rtl/had_frame_control.sv",
    "rtl/had_slot_decoder.sv",
    "rtl/had_lane.sv",
    "rtl/had_reduction_tree.sv",
    "rtl/had_rsqrt.sv",
    "rtl/had_update_engine.sv",
    "rtl/had_score.sv",
    "rtl/had_output.sv",
    "rtl/colonsay_had.sv"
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
      "model/had_model_pkg.sv",
      "tb/had_bench_pkg.sv",
      "tb/colonsay_had_tb.sv"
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
  "model": "model/had_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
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
