name,figure,value
mts_replica,bench_cycles,14487
mts_replica,bench_lists_per_kcycle,125
mts_replica,bench_lookup_latency_cycles,5
mts_replica,bench_lookups_per_kcycle,875
mts_replica,cell_area_um2,2139.61
mts_replica,core_area_um2,11925.3
mts_replica,die_area_um2,12451.9
mts_replica,excepted_endpoints,0
mts_replica,exceptions,4
mts_replica,hold_slack_ns,0.012869
mts_replica,period_ns,1
mts_replica,power_mw,27.7549
mts_replica,setup_slack_ns,0.187457
mts_replica,synth_cells,9459
mts_replica,timed_endpoints,22271
mts_replica,wire_length_um,95994.3
mts_replica_1100,bench_cycles,14487
mts_replica_1100,bench_lists_per_kcycle,125
mts_replica_1100,bench_lookup_latency_cycles,5
mts_replica_1100,bench_lookups_per_kcycle,875
mts_replica_1100,cell_area_um2,2139.61
mts_replica_1100,core_area_um2,11925.3
mts_replica_1100,die_area_um2,12451.9
mts_replica_1100,excepted_endpoints,0
mts_replica_1100,exceptions,4
mts_replica_1100,hold_slack_ns,0.012869
mts_replica_1100,period_ns,0.909
mts_replica_1100,power_mw,30.4522
mts_replica_1100,setup_slack_ns,0.096457
mts_replica_1100,synth_cells,9459
mts_replica_1100,timed_endpoints,22271
mts_replica_1100,wire_length_um,95994.3
mts_replica_lp,bench_cycles,14487
mts_replica_lp,bench_lists_per_kcycle,125
mts_replica_lp,bench_lookup_latency_cycles,5
mts_replica_lp,bench_lookups_per_kcycle,875
mts_replica_lp,bench_typical_end_ns,14089.1
mts_replica_lp,bench_typical_start_ns,10361.7
mts_replica_lp,cell_area_um2,2166.28
mts_replica_lp,core_area_um2,11925.3
mts_replica_lp,die_area_um2,12451.9
mts_replica_lp,excepted_endpoints,0
mts_replica_lp,exceptions,4
mts_replica_lp,hold_slack_ns,0.012667
mts_replica_lp,period_ns,0.909
mts_replica_lp,power_mw,27.5491
mts_replica_lp,setup_slack_ns,0.087902
mts_replica_lp,synth_cells,9338
mts_replica_lp,timed_endpoints,22298
mts_replica_lp,wire_length_um,96418.9
mts_replica_lp_typical,power_mw,16.8881
mts_replica_repair,bench_cycles,14487
mts_replica_repair,bench_lists_per_kcycle,125
mts_replica_repair,bench_lookup_latency_cycles,5
mts_replica_repair,bench_lookups_per_kcycle,875
mts_replica_repair,bench_typical_end_ns,14089.1
mts_replica_repair,bench_typical_start_ns,10361.7
mts_replica_repair,cell_area_um2,2193.21
mts_replica_repair,core_area_um2,11925.3
mts_replica_repair,die_area_um2,12451.9
mts_replica_repair,excepted_endpoints,0
mts_replica_repair,exceptions,2
mts_replica_repair,hold_slack_ns,0.012207
mts_replica_repair,period_ns,0.909
mts_replica_repair,power_mw,27.6615
mts_replica_repair,setup_slack_ns,0.072412
mts_replica_repair,synth_cells,9677
mts_replica_repair,timed_endpoints,22593
mts_replica_repair,wire_length_um,96343.2
mts_replica_spare,bench_cycles,14487
mts_replica_spare,bench_lists_per_kcycle,125
mts_replica_spare,bench_lookup_latency_cycles,5
mts_replica_spare,bench_lookups_per_kcycle,875
mts_replica_spare,cell_area_um2,2132.46
mts_replica_spare,core_area_um2,11925.3
mts_replica_spare,die_area_um2,12451.9
mts_replica_spare,excepted_endpoints,0
mts_replica_spare,exceptions,4
mts_replica_spare,hold_slack_ns,0.005203
mts_replica_spare,period_ns,0.909
mts_replica_spare,power_mw,30.572
mts_replica_spare,setup_slack_ns,0.103606
mts_replica_spare,synth_cells,9459
mts_replica_spare,timed_endpoints,22271
mts_replica_spare,wire_length_um,96086.2
mts_replica_spare_typical,power_mw,30.4587
mts_top,bench_cycles,14487
mts_top,bench_lists_per_kcycle,125
mts_top,bench_lookup_latency_cycles,5
mts_top,bench_lookups_per_kcycle,875
mts_top,cell_area_um2,4652.29
mts_top,core_area_um2,84658.5
mts_top,die_area_um2,86020.8
mts_top,excepted_endpoints,336
mts_top,exceptions,12
mts_top,hold_slack_ns,0.013375
mts_top,max_delays_ns,6
mts_top,period_ns,1
mts_top,power_mw,139.338
mts_top,setup_slack_ns,0.028474
mts_top,synth_cells,16184
mts_top,timed_endpoints,40831
mts_top,wire_length_um,385145
mts_top_1100,bench_cycles,14487
mts_top_1100,bench_lists_per_kcycle,125
mts_top_1100,bench_lookup_latency_cycles,5
mts_top_1100,bench_lookups_per_kcycle,875
mts_top_1100,cell_area_um2,4604.83
mts_top_1100,core_area_um2,84658.5
mts_top_1100,die_area_um2,86020.8
mts_top_1100,excepted_endpoints,336
mts_top_1100,exceptions,12
mts_top_1100,hold_slack_ns,0.012784
mts_top_1100,max_delays_ns,5.909
mts_top_1100,period_ns,0.909
mts_top_1100,power_mw,152.771
mts_top_1100,setup_slack_ns,0.011667
mts_top_1100,synth_cells,16481
mts_top_1100,timed_endpoints,40831
mts_top_1100,wire_length_um,392680
mts_top_eco,bench_cycles,14487
mts_top_eco,bench_lists_per_kcycle,125
mts_top_eco,bench_lookup_latency_cycles,5
mts_top_eco,bench_lookups_per_kcycle,875
mts_top_eco,cell_area_um2,4687
mts_top_eco,core_area_um2,84658.5
mts_top_eco,die_area_um2,86020.8
mts_top_eco,excepted_endpoints,336
mts_top_eco,exceptions,12
mts_top_eco,hold_slack_ns,0.013375
mts_top_eco,max_delays_ns,6
mts_top_eco,period_ns,1
mts_top_eco,power_mw,139.351
mts_top_eco,setup_slack_ns,0.026267
mts_top_eco,synth_cells,16388
mts_top_eco,timed_endpoints,40831
mts_top_eco,wire_length_um,400875
mts_top_lp,bench_cycles,14487
mts_top_lp,bench_lists_per_kcycle,125
mts_top_lp,bench_lookup_latency_cycles,5
mts_top_lp,bench_lookups_per_kcycle,875
mts_top_lp,bench_typical_end_ns,14089.1
mts_top_lp,bench_typical_start_ns,10361.7
mts_top_lp,cell_area_um2,4771.23
mts_top_lp,core_area_um2,84658.5
mts_top_lp,die_area_um2,86020.8
mts_top_lp,excepted_endpoints,336
mts_top_lp,exceptions,12
mts_top_lp,hold_slack_ns,0.013264
mts_top_lp,max_delays_ns,5.909
mts_top_lp,period_ns,0.909
mts_top_lp,power_mw,123.092
mts_top_lp,setup_slack_ns,0.040249
mts_top_lp,synth_cells,16688
mts_top_lp,timed_endpoints,41818
mts_top_lp,wire_length_um,395102
mts_top_lp_metal,bench_cycles,14487
mts_top_lp_metal,bench_lists_per_kcycle,125
mts_top_lp_metal,bench_lookup_latency_cycles,5
mts_top_lp_metal,bench_lookups_per_kcycle,875
mts_top_lp_metal,bench_typical_end_ns,14089.1
mts_top_lp_metal,bench_typical_start_ns,10361.7
mts_top_lp_metal,cell_area_um2,4771.23
mts_top_lp_metal,core_area_um2,84658.5
mts_top_lp_metal,die_area_um2,86020.8
mts_top_lp_metal,excepted_endpoints,336
mts_top_lp_metal,exceptions,12
mts_top_lp_metal,hold_slack_ns,0.013266
mts_top_lp_metal,max_delays_ns,5.909
mts_top_lp_metal,period_ns,0.909
mts_top_lp_metal,power_mw,123.097
mts_top_lp_metal,setup_slack_ns,0.039521
mts_top_lp_metal,synth_cells,16820
mts_top_lp_metal,timed_endpoints,41818
mts_top_lp_metal,wire_length_um,396760
mts_top_lp_typical,power_mw,77.4776
mts_top_metal,bench_cycles,14487
mts_top_metal,bench_lists_per_kcycle,125
mts_top_metal,bench_lookup_latency_cycles,5
mts_top_metal,bench_lookups_per_kcycle,875
mts_top_metal,cell_area_um2,4697.33
mts_top_metal,core_area_um2,84658.5
mts_top_metal,die_area_um2,86020.8
mts_top_metal,excepted_endpoints,336
mts_top_metal,exceptions,12
mts_top_metal,hold_slack_ns,0.012046
mts_top_metal,max_delays_ns,5.909
mts_top_metal,period_ns,0.909
mts_top_metal,power_mw,153.455
mts_top_metal,setup_slack_ns,0.031148
mts_top_metal,synth_cells,16683
mts_top_metal,timed_endpoints,40831
mts_top_metal,wire_length_um,390532
mts_top_repair,bench_cycles,14487
mts_top_repair,bench_lists_per_kcycle,125
mts_top_repair,bench_lookup_latency_cycles,5
mts_top_repair,bench_lookups_per_kcycle,875
mts_top_repair,bench_typical_end_ns,14089.1
mts_top_repair,bench_typical_start_ns,10361.7
mts_top_repair,cell_area_um2,5391.25
mts_top_repair,core_area_um2,84658.5
mts_top_repair,die_area_um2,86020.8
mts_top_repair,excepted_endpoints,336
mts_top_repair,exceptions,10
mts_top_repair,hold_slack_ns,0.012204
mts_top_repair,max_delays_ns,5.909
mts_top_repair,period_ns,0.909
mts_top_repair,power_mw,123.394
mts_top_repair,setup_slack_ns,0.043198
mts_top_repair,synth_cells,19822
mts_top_repair,timed_endpoints,43218
mts_top_repair,wire_length_um,443637
mts_top_spare,bench_cycles,14487
mts_top_spare,bench_lists_per_kcycle,125
mts_top_spare,bench_lookup_latency_cycles,5
mts_top_spare,bench_lookups_per_kcycle,875
mts_top_spare,cell_area_um2,4697.33
mts_top_spare,core_area_um2,84658.5
mts_top_spare,die_area_um2,86020.8
mts_top_spare,excepted_endpoints,336
mts_top_spare,exceptions,12
mts_top_spare,hold_slack_ns,0.012046
mts_top_spare,max_delays_ns,5.909
mts_top_spare,period_ns,0.909
mts_top_spare,power_mw,153.454
mts_top_spare,setup_slack_ns,0.033175
mts_top_spare,synth_cells,16481
mts_top_spare,timed_endpoints,40831
mts_top_spare,wire_length_um,390119
mts_top_spare_typical,power_mw,153.131
