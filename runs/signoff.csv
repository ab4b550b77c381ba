name,figure,value
dmvr_lane,bench_interval_cycles,32
dmvr_lane,bench_latency_cycles,282
dmvr_lane,bench_latency_spread_cycles,0
dmvr_lane,cell_area_um2,9885.01
dmvr_lane,core_area_um2,21894.7
dmvr_lane,die_area_um2,21894.7
dmvr_lane,excepted_endpoints,0
dmvr_lane,exceptions,9
dmvr_lane,hold_slack_ns,0.007733
dmvr_lane,period_ns,0.943
dmvr_lane,power_mw,56.1557
dmvr_lane,setup_slack_ns,0.042132
dmvr_lane,synth_cells,48325
dmvr_lane,timed_endpoints,126324
dmvr_lane,wire_length_um,357976
dmvr_top,bench_interval_cycles,32
dmvr_top,bench_latency_cycles,282
dmvr_top,bench_latency_spread_cycles,0
dmvr_top,cell_area_um2,5431.25
dmvr_top,core_area_um2,276166
dmvr_top,die_area_um2,276166
dmvr_top,excepted_endpoints,3110
dmvr_top,exceptions,24
dmvr_top,hold_slack_ns,0.007882
dmvr_top,max_delays_ns,10.943
dmvr_top,period_ns,0.943
dmvr_top,power_mw,478.448
dmvr_top,setup_slack_ns,0
dmvr_top,synth_cells,13471
dmvr_top,timed_endpoints,71350
dmvr_top,wire_length_um,1.48412e+06
