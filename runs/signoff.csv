name,figure,value
dmvr_lane,bench_interval_cycles,32
dmvr_lane,bench_latency_cycles,282
dmvr_lane,bench_latency_spread_cycles,0
dmvr_lane,cell_area_um2,9617.27
dmvr_lane,core_area_um2,22380
dmvr_lane,die_area_um2,22380
dmvr_lane,excepted_endpoints,0
dmvr_lane,exceptions,9
dmvr_lane,hold_slack_ns,0.00918
dmvr_lane,period_ns,0.943
dmvr_lane,power_mw,55.6991
dmvr_lane,setup_slack_ns,0.042585
dmvr_lane,synth_cells,48325
dmvr_lane,timed_endpoints,126324
dmvr_lane,wire_length_um,353106
dmvr_top,bench_interval_cycles,32
dmvr_top,bench_latency_cycles,282
dmvr_top,bench_latency_spread_cycles,0
dmvr_top,cell_area_um2,5229.71
dmvr_top,core_area_um2,280675
dmvr_top,die_area_um2,280675
dmvr_top,excepted_endpoints,3086
dmvr_top,exceptions,24
dmvr_top,hold_slack_ns,0.00842
dmvr_top,max_delays_ns,10.943
dmvr_top,period_ns,0.943
dmvr_top,power_mw,475.044
dmvr_top,setup_slack_ns,0.025665
dmvr_top,synth_cells,13461
dmvr_top,timed_endpoints,71342
dmvr_top,wire_length_um,1.40608e+06
