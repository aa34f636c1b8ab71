{
  "top": "attn_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_kv.sv",
    "rtl/sram_q.sv",
    "rtl/leading_zeros.sv",
    "rtl/int_to_fp32.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_mul_log2e.sv",
    "rtl/exp2_table.sv",
    "rtl/qk_lane.sv",
    "rtl/pv_lane.sv",
    "rtl/score_reduce.sv",
    "rtl/softmax_unit.sv",
    "rtl/partial_out.sv",
    "rtl/kv_buffer.sv",
    "rtl/q_buffer.sv",
    "rtl/tile_sched.sv",
    "rtl/axil_regs.sv",
    "rtl/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "attn_tile_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/stream_monitor.sv",
      "tb/part_checker.sv",
      "tb/fetch_engine.sv",
      "tb/attn_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=formats",
      "+test=random +seed=1 +stall=10",
      "+test=stalls +stall=30 +seed=2",
      "+test=axil",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_both",
      "+test=gated_hold",
      "+test=shift_change",
      "+test=all_skipped",
      "+test=fill_gaps +latency=600 +pause=3 +pause_last=700 +q_gap=8",
      "+test=workload +latency=256"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
