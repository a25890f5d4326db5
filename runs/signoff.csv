name,figure,value
fei,bench_flit_latency_max_cycles,6
fei,bench_flit_latency_min_cycles,6
fei,bench_flit_rate_permille,1000
fei,bench_replay_flag_latency_max_cycles,7
fei,bench_replay_flag_latency_min_cycles,7
fei,cell_area_um2,12736.8
fei,core_area_um2,27404.8
fei,die_area_um2,28863.3
fei,die_aspect_ratio,1.25178
fei,excepted_endpoints,180
fei,exceptions,14
fei,flit_latency_spread_cycles,0
fei,hold_slack_ns,0.010784
fei,link_throughput_gbps,432.024
fei,max_delays_ns,13.2407
fei,period_ns,0.7407
fei,power_mw,239.537
fei,setup_slack_ns,0.041388
fei,synth_cells,69777
fei,timed_endpoints,68008
fei,wire_length_um,739892
