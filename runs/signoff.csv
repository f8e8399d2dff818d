name,figure,value
fdxec,bench_full_end_ns,73179.4
fdxec,bench_full_start_ns,72112.6
fdxec,bench_idle_end_ns,76222.4
fdxec,bench_idle_start_ns,75155.6
fdxec,bench_latency_cycles,14
fdxec,bench_symbol_cycles,3859
fdxec,cell_area_um2,7656.48
fdxec,core_area_um2,74291.2
fdxec,die_area_um2,75536.6
fdxec,excepted_endpoints,1252
fdxec,exceptions,18
fdxec,hold_slack_ns,0.001975
fdxec,max_delays_ns,6.00016
fdxec,period_ns,0.889
fdxec,power_mw,110.452
fdxec,setup_slack_ns,0.015396
fdxec,synth_cells,44691
fdxec,timed_endpoints,36895
fdxec,wire_length_um,578898
fdxec_base,bench_full_end_ns,73179.4
fdxec_base,bench_full_start_ns,72112.6
fdxec_base,bench_idle_end_ns,76222.4
fdxec_base,bench_idle_start_ns,75155.6
fdxec_base,bench_latency_cycles,14
fdxec_base,bench_symbol_cycles,3859
fdxec_base,cell_area_um2,7656.48
fdxec_base,core_area_um2,74291.2
fdxec_base,die_area_um2,75536.6
fdxec_base,excepted_endpoints,1252
fdxec_base,exceptions,18
fdxec_base,hold_slack_ns,0.001975
fdxec_base,max_delays_ns,6.00016
fdxec_base,period_ns,0.889
fdxec_base,power_mw,110.452
fdxec_base,setup_slack_ns,0.015396
fdxec_base,synth_cells,44742
fdxec_base,timed_endpoints,36893
fdxec_base,wire_length_um,578802
