name,figure,value
akialoa_ctr,bench_conflicts,1296
akialoa_ctr,bench_trigger_cells_per_crossing,48
akialoa_ctr,bench_write_latency_cycles,7
akialoa_ctr,cell_area_um2,881677
akialoa_ctr,core_area_um2,4.23317e+06
akialoa_ctr,die_area_um2,4.32468e+06
akialoa_ctr,excepted_endpoints,2584
akialoa_ctr,exceptions,14
akialoa_ctr,hold_slack_ns,0.095155
akialoa_ctr,max_delays_ns,26.2375
akialoa_ctr,period_ns,6.2375
akialoa_ctr,power_mw,46.2328
akialoa_ctr,setup_slack_ns,0.698519
akialoa_ctr,synth_cells,44185
akialoa_ctr,timed_endpoints,46939
akialoa_ctr,wire_length_um,5.03936e+06
akialoa_ctr_narrow,bench_conflicts,1296
akialoa_ctr_narrow,bench_trigger_cells_per_crossing,48
akialoa_ctr_narrow,bench_write_latency_cycles,7
akialoa_ctr_narrow,cell_area_um2,877921
akialoa_ctr_narrow,core_area_um2,3.71671e+06
akialoa_ctr_narrow,die_area_um2,3.80808e+06
akialoa_ctr_narrow,excepted_endpoints,2584
akialoa_ctr_narrow,exceptions,14
akialoa_ctr_narrow,hold_slack_ns,0.10939
akialoa_ctr_narrow,max_delays_ns,26.2375
akialoa_ctr_narrow,period_ns,6.2375
akialoa_ctr_narrow,power_mw,46.6088
akialoa_ctr_narrow,setup_slack_ns,0.445096
akialoa_ctr_narrow,synth_cells,44185
akialoa_ctr_narrow,timed_endpoints,46939
akialoa_ctr_narrow,wire_length_um,5.12339e+06
