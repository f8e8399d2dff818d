name,figure,value
fdxec,bench_full_end_ns,73179.4
fdxec,bench_full_start_ns,72112.6
fdxec,bench_idle_end_ns,76222.4
fdxec,bench_idle_start_ns,75155.6
fdxec,bench_latency_cycles,14
fdxec,bench_symbol_cycles,3859
fdxec,cell_area_um2,8100.97
fdxec,core_area_um2,74291.2
fdxec,die_area_um2,75536.6
fdxec,excepted_endpoints,1278
fdxec,exceptions,18
fdxec,hold_slack_ns,0.00164
fdxec,max_delays_ns,5.98669
fdxec,period_ns,0.889
fdxec,power_mw,111.825
fdxec,setup_slack_ns,0.104129
fdxec,synth_cells,47122
fdxec,timed_endpoints,37804
fdxec,wire_length_um,579134
fdxec_1250,bench_full_end_ns,73179.4
fdxec_1250,bench_full_start_ns,72112.6
fdxec_1250,bench_idle_end_ns,76222.4
fdxec_1250,bench_idle_start_ns,75155.6
fdxec_1250,bench_latency_cycles,14
fdxec_1250,bench_symbol_cycles,3859
fdxec_1250,cell_area_um2,8100.97
fdxec_1250,core_area_um2,74291.2
fdxec_1250,die_area_um2,75536.6
fdxec_1250,excepted_endpoints,1278
fdxec_1250,exceptions,18
fdxec_1250,hold_slack_ns,0.00164
fdxec_1250,max_delays_ns,5.80869
fdxec_1250,period_ns,0.8
fdxec_1250,power_mw,123.962
fdxec_1250,setup_slack_ns,0.015129
fdxec_1250,synth_cells,47122
fdxec_1250,timed_endpoints,37804
fdxec_1250,wire_length_um,579134
