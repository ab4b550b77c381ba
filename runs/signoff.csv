name,figure,value
dmvr_lane,bench_interval_cycles,32
dmvr_lane,bench_latency_cycles,282
dmvr_lane,bench_latency_spread_cycles,0
dmvr_lane,cell_area_um2,9981.53
dmvr_lane,core_area_um2,21894.7
dmvr_lane,die_area_um2,21894.7
dmvr_lane,excepted_endpoints,0
dmvr_lane,exceptions,9
dmvr_lane,hold_slack_ns,0.00814
dmvr_lane,period_ns,0.943
dmvr_lane,power_mw,56.4219
dmvr_lane,setup_slack_ns,0.03522
dmvr_lane,synth_cells,48325
dmvr_lane,timed_endpoints,126324
dmvr_lane,wire_length_um,359116
