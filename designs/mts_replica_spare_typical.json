{
  "top": "mts_replica",
  "files": [
    "build/eco/src/rtl/mts_pkg.sv",
    "build/eco/src/rtl/mts_clock_gate.sv",
    "build/eco/src/rtl/mts_hash.sv",
    "build/eco/src/rtl/mts_key_bank.sv",
    "build/eco/src/rtl/mts_result_bank.sv",
    "build/eco/src/rtl/mts_commit_queue.sv",
    "build/eco/src/rtl/mts_replica_hit_bits.sv",
    "build/eco/src/rtl/mts_replica.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "mts_tb",
    "files": [
      "build/eco/src/rtl/mts_sync.sv",
      "build/eco/src/rtl/mts_reset_sync.sv",
      "build/eco/src/rtl/mts_request_queue.sv",
      "build/eco/src/rtl/mts_engine_search.sv",
      "build/eco/src/rtl/mts_engine_completion.sv",
      "build/eco/src/rtl/mts_config.sv",
      "build/eco/src/rtl/mts_shadow.sv",
      "build/eco/src/rtl/mts_insert_engine.sv",
      "build/eco/src/rtl/mts_tap.sv",
      "build/eco/src/rtl/mts_mbist.sv",
      "build/eco/src/rtl/mts_init_control.sv",
      "build/eco/src/rtl/mts_top.sv",
      "build/lp/src/tb/mts_bench_pkg.sv",
      "build/lp/src/tb/mts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_replica0",
    "plusargs": [
      "+test=typical"
    ]
  },
  "flow": {
    "config": "flow/config/mts_replica_spare.tcl",
    "sdc": [
      "constraints/mts_replica_1100.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_lookup_latency_cycles",
    "claimed": null
  },
  "spec": "doc/specification.rst",
  "model": "model/mts_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
