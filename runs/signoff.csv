name,figure,value
enforcer,bench_conn_read_delay_max,0
enforcer,bench_decision_latency_max,6
enforcer,bench_rx_frames_per_kcycle,58.82
enforcer,bench_table_inserts_per_kcycle,62.5
enforcer,bench_table_matches_per_kcycle,62.5
enforcer,cell_area_um2,654984
enforcer,core_area_um2,1.60243e+06
enforcer,die_area_um2,5.61843e+06
enforcer,excepted_endpoints,4644
enforcer,exceptions,10
enforcer,hold_slack_ns,0.130724
enforcer,max_delays_ns,24
enforcer,period_ns,8
enforcer,power_mw,146.374
enforcer,setup_slack_ns,0.370803
enforcer,synth_cells,28064
enforcer,timed_endpoints,55906
enforcer,wire_length_um,2.33661e+06
inspect,bench_conn_read_delay_max,0
inspect,bench_decision_latency_max,6
inspect,bench_rx_frames_per_kcycle,58.82
inspect,bench_table_inserts_per_kcycle,62.5
inspect,bench_table_matches_per_kcycle,62.5
inspect,cell_area_um2,1.17895e+06
inspect,core_area_um2,3.77172e+06
inspect,die_area_um2,3.77172e+06
inspect,excepted_endpoints,0
inspect,exceptions,3
inspect,hold_slack_ns,0.139445
inspect,period_ns,8
inspect,power_mw,95.6265
inspect,setup_slack_ns,0.440418
inspect,synth_cells,44974
inspect,timed_endpoints,73299
inspect,wire_length_um,4.9311e+06
