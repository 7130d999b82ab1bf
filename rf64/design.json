{
  "top": "jibe_sq",
  "files": [
    "build/jibe_sq_compact_rf64/src/rtl/sq_sync.v",
    "build/jibe_sq_compact_rf64/src/rtl/sq_reset_sync.v",
    "build/jibe_sq_compact_rf64/src/rtl/sq_clock_gate.v",
    "build/jibe_sq_compact_rf64/src/rtl/sq_find_first.v",
    "build/jibe_sq_compact_rf64/src/rtl/sq_line_hash.v",
    "build/jibe_sq_compact_rf64/src/rtl/sq_addr_bank.v",
    "build/jibe_sq_compact_rf64/src/rtl/sq_data_bank.v",
    "build/jibe_sq_compact_rf64/src/rtl/sq_intake.v",
    "build/jibe_sq_compact_rf64/src/rtl/sq_status.v",
    "build/jibe_sq_compact_rf64/src/rtl/sq_release.v",
    "build/jibe_sq_compact_rf64/src/rtl/sq_outq.v",
    "build/jibe_sq_compact_rf64/src/rtl/sq_filter.v",
    "build/jibe_sq_compact_rf64/src/rtl/sq_regs.v",
    "build/jibe_sq_compact_rf64/src/rtl/jibe_sq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jibe_sq_tb",
    "files": [
      "build/jibe_sq_compact_rf64/src/model/sq_ref_model.sv",
      "build/jibe_sq_compact_rf64/src/tb/jibe_sq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,bundle_order,freed_late,search_retire,port_hold,senior_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fence",
      "+test=backpressure",
      "+test=full,word_stream",
      "+test=flush",
      "+test=loads",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=regs,split_word,split_seen"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/jibe_sq_compact_rf64/src/model/sq_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/jibe_sq_func.sdc"
    ]
  },
  "goal": {
    "figure": "store_rate_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
