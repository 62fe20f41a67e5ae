name,figure,value
evp,bench_cycles_per_event,8
evp,bench_latency_cycles,47
evp,cell_area_um2,1.19736e+06
evp,core_area_um2,2.94549e+06
evp,die_area_um2,3.16075e+06
evp,excepted_endpoints,1466
evp,exceptions,11
evp,hold_slack_ns,0.088374
evp,max_delays_ns,7
evp,period_ns,7.14286
evp,power_mw,56.8479
evp,setup_slack_ns,0.403729
evp,synth_cells,51720
evp,timed_endpoints,45583
evp,wire_length_um,3.67438e+06
