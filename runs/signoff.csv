name,figure,value
witney_dan,bench_cycles,9596
witney_dan,bench_dac_words,2399
witney_dan,bench_latency_cycles,11
witney_dan,cell_area_um2,515711
witney_dan,core_area_um2,4.93146e+06
witney_dan,cycles_per_sample,4
witney_dan,die_area_um2,4.98171e+06
witney_dan,excepted_endpoints,12130
witney_dan,exceptions,10
witney_dan,hold_slack_ns,0.1253
witney_dan,max_delays_ns,12.5
witney_dan,period_ns,12.5
witney_dan,power_mw,91.5058
witney_dan,setup_slack_ns,0.527399
witney_dan,synth_cells,35229
witney_dan,timed_endpoints,35023
witney_dan,wire_length_um,3.39859e+06
witney_dan_100,bench_cycles,9596
witney_dan_100,bench_dac_words,2399
witney_dan_100,bench_latency_cycles,11
witney_dan_100,cell_area_um2,533594
witney_dan_100,core_area_um2,4.93146e+06
witney_dan_100,cycles_per_sample,4
witney_dan_100,die_area_um2,4.98171e+06
witney_dan_100,excepted_endpoints,12132
witney_dan_100,exceptions,10
witney_dan_100,hold_slack_ns,0.105536
witney_dan_100,max_delays_ns,10
witney_dan_100,period_ns,10
witney_dan_100,power_mw,116.597
witney_dan_100,setup_slack_ns,0.102191
witney_dan_100,synth_cells,38072
witney_dan_100,timed_endpoints,35024
witney_dan_100,wire_length_um,3.43134e+06
witney_dan_eco,bench_cycles,9596
witney_dan_eco,bench_dac_words,2399
witney_dan_eco,bench_latency_cycles,11
witney_dan_eco,cell_area_um2,515711
witney_dan_eco,core_area_um2,4.93146e+06
witney_dan_eco,cycles_per_sample,4
witney_dan_eco,die_area_um2,4.98171e+06
witney_dan_eco,eco_disturbance,0
witney_dan_eco,excepted_endpoints,12138
witney_dan_eco,exceptions,10
witney_dan_eco,hold_slack_ns,0.125833
witney_dan_eco,max_delays_ns,12.5
witney_dan_eco,period_ns,12.5
witney_dan_eco,power_mw,94.7433
witney_dan_eco,setup_slack_ns,-2.62902
witney_dan_eco,synth_cells,36200
witney_dan_eco,timed_endpoints,35047
witney_dan_eco,wire_length_um,3.52e+06
witney_dan_eco_100,bench_cycles,9596
witney_dan_eco_100,bench_dac_words,2399
witney_dan_eco_100,bench_latency_cycles,11
witney_dan_eco_100,cell_area_um2,533594
witney_dan_eco_100,core_area_um2,4.93146e+06
witney_dan_eco_100,cycles_per_sample,4
witney_dan_eco_100,die_area_um2,4.98171e+06
witney_dan_eco_100,eco_disturbance,0
witney_dan_eco_100,excepted_endpoints,12140
witney_dan_eco_100,exceptions,10
witney_dan_eco_100,hold_slack_ns,0.111574
witney_dan_eco_100,max_delays_ns,10
witney_dan_eco_100,period_ns,10
witney_dan_eco_100,power_mw,120.729
witney_dan_eco_100,setup_slack_ns,-4.53315
witney_dan_eco_100,synth_cells,39745
witney_dan_eco_100,timed_endpoints,35048
witney_dan_eco_100,wire_length_um,3.55991e+06
witney_dan_eco_lanes3,bench_cycles,9596
witney_dan_eco_lanes3,bench_dac_words,2399
witney_dan_eco_lanes3,bench_latency_cycles,11
witney_dan_eco_lanes3,cell_area_um2,390949
witney_dan_eco_lanes3,core_area_um2,3.81926e+06
witney_dan_eco_lanes3,cycles_per_sample,4
witney_dan_eco_lanes3,die_area_um2,3.86307e+06
witney_dan_eco_lanes3,eco_disturbance,0
witney_dan_eco_lanes3,excepted_endpoints,9306
witney_dan_eco_lanes3,exceptions,10
witney_dan_eco_lanes3,hold_slack_ns,0.107041
witney_dan_eco_lanes3,max_delays_ns,12.5
witney_dan_eco_lanes3,period_ns,12.5
witney_dan_eco_lanes3,power_mw,71.1915
witney_dan_eco_lanes3,setup_slack_ns,-2.50595
witney_dan_eco_lanes3,synth_cells,27461
witney_dan_eco_lanes3,timed_endpoints,26932
witney_dan_eco_lanes3,wire_length_um,2.39867e+06
witney_dan_lanes3,bench_cycles,9596
witney_dan_lanes3,bench_dac_words,2399
witney_dan_lanes3,bench_latency_cycles,11
witney_dan_lanes3,cell_area_um2,390949
witney_dan_lanes3,core_area_um2,3.81926e+06
witney_dan_lanes3,cycles_per_sample,4
witney_dan_lanes3,die_area_um2,3.86307e+06
witney_dan_lanes3,excepted_endpoints,9300
witney_dan_lanes3,exceptions,10
witney_dan_lanes3,hold_slack_ns,0.106666
witney_dan_lanes3,max_delays_ns,12.5
witney_dan_lanes3,period_ns,12.5
witney_dan_lanes3,power_mw,68.7219
witney_dan_lanes3,setup_slack_ns,0.679009
witney_dan_lanes3,synth_cells,26839
witney_dan_lanes3,timed_endpoints,26914
witney_dan_lanes3,wire_length_um,2.29787e+06
