name,figure,value
pcl_lookup,bench_bus_latency,6
pcl_lookup,bench_keys_per_kcycle,500
pcl_lookup,bench_lookup_latency,26
pcl_lookup,cell_area_um2,245194
pcl_lookup,core_area_um2,2.03441e+06
pcl_lookup,die_area_um2,2.04577e+06
pcl_lookup,excepted_endpoints,2958
pcl_lookup,exceptions,7
pcl_lookup,hold_slack_ns,0.02131
pcl_lookup,max_delays_ns,51.428
pcl_lookup,period_ns,11.428
pcl_lookup,power_mw,12.7589
pcl_lookup,setup_slack_ns,0.105807
pcl_lookup,synth_cells,8276
pcl_lookup,timed_endpoints,11133
pcl_lookup,wire_length_um,1.01252e+06
pcl_top,bench_bus_latency,6
pcl_top,bench_keys_per_kcycle,500
pcl_top,bench_lookup_latency,26
pcl_top,cell_area_um2,190381
pcl_top,core_area_um2,1.34862e+07
pcl_top,die_area_um2,1.3675e+07
pcl_top,excepted_endpoints,428
pcl_top,exceptions,11
pcl_top,hold_slack_ns,0.063465
pcl_top,max_delays_ns,51.428
pcl_top,period_ns,11.428
pcl_top,power_mw,62.2365
pcl_top,setup_slack_ns,1.09141
pcl_top,synth_cells,2180
pcl_top,timed_endpoints,11488
pcl_top,wire_length_um,1.6965e+06
