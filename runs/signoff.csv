name,figure,value
akialoa_ctr,bench_conflicts,1296
akialoa_ctr,bench_trigger_cells_per_crossing,48
akialoa_ctr,bench_write_latency_cycles,7
akialoa_ctr,cell_area_um2,850562
akialoa_ctr,core_area_um2,4.23317e+06
akialoa_ctr,die_area_um2,4.32468e+06
akialoa_ctr,excepted_endpoints,2638
akialoa_ctr,exceptions,14
akialoa_ctr,hold_slack_ns,0.064745
akialoa_ctr,max_delays_ns,27.1286
akialoa_ctr,period_ns,7.1286
akialoa_ctr,power_mw,39.9726
akialoa_ctr,setup_slack_ns,0.668467
akialoa_ctr,synth_cells,45679
akialoa_ctr,timed_endpoints,46435
akialoa_ctr,wire_length_um,3.9879e+06
