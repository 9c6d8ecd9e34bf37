name,figure,value
rtm,bench_cycles,10068
rtm,bench_hit_latency_max,8
rtm,bench_hit_latency_min,8
rtm,bench_hit_nodes_per_cycle,1
rtm,cell_area_um2,9887.69
rtm,core_area_um2,99276.5
rtm,die_area_um2,99276.5
rtm,excepted_endpoints,362
rtm,exceptions,20
rtm,hit_latency_spread,0
rtm,hold_slack_ns,0.002925
rtm,max_delays_ns,15.943
rtm,period_ns,0.943
rtm,power_mw,218.628
rtm,setup_slack_ns,0.002125
rtm,synth_cells,40235
rtm,timed_endpoints,50500
rtm,wire_length_um,896932
rtm_bank,bench_cycles,10068
rtm_bank,bench_hit_latency_max,8
rtm_bank,bench_hit_latency_min,8
rtm_bank,bench_hit_nodes_per_cycle,1
rtm_bank,cell_area_um2,3391.99
rtm_bank,core_area_um2,16982.8
rtm_bank,die_area_um2,17265.4
rtm_bank,excepted_endpoints,4
rtm_bank,exceptions,3
rtm_bank,hold_slack_ns,0.000669
rtm_bank,period_ns,0.943
rtm_bank,power_mw,47.0446
rtm_bank,setup_slack_ns,0.010151
rtm_bank,synth_cells,15002
rtm_bank,timed_endpoints,22132
rtm_bank,wire_length_um,239227
