name,figure,value
pastoral_otc,bench_hit_latency_cycles,6
pastoral_otc,bench_hits_per_kcycle,1000
pastoral_otc,bench_sustained_end_ns,10411
pastoral_otc,bench_sustained_start_ns,7584
pastoral_otc,cell_area_um2,9090.5
pastoral_otc,core_area_um2,26958.4
pastoral_otc,die_area_um2,28481.7
pastoral_otc,excepted_endpoints,510
pastoral_otc,exceptions,18
pastoral_otc,hold_slack_ns,0.003173
pastoral_otc,max_delays_ns,0.943
pastoral_otc,period_ns,0.943
pastoral_otc,power_mw,70.8114
pastoral_otc,setup_slack_ns,0.01518
pastoral_otc,synth_cells,52393
pastoral_otc,timed_endpoints,69686
pastoral_otc,wire_length_um,471729
pastoral_otc-eco1,bench_hit_latency_cycles,6
pastoral_otc-eco1,bench_hits_per_kcycle,1000
pastoral_otc-eco1,cell_area_um2,8884.02
pastoral_otc-eco1,core_area_um2,26958.4
pastoral_otc-eco1,die_area_um2,28481.7
pastoral_otc-eco1,excepted_endpoints,510
pastoral_otc-eco1,exceptions,18
pastoral_otc-eco1,hold_slack_ns,0.004696
pastoral_otc-eco1,max_delays_ns,0.943
pastoral_otc-eco1,period_ns,0.943
pastoral_otc-eco1,power_mw,67.4243
pastoral_otc-eco1,setup_slack_ns,0.011786
pastoral_otc-eco1,synth_cells,52380
pastoral_otc-eco1,timed_endpoints,69650
pastoral_otc-eco1,wire_length_um,462428
