name,figure,value
witney_dan,bench_cycles,9596
witney_dan,bench_dac_words,2399
witney_dan,bench_latency_cycles,11
witney_dan,cell_area_um2,510318
witney_dan,core_area_um2,4.93146e+06
witney_dan,cycles_per_sample,4
witney_dan,die_area_um2,4.98171e+06
witney_dan,excepted_endpoints,12136
witney_dan,exceptions,10
witney_dan,hold_slack_ns,0.136012
witney_dan,max_delays_ns,12.5
witney_dan,period_ns,12.5
witney_dan,power_mw,80.7473
witney_dan,setup_slack_ns,0.386465
witney_dan,synth_cells,36157
witney_dan,timed_endpoints,35022
witney_dan,wire_length_um,3.41431e+06
witney_dan_eco,bench_cycles,9596
witney_dan_eco,bench_dac_words,2399
witney_dan_eco,bench_latency_cycles,11
witney_dan_eco,cell_area_um2,510318
witney_dan_eco,core_area_um2,4.93146e+06
witney_dan_eco,cycles_per_sample,4
witney_dan_eco,die_area_um2,4.98171e+06
witney_dan_eco,eco_disturbance,0
witney_dan_eco,excepted_endpoints,12144
witney_dan_eco,exceptions,10
witney_dan_eco,hold_slack_ns,0.135962
witney_dan_eco,max_delays_ns,12.5
witney_dan_eco,period_ns,12.5
witney_dan_eco,power_mw,80.9971
witney_dan_eco,setup_slack_ns,0.384012
witney_dan_eco,synth_cells,36312
witney_dan_eco,timed_endpoints,35046
witney_dan_eco,wire_length_um,3.43525e+06
