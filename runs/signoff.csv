name,figure,value
fdxec,bench_full_end_ns,73179.4
fdxec,bench_full_start_ns,72112.6
fdxec,bench_idle_end_ns,76222.4
fdxec,bench_idle_start_ns,75155.6
fdxec,bench_latency_cycles,14
fdxec,bench_symbol_cycles,3859
fdxec,cell_area_um2,7587.91
fdxec,core_area_um2,74291.2
fdxec,die_area_um2,75536.6
fdxec,excepted_endpoints,1252
fdxec,exceptions,18
fdxec,hold_slack_ns,0.00261
fdxec,max_delays_ns,1.97691
fdxec,period_ns,0.889
fdxec,power_mw,109.368
fdxec,setup_slack_ns,0.00944
fdxec,synth_cells,44742
fdxec,timed_endpoints,36893
fdxec,wire_length_um,541457
