name,figure,value
witney_dan,bench_cycles,9596
witney_dan,bench_dac_words,2399
witney_dan,bench_latency_cycles,11
witney_dan,cell_area_um2,520978
witney_dan,core_area_um2,4.93146e+06
witney_dan,cycles_per_sample,4
witney_dan,die_area_um2,4.98171e+06
witney_dan,excepted_endpoints,12136
witney_dan,exceptions,10
witney_dan,hold_slack_ns,0.125909
witney_dan,max_delays_ns,12.5
witney_dan,period_ns,12.5
witney_dan,power_mw,90.573
witney_dan,setup_slack_ns,0.45739
witney_dan,synth_cells,35229
witney_dan,timed_endpoints,35026
witney_dan,wire_length_um,3.39205e+06
witney_dan_100,bench_cycles,9596
witney_dan_100,bench_dac_words,2399
witney_dan_100,bench_latency_cycles,11
witney_dan_100,cell_area_um2,542310
witney_dan_100,core_area_um2,4.93146e+06
witney_dan_100,cycles_per_sample,4
witney_dan_100,die_area_um2,4.98171e+06
witney_dan_100,excepted_endpoints,12142
witney_dan_100,exceptions,10
witney_dan_100,hold_slack_ns,0.087817
witney_dan_100,max_delays_ns,10
witney_dan_100,period_ns,10
witney_dan_100,power_mw,116.701
witney_dan_100,setup_slack_ns,0.015318
witney_dan_100,synth_cells,38072
witney_dan_100,timed_endpoints,35029
witney_dan_100,wire_length_um,3.4216e+06
witney_dan_eco,bench_cycles,9596
witney_dan_eco,bench_dac_words,2399
witney_dan_eco,bench_latency_cycles,11
witney_dan_eco,cell_area_um2,520978
witney_dan_eco,core_area_um2,4.93146e+06
witney_dan_eco,cycles_per_sample,4
witney_dan_eco,die_area_um2,4.98171e+06
witney_dan_eco,eco_disturbance,0
witney_dan_eco,excepted_endpoints,12144
witney_dan_eco,exceptions,10
witney_dan_eco,hold_slack_ns,0.121197
witney_dan_eco,max_delays_ns,12.5
witney_dan_eco,period_ns,12.5
witney_dan_eco,power_mw,91.103
witney_dan_eco,setup_slack_ns,0.320945
witney_dan_eco,synth_cells,36200
witney_dan_eco,timed_endpoints,35050
witney_dan_eco,wire_length_um,3.47744e+06
witney_dan_eco_100,bench_cycles,9596
witney_dan_eco_100,bench_dac_words,2399
witney_dan_eco_100,bench_latency_cycles,11
witney_dan_eco_100,cell_area_um2,542310
witney_dan_eco_100,core_area_um2,4.93146e+06
witney_dan_eco_100,cycles_per_sample,4
witney_dan_eco_100,die_area_um2,4.98171e+06
witney_dan_eco_100,eco_disturbance,0
witney_dan_eco_100,excepted_endpoints,12150
witney_dan_eco_100,exceptions,10
witney_dan_eco_100,hold_slack_ns,0.092355
witney_dan_eco_100,max_delays_ns,10
witney_dan_eco_100,period_ns,10
witney_dan_eco_100,power_mw,117.33
witney_dan_eco_100,setup_slack_ns,-0.001204
witney_dan_eco_100,synth_cells,39745
witney_dan_eco_100,timed_endpoints,35053
witney_dan_eco_100,wire_length_um,3.50727e+06
witney_dan_eco_lanes3,bench_cycles,9596
witney_dan_eco_lanes3,bench_dac_words,2399
witney_dan_eco_lanes3,bench_latency_cycles,11
witney_dan_eco_lanes3,cell_area_um2,396607
witney_dan_eco_lanes3,core_area_um2,3.81926e+06
witney_dan_eco_lanes3,cycles_per_sample,4
witney_dan_eco_lanes3,die_area_um2,3.86307e+06
witney_dan_eco_lanes3,eco_disturbance,0
witney_dan_eco_lanes3,excepted_endpoints,9310
witney_dan_eco_lanes3,exceptions,10
witney_dan_eco_lanes3,hold_slack_ns,0.126128
witney_dan_eco_lanes3,max_delays_ns,12.5
witney_dan_eco_lanes3,period_ns,12.5
witney_dan_eco_lanes3,power_mw,68.8411
witney_dan_eco_lanes3,setup_slack_ns,0.525672
witney_dan_eco_lanes3,synth_cells,27461
witney_dan_eco_lanes3,timed_endpoints,26934
witney_dan_eco_lanes3,wire_length_um,2.38595e+06
witney_dan_lanes3,bench_cycles,9596
witney_dan_lanes3,bench_dac_words,2399
witney_dan_lanes3,bench_latency_cycles,11
witney_dan_lanes3,cell_area_um2,396607
witney_dan_lanes3,core_area_um2,3.81926e+06
witney_dan_lanes3,cycles_per_sample,4
witney_dan_lanes3,die_area_um2,3.86307e+06
witney_dan_lanes3,excepted_endpoints,9304
witney_dan_lanes3,exceptions,10
witney_dan_lanes3,hold_slack_ns,0.132195
witney_dan_lanes3,max_delays_ns,12.5
witney_dan_lanes3,period_ns,12.5
witney_dan_lanes3,power_mw,68.4346
witney_dan_lanes3,setup_slack_ns,0.540298
witney_dan_lanes3,synth_cells,26839
witney_dan_lanes3,timed_endpoints,26916
witney_dan_lanes3,wire_length_um,2.3e+06
