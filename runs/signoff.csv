name,figure,value
crs_slice,bench_cycles,17063
crs_slice,bench_epoch_latency_cycles,9
crs_slice,bench_samples_per_cycle,128
crs_slice,bench_starved_cycles,0
crs_slice,cell_area_um2,528858
crs_slice,core_area_um2,1.51722e+06
crs_slice,die_area_um2,1.55708e+06
crs_slice,excepted_endpoints,276
crs_slice,exceptions,7
crs_slice,hold_slack_ns,0.089582
crs_slice,max_delays_ns,8.511
crs_slice,period_ns,8.511
crs_slice,power_mw,11.2732
crs_slice,setup_slack_ns,0.483865
crs_slice,synth_cells,30758
crs_slice,timed_endpoints,38629
crs_slice,wire_length_um,1.96932e+06
