name,figure,value
colcal,bench_latency_max_cycles,8
colcal,bench_latency_min_cycles,8
colcal,bench_pixels_per_cycle,4
colcal,bench_updates_per_cycle,1
colcal,cell_area_um2,863637
colcal,core_area_um2,7.17756e+06
colcal,die_area_um2,7.31541e+06
colcal,excepted_endpoints,4152
colcal,exceptions,8
colcal,hold_slack_ns,0.099234
colcal,latency_spread_cycles,0
colcal,max_delays_ns,31.25
colcal,period_ns,12.5
colcal,power_mw,91.8359
colcal,setup_slack_ns,0.391386
colcal,synth_cells,53374
colcal,timed_endpoints,47792
colcal,wire_length_um,5.92391e+06
colcal_revb,bench_latency_max_cycles,8
colcal_revb,bench_latency_min_cycles,8
colcal_revb,bench_pixels_per_cycle,4
colcal_revb,bench_updates_per_cycle,1
colcal_revb,cell_area_um2,903032
colcal_revb,core_area_um2,7.17756e+06
colcal_revb,die_area_um2,7.31541e+06
colcal_revb,excepted_endpoints,4570
colcal_revb,exceptions,8
colcal_revb,hold_slack_ns,0.075463
colcal_revb,latency_spread_cycles,0
colcal_revb,max_delays_ns,31.25
colcal_revb,period_ns,12.5
colcal_revb,power_mw,94.1331
colcal_revb,setup_slack_ns,0.085431
colcal_revb,synth_cells,55782
colcal_revb,timed_endpoints,49380
colcal_revb,wire_length_um,6.30973e+06
