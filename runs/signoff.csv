name,figure,value
pastoral_otc,bench_hit_latency_cycles,6
pastoral_otc,bench_hits_per_kcycle,1000
pastoral_otc,cell_area_um2,9017.86
pastoral_otc,core_area_um2,25596.8
pastoral_otc,die_area_um2,27081.6
pastoral_otc,excepted_endpoints,510
pastoral_otc,exceptions,18
pastoral_otc,hold_slack_ns,-0.01161
pastoral_otc,max_delays_ns,0.943
pastoral_otc,period_ns,0.943
pastoral_otc,power_mw,67.9113
pastoral_otc,setup_slack_ns,-0.059872
pastoral_otc,synth_cells,52388
pastoral_otc,timed_endpoints,68601
pastoral_otc,wire_length_um,434535
