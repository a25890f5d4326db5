name,figure,value
fei,bench_flit_latency_max_cycles,6
fei,bench_flit_latency_min_cycles,6
fei,bench_flit_rate_permille,1000
fei,bench_replay_flag_latency_max_cycles,7
fei,bench_replay_flag_latency_min_cycles,7
fei,cell_area_um2,12757.9
fei,core_area_um2,27404.8
fei,die_area_um2,28863.3
fei,die_aspect_ratio,1.25178
fei,excepted_endpoints,182
fei,exceptions,14
fei,flit_latency_spread_cycles,0
fei,hold_slack_ns,0.011522
fei,link_throughput_gbps,432.024
fei,max_delays_ns,13.2407
fei,period_ns,0.7407
fei,power_mw,239.763
fei,setup_slack_ns,0.031282
fei,synth_cells,69814
fei,timed_endpoints,68008
fei,wire_length_um,737962
fei_compact,bench_flit_latency_max_cycles,6
fei_compact,bench_flit_latency_min_cycles,6
fei_compact,bench_flit_rate_permille,1000
fei_compact,bench_replay_flag_latency_max_cycles,7
fei_compact,bench_replay_flag_latency_min_cycles,7
fei_compact,cell_area_um2,12974.5
fei_compact,core_area_um2,24413.2
fei_compact,die_area_um2,25790.5
fei_compact,die_aspect_ratio,1.24625
fei_compact,excepted_endpoints,180
fei_compact,exceptions,14
fei_compact,flit_latency_spread_cycles,0
fei_compact,hold_slack_ns,0.011495
fei_compact,link_throughput_gbps,432.024
fei_compact,max_delays_ns,13.2407
fei_compact,period_ns,0.7407
fei_compact,power_mw,240.191
fei_compact,setup_slack_ns,0.030242
fei_compact,synth_cells,70092
fei_compact,timed_endpoints,68192
fei_compact,wire_length_um,713085
fei_eco,bench_flit_latency_max_cycles,6
fei_eco,bench_flit_latency_min_cycles,6
fei_eco,bench_flit_rate_permille,1000
fei_eco,bench_replay_flag_latency_max_cycles,7
fei_eco,bench_replay_flag_latency_min_cycles,7
fei_eco,cell_area_um2,12907.2
fei_eco,core_area_um2,27404.8
fei_eco,die_area_um2,28863.3
fei_eco,die_aspect_ratio,1.25178
fei_eco,excepted_endpoints,182
fei_eco,exceptions,14
fei_eco,flit_latency_spread_cycles,0
fei_eco,hold_slack_ns,0.010855
fei_eco,link_throughput_gbps,432.024
fei_eco,max_delays_ns,13.2407
fei_eco,period_ns,0.7407
fei_eco,power_mw,239.828
fei_eco,setup_slack_ns,0.031281
fei_eco,synth_cells,70257
fei_eco,timed_endpoints,68192
fei_eco,wire_length_um,755398
fei_fast,bench_flit_latency_max_cycles,6
fei_fast,bench_flit_latency_min_cycles,6
fei_fast,bench_flit_rate_permille,1000
fei_fast,bench_replay_flag_latency_max_cycles,7
fei_fast,bench_replay_flag_latency_min_cycles,7
fei_fast,cell_area_um2,12981.8
fei_fast,core_area_um2,27404.8
fei_fast,die_area_um2,28863.3
fei_fast,die_aspect_ratio,1.25178
fei_fast,excepted_endpoints,180
fei_fast,exceptions,14
fei_fast,flit_latency_spread_cycles,0
fei_fast,hold_slack_ns,0.010313
fei_fast,link_throughput_gbps,479.976
fei_fast,max_delays_ns,13.1667
fei_fast,period_ns,0.6667
fei_fast,power_mw,267.166
fei_fast,setup_slack_ns,0.02411
fei_fast,synth_cells,70427
fei_fast,timed_endpoints,68192
fei_fast,wire_length_um,750021
fei_fast_eco,bench_flit_latency_max_cycles,6
fei_fast_eco,bench_flit_latency_min_cycles,6
fei_fast_eco,bench_flit_rate_permille,1000
fei_fast_eco,bench_replay_flag_latency_max_cycles,7
fei_fast_eco,bench_replay_flag_latency_min_cycles,7
fei_fast_eco,cell_area_um2,12981.8
fei_fast_eco,core_area_um2,27404.8
fei_fast_eco,die_area_um2,28863.3
fei_fast_eco,die_aspect_ratio,1.25178
fei_fast_eco,excepted_endpoints,180
fei_fast_eco,exceptions,14
fei_fast_eco,flit_latency_spread_cycles,0
fei_fast_eco,hold_slack_ns,0.010313
fei_fast_eco,link_throughput_gbps,479.976
fei_fast_eco,max_delays_ns,13.1667
fei_fast_eco,period_ns,0.6667
fei_fast_eco,power_mw,267.167
fei_fast_eco,setup_slack_ns,0.024454
fei_fast_eco,synth_cells,70497
fei_fast_eco,timed_endpoints,68192
fei_fast_eco,wire_length_um,750275
fei_r16,bench_flit_latency_max_cycles,6
fei_r16,bench_flit_latency_min_cycles,6
fei_r16,bench_flit_rate_permille,1000
fei_r16,bench_replay_flag_latency_max_cycles,7
fei_r16,bench_replay_flag_latency_min_cycles,7
fei_r16,cell_area_um2,16556.8
fei_r16,core_area_um2,32238.8
fei_r16,die_area_um2,33818.6
fei_r16,die_aspect_ratio,1.24509
fei_r16,excepted_endpoints,180
fei_r16,exceptions,14
fei_r16,flit_latency_spread_cycles,0
fei_r16,hold_slack_ns,0.010175
fei_r16,link_throughput_gbps,432.024
fei_r16,max_delays_ns,13.2407
fei_r16,period_ns,0.7407
fei_r16,power_mw,240.092
fei_r16,setup_slack_ns,0.02628
fei_r16,synth_cells,90636
fei_r16,timed_endpoints,83400
fei_r16,wire_length_um,952917
