name,figure,value
crs_slice,bench_cycles,17254
crs_slice,bench_epoch_latency_cycles,9
crs_slice,bench_samples_per_cycle,128
crs_slice,bench_starved_cycles,0
crs_slice,cell_area_um2,550148
crs_slice,core_area_um2,1.51722e+06
crs_slice,die_area_um2,1.55708e+06
crs_slice,excepted_endpoints,311
crs_slice,exceptions,8
crs_slice,hold_slack_ns,0.100543
crs_slice,max_delays_ns,23.076
crs_slice,period_ns,7.692
crs_slice,power_mw,13.0354
crs_slice,setup_slack_ns,0.159476
crs_slice,synth_cells,30637
crs_slice,timed_endpoints,38180
crs_slice,wire_length_um,1.99789e+06
crs_top,bench_cycles,17254
crs_top,bench_epoch_latency_cycles,9
crs_top,bench_samples_per_cycle,128
crs_top,bench_starved_cycles,0
crs_top,cell_area_um2,328767
crs_top,core_area_um2,8.13976e+06
crs_top,die_area_um2,8.22182e+06
crs_top,excepted_endpoints,11151
crs_top,exceptions,35
crs_top,hold_slack_ns,0.065129
crs_top,max_delays_ns,67.692
crs_top,multicycles,1
crs_top,period_ns,7.692
crs_top,power_mw,76.0535
crs_top,setup_slack_ns,0
crs_top,synth_cells,6361
crs_top,timed_endpoints,26391
crs_top,wire_length_um,2.52029e+06
