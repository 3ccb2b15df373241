{
  "top": "mts_top",
  "files": [
    "build/repair/src/rtl/mts_pkg.sv",
    "build/repair/src/rtl/mts_clock_gate.sv",
    "build/repair/src/rtl/mts_hash.sv",
    "build/repair/src/rtl/mts_key_bank.sv",
    "build/repair/src/rtl/mts_result_bank.sv",
    "build/repair/src/rtl/mts_commit_queue.sv",
    "build/repair/src/rtl/mts_replica_hit_bits.sv",
    "build/repair/src/rtl/mts_replica.sv",
    "build/repair/src/rtl/mts_sync.sv",
    "build/repair/src/rtl/mts_reset_sync.sv",
    "build/repair/src/rtl/mts_request_queue.sv",
    "build/repair/src/rtl/mts_engine_search.sv",
    "build/repair/src/rtl/mts_engine_completion.sv",
    "build/repair/src/rtl/mts_config.sv",
    "build/repair/src/rtl/mts_shadow.sv",
    "build/repair/src/rtl/mts_insert_engine.sv",
    "build/repair/src/rtl/mts_tap.sv",
    "build/repair/src/rtl/mts_mbist.sv",
    "build/repair/src/rtl/mts_init_control.sv",
    "build/repair/src/rtl/mts_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mts_tb",
    "files": [
      "build/repair/src/tb/mts_bench_pkg.sv",
      "build/repair/src/tb/mts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic +then=flush_all,idle_lookup,occupancy",
      "+test=full +then=flush_full,flush_lookups,repair_flush",
      "+test=aging +then=flush_keep,hit_bits,repair_age",
      "+test=parity +then=flush_repair,idle_bist,repair_pair,repair_load,repair_ways,repair_sweep",
      "+test=order +then=flush_queue,flush_backlog,flush_view,idle_search,occupancy_order",
      "+test=reset_core +then=flush_reset,hit_reset,occupancy_reset",
      "+test=reset_random",
      "+test=bist +then=idcode",
      "+test=clear_counters +then=typical",
      "+test=clear_race +then=idle_reset",
      "+test=clear_traffic +then=idle_list"
    ]
  },
  "flow": {
    "config": "flow/config/mts_top_lp.tcl",
    "sdc": [
      "constraints/mts_top_1100.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lists_per_kcycle",
    "claimed": null
  },
  "spec": "doc/specification.rst",
  "model": "model/mts_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "mts_replica"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
