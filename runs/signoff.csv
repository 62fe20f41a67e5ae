name,figure,value
evp,bench_cycles_per_event,8
evp,bench_latency_cycles,47
evp,cell_area_um2,1.08956e+06
evp,core_area_um2,2.94549e+06
evp,die_area_um2,3.16075e+06
evp,excepted_endpoints,1512
evp,exceptions,11
evp,hold_slack_ns,0.099117
evp,max_delays_ns,7
evp,period_ns,7.14286
evp,power_mw,40.8843
evp,setup_slack_ns,0.359714
evp,synth_cells,48380
evp,timed_endpoints,44370
evp,wire_length_um,3.58203e+06
evp_compact,bench_cycles_per_event,8
evp_compact,bench_latency_cycles,47
evp_compact,cell_area_um2,1.09068e+06
evp_compact,core_area_um2,2.51916e+06
evp_compact,die_area_um2,2.7185e+06
evp_compact,excepted_endpoints,1512
evp_compact,exceptions,11
evp_compact,hold_slack_ns,0.040306
evp_compact,max_delays_ns,7
evp_compact,period_ns,7.14286
evp_compact,power_mw,41.2965
evp_compact,setup_slack_ns,0.414855
evp_compact,synth_cells,48380
evp_compact,timed_endpoints,44379
evp_compact,wire_length_um,3.58898e+06
evp_eco,bench_cycles_per_event,8
evp_eco,bench_latency_cycles,47
evp_eco,cell_area_um2,1.19736e+06
evp_eco,core_area_um2,2.94549e+06
evp_eco,die_area_um2,3.16075e+06
evp_eco,excepted_endpoints,1468
evp_eco,exceptions,11
evp_eco,hold_slack_ns,0.088374
evp_eco,max_delays_ns,7
evp_eco,period_ns,7.14286
evp_eco,power_mw,56.8489
evp_eco,setup_slack_ns,0.403731
evp_eco,synth_cells,51804
evp_eco,timed_endpoints,45587
evp_eco,wire_length_um,3.67799e+06
