name,figure,value
mts_replica,bench_cycles,14487
mts_replica,bench_lists_per_kcycle,125
mts_replica,bench_lookup_latency_cycles,5
mts_replica,bench_lookups_per_kcycle,875
mts_replica,cell_area_um2,2338.49
mts_replica,core_area_um2,11397.9
mts_replica,die_area_um2,11913.1
mts_replica,excepted_endpoints,0
mts_replica,exceptions,4
mts_replica,hold_slack_ns,0.01191
mts_replica,period_ns,1
mts_replica,power_mw,47.1384
mts_replica,setup_slack_ns,0.165978
mts_replica,synth_cells,9459
mts_replica,timed_endpoints,22271
mts_replica,wire_length_um,94618.8
mts_top,cell_area_um2,4942.93
mts_top,core_area_um2,81365.1
mts_top,die_area_um2,82700.7
mts_top,hold_slack_ns,0.012664
mts_top,period_ns,1
mts_top,power_mw,235.903
mts_top,setup_slack_ns,0.008997
mts_top,synth_cells,16184
