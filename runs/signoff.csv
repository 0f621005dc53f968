name,figure,value
gostyn_ecc,bench_idle_end_ns,7414
gostyn_ecc,bench_idle_start_ns,6312
gostyn_ecc,bench_load_end_ns,16537
gostyn_ecc,bench_load_start_ns,12985
gostyn_ecc,bench_read_gbps,72.07
gostyn_ecc,bench_read_latency_cycles,8
gostyn_ecc,bench_write_gbps,72.07
gostyn_ecc,cell_area_um2,12826.5
gostyn_ecc,core_area_um2,27209.2
gostyn_ecc,die_area_um2,27970.9
gostyn_ecc,excepted_endpoints,252
gostyn_ecc,exceptions,14
gostyn_ecc,hold_slack_ns,0.002253
gostyn_ecc,max_delays_ns,0.888
gostyn_ecc,period_ns,0.888
gostyn_ecc,power_mw,123.879
gostyn_ecc,setup_slack_ns,0.021941
gostyn_ecc,synth_cells,57183
gostyn_ecc,timed_endpoints,83156
gostyn_ecc,wire_length_um,598409
gostyn_ecc-1.5,bench_convert_in_flight_10,14
gostyn_ecc-1.5,bench_convert_in_flight_20,16
gostyn_ecc-1.5,bench_convert_in_flight_30,16
gostyn_ecc-1.5,bench_convert_in_flight_51,16
gostyn_ecc-1.5,bench_convert_rate_10,0.25
gostyn_ecc-1.5,bench_convert_rate_20,0.25
gostyn_ecc-1.5,bench_convert_rate_30,0.25
gostyn_ecc-1.5,bench_convert_rate_51,0.2254
gostyn_ecc-1.5,bench_forced_scan_cases,97
gostyn_ecc-1.5,bench_forced_scan_rank4_broken,0
gostyn_ecc-1.5,bench_forced_scan_rank5_broken,0
gostyn_ecc-1.5,bench_forced_scan_second_rank_broken,0
gostyn_ecc-1.5,bench_idle_end_ns,6679
gostyn_ecc-1.5,bench_idle_start_ns,5690
gostyn_ecc-1.5,bench_load_end_ns,14898
gostyn_ecc-1.5,bench_load_start_ns,11698
gostyn_ecc-1.5,bench_read_gbps,80
gostyn_ecc-1.5,bench_read_latency_cycles,8
gostyn_ecc-1.5,bench_ring_cut_cases,32
gostyn_ecc-1.5,bench_ring_cut_error_responses,0
gostyn_ecc-1.5,bench_ring_cut_longest_answer_ring_cycles,9
gostyn_ecc-1.5,bench_ring_cut_wrong_answers,0
gostyn_ecc-1.5,bench_share_bound_1in2,545
gostyn_ecc-1.5,bench_share_bound_3in4,461
gostyn_ecc-1.5,bench_share_bound_5in7,469
gostyn_ecc-1.5,bench_share_cycles_1in2,284
gostyn_ecc-1.5,bench_share_cycles_3in4,255
gostyn_ecc-1.5,bench_share_cycles_5in7,251
gostyn_ecc-1.5,bench_share_host_rate_1in2,0.431
gostyn_ecc-1.5,bench_share_host_rate_3in4,0.664
gostyn_ecc-1.5,bench_share_host_rate_5in7,0.632
gostyn_ecc-1.5,bench_write_gbps,80
gostyn_ecc-1.5,cell_area_um2,13754.3
gostyn_ecc-1.5,core_area_um2,27209.2
gostyn_ecc-1.5,die_area_um2,27970.9
gostyn_ecc-1.5,excepted_endpoints,252
gostyn_ecc-1.5,exceptions,14
gostyn_ecc-1.5,hold_slack_ns,0.006308
gostyn_ecc-1.5,max_delays_ns,0.8
gostyn_ecc-1.5,period_ns,0.8
gostyn_ecc-1.5,power_mw,134.317
gostyn_ecc-1.5,setup_slack_ns,0.024122
gostyn_ecc-1.5,synth_cells,61188
gostyn_ecc-1.5,timed_endpoints,88318
gostyn_ecc-1.5,wire_length_um,604253
gostyn_ecc-eco,bench_idle_end_ns,7414
gostyn_ecc-eco,bench_idle_start_ns,6312
gostyn_ecc-eco,bench_load_end_ns,16537
gostyn_ecc-eco,bench_load_start_ns,12985
gostyn_ecc-eco,bench_read_gbps,72.07
gostyn_ecc-eco,bench_read_latency_cycles,8
gostyn_ecc-eco,bench_write_gbps,72.07
gostyn_ecc-eco,cell_area_um2,12826.8
gostyn_ecc-eco,core_area_um2,27209.2
gostyn_ecc-eco,die_area_um2,27970.9
gostyn_ecc-eco,excepted_endpoints,252
gostyn_ecc-eco,exceptions,14
gostyn_ecc-eco,hold_slack_ns,0.002397
gostyn_ecc-eco,max_delays_ns,0.888
gostyn_ecc-eco,period_ns,0.888
gostyn_ecc-eco,power_mw,123.779
gostyn_ecc-eco,setup_slack_ns,0.021941
gostyn_ecc-eco,synth_cells,57301
gostyn_ecc-eco,timed_endpoints,83156
gostyn_ecc-eco,wire_length_um,598536
gostyn_ecc-grade,bench_idle_end_ns,6679
gostyn_ecc-grade,bench_idle_start_ns,5690
gostyn_ecc-grade,bench_load_end_ns,14898
gostyn_ecc-grade,bench_load_start_ns,11698
gostyn_ecc-grade,bench_read_gbps,80
gostyn_ecc-grade,bench_read_latency_cycles,8
gostyn_ecc-grade,bench_write_gbps,80
gostyn_ecc-grade,cell_area_um2,13162
gostyn_ecc-grade,core_area_um2,27209.2
gostyn_ecc-grade,die_area_um2,27970.9
gostyn_ecc-grade,excepted_endpoints,252
gostyn_ecc-grade,exceptions,14
gostyn_ecc-grade,hold_slack_ns,0.002683
gostyn_ecc-grade,max_delays_ns,0.8
gostyn_ecc-grade,period_ns,0.8
gostyn_ecc-grade,power_mw,133.609
gostyn_ecc-grade,setup_slack_ns,0.020926
gostyn_ecc-grade,synth_cells,57651
gostyn_ecc-grade,timed_endpoints,83376
gostyn_ecc-grade,wire_length_um,604189
gostyn_ecc-history-hold,bench_idle_end_ns,6679
gostyn_ecc-history-hold,bench_idle_start_ns,5690
gostyn_ecc-history-hold,bench_load_end_ns,14898
gostyn_ecc-history-hold,bench_load_start_ns,11698
gostyn_ecc-history-hold,bench_read_gbps,80
gostyn_ecc-history-hold,bench_read_latency_cycles,8
gostyn_ecc-history-hold,bench_write_gbps,80
gostyn_ecc-history-hold,cell_area_um2,12631.6
gostyn_ecc-history-hold,core_area_um2,27209.2
gostyn_ecc-history-hold,die_area_um2,27970.9
gostyn_ecc-history-hold,excepted_endpoints,252
gostyn_ecc-history-hold,exceptions,14
gostyn_ecc-history-hold,hold_slack_ns,0.004623
gostyn_ecc-history-hold,max_delays_ns,0.8
gostyn_ecc-history-hold,period_ns,0.8
gostyn_ecc-history-hold,power_mw,131.619
gostyn_ecc-history-hold,setup_slack_ns,0.018123
gostyn_ecc-history-hold,synth_cells,57618
gostyn_ecc-history-hold,timed_endpoints,83378
gostyn_ecc-history-hold,wire_length_um,605563
gostyn_ecc-recovery,bench_idle_end_ns,6679
gostyn_ecc-recovery,bench_idle_start_ns,5690
gostyn_ecc-recovery,bench_load_end_ns,14898
gostyn_ecc-recovery,bench_load_start_ns,11698
gostyn_ecc-recovery,bench_read_gbps,80
gostyn_ecc-recovery,bench_read_latency_cycles,8
gostyn_ecc-recovery,bench_write_gbps,80
gostyn_ecc-recovery,cell_area_um2,12631.6
gostyn_ecc-recovery,core_area_um2,27209.2
gostyn_ecc-recovery,die_area_um2,27970.9
gostyn_ecc-recovery,excepted_endpoints,252
gostyn_ecc-recovery,exceptions,14
gostyn_ecc-recovery,hold_slack_ns,0.003817
gostyn_ecc-recovery,max_delays_ns,0.8
gostyn_ecc-recovery,period_ns,0.8
gostyn_ecc-recovery,power_mw,131.618
gostyn_ecc-recovery,setup_slack_ns,0.018123
gostyn_ecc-recovery,synth_cells,57651
gostyn_ecc-recovery,timed_endpoints,83376
gostyn_ecc-recovery,wire_length_um,605349
