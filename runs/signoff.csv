name,figure,value
enforcer,bench_conn_read_delay_max,0
enforcer,bench_decision_latency_max,6
enforcer,bench_rx_frames_per_kcycle,58.82
enforcer,bench_table_inserts_per_kcycle,62.5
enforcer,bench_table_matches_per_kcycle,62.5
enforcer,cell_area_um2,655323
enforcer,core_area_um2,1.60243e+06
enforcer,die_area_um2,5.61843e+06
enforcer,excepted_endpoints,4644
enforcer,exceptions,10
enforcer,hold_slack_ns,0.148873
enforcer,max_delays_ns,24
enforcer,period_ns,8
enforcer,power_mw,126.572
enforcer,setup_slack_ns,0.367841
enforcer,synth_cells,28064
enforcer,timed_endpoints,55906
enforcer,wire_length_um,2.33697e+06
inspect,bench_conn_read_delay_max,0
inspect,bench_decision_latency_max,6
inspect,bench_rx_frames_per_kcycle,58.82
inspect,bench_table_inserts_per_kcycle,62.5
inspect,bench_table_matches_per_kcycle,62.5
inspect,cell_area_um2,1.1391e+06
inspect,core_area_um2,3.77172e+06
inspect,die_area_um2,3.77172e+06
inspect,excepted_endpoints,0
inspect,exceptions,3
inspect,hold_slack_ns,0.142628
inspect,period_ns,8
inspect,power_mw,76.0394
inspect,setup_slack_ns,0.53986
inspect,synth_cells,45563
inspect,timed_endpoints,73353
inspect,wire_length_um,4.89061e+06
