name,figure,value
akialoa_ctr,bench_conflicts,1296
akialoa_ctr,bench_trigger_cells_per_crossing,48
akialoa_ctr,bench_write_latency_cycles,7
akialoa_ctr,cell_area_um2,868281
akialoa_ctr,core_area_um2,4.23317e+06
akialoa_ctr,die_area_um2,4.32468e+06
akialoa_ctr,excepted_endpoints,2638
akialoa_ctr,exceptions,14
akialoa_ctr,hold_slack_ns,0.100654
akialoa_ctr,max_delays_ns,27.1286
akialoa_ctr,period_ns,7.1286
akialoa_ctr,power_mw,41.1883
akialoa_ctr,setup_slack_ns,0.546882
akialoa_ctr,synth_cells,44263
akialoa_ctr,timed_endpoints,46927
akialoa_ctr,wire_length_um,5.18364e+06
akialoa_ctr_eco,bench_conflicts,1296
akialoa_ctr_eco,bench_trigger_cells_per_crossing,48
akialoa_ctr_eco,bench_write_latency_cycles,7
akialoa_ctr_eco,cell_area_um2,868281
akialoa_ctr_eco,core_area_um2,4.23317e+06
akialoa_ctr_eco,die_area_um2,4.32468e+06
akialoa_ctr_eco,excepted_endpoints,2642
akialoa_ctr_eco,exceptions,14
akialoa_ctr_eco,hold_slack_ns,0.100653
akialoa_ctr_eco,max_delays_ns,27.1286
akialoa_ctr_eco,period_ns,7.1286
akialoa_ctr_eco,power_mw,41.1895
akialoa_ctr_eco,setup_slack_ns,0.546883
akialoa_ctr_eco,synth_cells,44243
akialoa_ctr_eco,timed_endpoints,46931
akialoa_ctr_eco,wire_length_um,5.18905e+06
akialoa_ctr_narrow,bench_conflicts,1296
akialoa_ctr_narrow,bench_trigger_cells_per_crossing,48
akialoa_ctr_narrow,bench_write_latency_cycles,7
akialoa_ctr_narrow,cell_area_um2,875408
akialoa_ctr_narrow,core_area_um2,3.71671e+06
akialoa_ctr_narrow,die_area_um2,3.80808e+06
akialoa_ctr_narrow,excepted_endpoints,2638
akialoa_ctr_narrow,exceptions,14
akialoa_ctr_narrow,hold_slack_ns,0.112989
akialoa_ctr_narrow,max_delays_ns,27.1286
akialoa_ctr_narrow,period_ns,7.1286
akialoa_ctr_narrow,power_mw,41.395
akialoa_ctr_narrow,setup_slack_ns,0.783886
akialoa_ctr_narrow,synth_cells,44263
akialoa_ctr_narrow,timed_endpoints,46927
akialoa_ctr_narrow,wire_length_um,5.16168e+06
akialoa_ctr_narrow_eco,bench_conflicts,1296
akialoa_ctr_narrow_eco,bench_trigger_cells_per_crossing,48
akialoa_ctr_narrow_eco,bench_write_latency_cycles,7
akialoa_ctr_narrow_eco,cell_area_um2,875408
akialoa_ctr_narrow_eco,core_area_um2,3.71671e+06
akialoa_ctr_narrow_eco,die_area_um2,3.80808e+06
akialoa_ctr_narrow_eco,excepted_endpoints,2642
akialoa_ctr_narrow_eco,exceptions,14
akialoa_ctr_narrow_eco,hold_slack_ns,0.113071
akialoa_ctr_narrow_eco,max_delays_ns,27.1286
akialoa_ctr_narrow_eco,period_ns,7.1286
akialoa_ctr_narrow_eco,power_mw,41.3981
akialoa_ctr_narrow_eco,setup_slack_ns,0.783887
akialoa_ctr_narrow_eco,synth_cells,44243
akialoa_ctr_narrow_eco,timed_endpoints,46931
akialoa_ctr_narrow_eco,wire_length_um,5.16871e+06
