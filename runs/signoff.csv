name,figure,value
pastoral_otc,bench_hit_latency_cycles,6
pastoral_otc,bench_hits_per_kcycle,1000
pastoral_otc,cell_area_um2,8955.69
pastoral_otc,core_area_um2,26958.4
pastoral_otc,die_area_um2,28481.7
pastoral_otc,excepted_endpoints,510
pastoral_otc,exceptions,18
pastoral_otc,hold_slack_ns,-0.090152
pastoral_otc,max_delays_ns,0.943
pastoral_otc,period_ns,0.943
pastoral_otc,power_mw,67.7782
pastoral_otc,setup_slack_ns,-0.010123
pastoral_otc,synth_cells,52407
pastoral_otc,timed_endpoints,69680
pastoral_otc,wire_length_um,472833
