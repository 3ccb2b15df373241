{
  "top": "mts_replica",
  "files": [
    "rtl/mts_pkg.sv",
    "rtl/mts_clock_gate.sv",
    "rtl/mts_hash.sv",
    "rtl/mts_key_bank.sv",
    "rtl/mts_result_bank.sv",
    "rtl/mts_commit_queue.sv",
    "rtl/mts_replica_hit_bits.sv",
    "rtl/mts_replica.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/mts_sync.sv",
      "rtl/mts_reset_sync.sv",
      "rtl/mts_request_queue.sv",
      "rtl/mts_engine_search.sv",
      "rtl/mts_engine_completion.sv",
      "rtl/mts_config.sv",
      "rtl/mts_shadow.sv",
      "rtl/mts_insert_engine.sv",
      "rtl/mts_tap.sv",
      "rtl/mts_mbist.sv",
      "rtl/mts_init_control.sv",
      "rtl/mts_top.sv",
      "tb/mts_bench_pkg.sv",
      "tb/mts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_replica0",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=full",
      "+test=aging",
      "+test=parity",
      "+test=order",
      "+test=reset_core",
      "+test=reset_random",
      "+test=bist"
    ]
  },
  "flow": {
    "config": "flow/config/mts_replica.tcl",
    "sdc": [
      "constraints/mts_replica.sdc"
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
