name,figure,value
colcal,bench_latency_max_cycles,8
colcal,bench_latency_min_cycles,8
colcal,bench_pixels_per_cycle,4
colcal,bench_updates_per_cycle,1
colcal,cell_area_um2,898885
colcal,core_area_um2,7.17756e+06
colcal,die_area_um2,7.31541e+06
colcal,excepted_endpoints,4018
colcal,exceptions,8
colcal,hold_slack_ns,0.061743
colcal,latency_spread_cycles,0
colcal,max_delays_ns,31.25
colcal,period_ns,12.5
colcal,power_mw,97.8354
colcal,setup_slack_ns,0.280163
colcal,synth_cells,53374
colcal,timed_endpoints,47633
colcal,wire_length_um,5.9697e+06
colcal_revb,bench_latency_max_cycles,8
colcal_revb,bench_latency_min_cycles,8
colcal_revb,bench_pixels_per_cycle,4
colcal_revb,bench_updates_per_cycle,1
colcal_revb,cell_area_um2,939139
colcal_revb,core_area_um2,7.17756e+06
colcal_revb,die_area_um2,7.31541e+06
colcal_revb,excepted_endpoints,4346
colcal_revb,exceptions,8
colcal_revb,hold_slack_ns,0.073927
colcal_revb,latency_spread_cycles,0
colcal_revb,max_delays_ns,31.25
colcal_revb,period_ns,12.5
colcal_revb,power_mw,99.7625
colcal_revb,setup_slack_ns,0.099563
colcal_revb,synth_cells,55782
colcal_revb,timed_endpoints,49176
colcal_revb,wire_length_um,6.35158e+06
