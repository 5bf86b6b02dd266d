name,figure,value
witney_dan,bench_cycles,9596
witney_dan,bench_dac_words,2399
witney_dan,bench_latency_cycles,11
witney_dan,cell_area_um2,505093
witney_dan,core_area_um2,4.93146e+06
witney_dan,cycles_per_sample,4
witney_dan,die_area_um2,4.98171e+06
witney_dan,excepted_endpoints,12138
witney_dan,exceptions,10
witney_dan,hold_slack_ns,0.1356
witney_dan,max_delays_ns,12.5
witney_dan,period_ns,12.5
witney_dan,power_mw,91.6673
witney_dan,setup_slack_ns,0.719494
witney_dan,synth_cells,35051
witney_dan,timed_endpoints,35023
witney_dan,wire_length_um,3.37504e+06
witney_dan_100,bench_cycles,9596
witney_dan_100,bench_dac_words,2399
witney_dan_100,bench_latency_cycles,11
witney_dan_100,cell_area_um2,522058
witney_dan_100,core_area_um2,4.93146e+06
witney_dan_100,cycles_per_sample,4
witney_dan_100,die_area_um2,4.98171e+06
witney_dan_100,excepted_endpoints,12144
witney_dan_100,exceptions,10
witney_dan_100,hold_slack_ns,0.129156
witney_dan_100,max_delays_ns,10
witney_dan_100,period_ns,10
witney_dan_100,power_mw,116.886
witney_dan_100,setup_slack_ns,0.055548
witney_dan_100,synth_cells,38232
witney_dan_100,timed_endpoints,35026
witney_dan_100,wire_length_um,3.45412e+06
witney_dan_eco,bench_cycles,9596
witney_dan_eco,bench_dac_words,2399
witney_dan_eco,bench_latency_cycles,11
witney_dan_eco,cell_area_um2,505093
witney_dan_eco,core_area_um2,4.93146e+06
witney_dan_eco,cycles_per_sample,4
witney_dan_eco,die_area_um2,4.98171e+06
witney_dan_eco,eco_disturbance,0
witney_dan_eco,excepted_endpoints,12146
witney_dan_eco,exceptions,10
witney_dan_eco,hold_slack_ns,0.133837
witney_dan_eco,max_delays_ns,12.5
witney_dan_eco,period_ns,12.5
witney_dan_eco,power_mw,91.986
witney_dan_eco,setup_slack_ns,0.705438
witney_dan_eco,synth_cells,35245
witney_dan_eco,timed_endpoints,35047
witney_dan_eco,wire_length_um,3.39849e+06
witney_dan_eco_100,bench_cycles,9596
witney_dan_eco_100,bench_dac_words,2399
witney_dan_eco_100,bench_latency_cycles,11
witney_dan_eco_100,cell_area_um2,522058
witney_dan_eco_100,core_area_um2,4.93146e+06
witney_dan_eco_100,cycles_per_sample,4
witney_dan_eco_100,die_area_um2,4.98171e+06
witney_dan_eco_100,eco_disturbance,0
witney_dan_eco_100,excepted_endpoints,12152
witney_dan_eco_100,exceptions,10
witney_dan_eco_100,hold_slack_ns,0.129484
witney_dan_eco_100,max_delays_ns,10
witney_dan_eco_100,period_ns,10
witney_dan_eco_100,power_mw,117.316
witney_dan_eco_100,setup_slack_ns,0.052049
witney_dan_eco_100,synth_cells,38409
witney_dan_eco_100,timed_endpoints,35050
witney_dan_eco_100,wire_length_um,3.4807e+06
witney_dan_eco_lanes3,bench_cycles,9596
witney_dan_eco_lanes3,bench_dac_words,2399
witney_dan_eco_lanes3,bench_latency_cycles,11
witney_dan_eco_lanes3,cell_area_um2,379968
witney_dan_eco_lanes3,core_area_um2,3.81926e+06
witney_dan_eco_lanes3,cycles_per_sample,4
witney_dan_eco_lanes3,die_area_um2,3.86307e+06
witney_dan_eco_lanes3,eco_disturbance,0
witney_dan_eco_lanes3,excepted_endpoints,9308
witney_dan_eco_lanes3,exceptions,10
witney_dan_eco_lanes3,hold_slack_ns,0.116143
witney_dan_eco_lanes3,max_delays_ns,12.5
witney_dan_eco_lanes3,period_ns,12.5
witney_dan_eco_lanes3,power_mw,69.3674
witney_dan_eco_lanes3,setup_slack_ns,0.779228
witney_dan_eco_lanes3,synth_cells,26966
witney_dan_eco_lanes3,timed_endpoints,26930
witney_dan_eco_lanes3,wire_length_um,2.32339e+06
witney_dan_lanes3,bench_cycles,9596
witney_dan_lanes3,bench_dac_words,2399
witney_dan_lanes3,bench_latency_cycles,11
witney_dan_lanes3,cell_area_um2,379968
witney_dan_lanes3,core_area_um2,3.81926e+06
witney_dan_lanes3,cycles_per_sample,4
witney_dan_lanes3,die_area_um2,3.86307e+06
witney_dan_lanes3,excepted_endpoints,9302
witney_dan_lanes3,exceptions,10
witney_dan_lanes3,hold_slack_ns,0.117511
witney_dan_lanes3,max_delays_ns,12.5
witney_dan_lanes3,period_ns,12.5
witney_dan_lanes3,power_mw,69.1491
witney_dan_lanes3,setup_slack_ns,0.77982
witney_dan_lanes3,synth_cells,26699
witney_dan_lanes3,timed_endpoints,26912
witney_dan_lanes3,wire_length_um,2.30894e+06
