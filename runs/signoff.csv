name,figure,value
colcal,bench_latency_max_cycles,8
colcal,bench_latency_min_cycles,8
colcal,bench_pixels_per_cycle,4
colcal,bench_updates_per_cycle,1
colcal,cell_area_um2,877711
colcal,core_area_um2,7.17756e+06
colcal,die_area_um2,7.31541e+06
colcal,excepted_endpoints,4446
colcal,exceptions,8
colcal,hold_slack_ns,0.089024
colcal,latency_spread_cycles,0
colcal,max_delays_ns,31.25
colcal,period_ns,12.5
colcal,power_mw,93.2752
colcal,setup_slack_ns,0.110379
colcal,synth_cells,54085
colcal,timed_endpoints,49381
colcal,wire_length_um,5.93677e+06
colcal_revb,bench_latency_max_cycles,8
colcal_revb,bench_latency_min_cycles,8
colcal_revb,bench_pixels_per_cycle,4
colcal_revb,bench_updates_per_cycle,1
colcal_revb,cell_area_um2,919474
colcal_revb,core_area_um2,7.17756e+06
colcal_revb,die_area_um2,7.31541e+06
colcal_revb,excepted_endpoints,5026
colcal_revb,exceptions,8
colcal_revb,hold_slack_ns,0.09693
colcal_revb,latency_spread_cycles,0
colcal_revb,max_delays_ns,31.25
colcal_revb,period_ns,12.5
colcal_revb,power_mw,95.2189
colcal_revb,setup_slack_ns,0.117221
colcal_revb,synth_cells,56484
colcal_revb,timed_endpoints,51029
colcal_revb,wire_length_um,6.40402e+06
