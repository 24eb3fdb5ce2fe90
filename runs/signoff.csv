name,figure,value
crs_slice,bench_cycles,17254
crs_slice,bench_epoch_latency_cycles,9
crs_slice,bench_samples_per_cycle,128
crs_slice,bench_starved_cycles,0
crs_slice,cell_area_um2,542939
crs_slice,core_area_um2,1.51722e+06
crs_slice,die_area_um2,1.55708e+06
crs_slice,excepted_endpoints,291
crs_slice,exceptions,8
crs_slice,hold_slack_ns,0.071737
crs_slice,max_delays_ns,23.076
crs_slice,period_ns,7.692
crs_slice,power_mw,13.3604
crs_slice,setup_slack_ns,0.080482
crs_slice,synth_cells,30720
crs_slice,timed_endpoints,38180
crs_slice,wire_length_um,1.99856e+06
crs_top,bench_cycles,17254
crs_top,bench_epoch_latency_cycles,9
crs_top,bench_samples_per_cycle,128
crs_top,bench_starved_cycles,0
crs_top,cell_area_um2,313804
crs_top,core_area_um2,8.13976e+06
crs_top,die_area_um2,8.22182e+06
crs_top,excepted_endpoints,11179
crs_top,exceptions,35
crs_top,hold_slack_ns,0.06385
crs_top,max_delays_ns,67.692
crs_top,multicycles,1
crs_top,period_ns,7.692
crs_top,power_mw,77.7198
crs_top,setup_slack_ns,0
crs_top,synth_cells,6361
crs_top,timed_endpoints,26383
crs_top,wire_length_um,2.50056e+06
