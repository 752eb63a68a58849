name,figure,value
conversano,bench_loop_cycles,9
conversano,bench_symbol_cycles,1111
conversano,cell_area_um2,1.98417e+06
conversano,core_area_um2,4.59138e+06
conversano,die_area_um2,8.09402e+06
conversano,excepted_endpoints,50964
conversano,exceptions,28
conversano,hold_slack_ns,0.074793
conversano,max_delays_ns,97.36
conversano,multicycles,22
conversano,period_ns,8.68
conversano,power_mw,46.2147
conversano,setup_slack_ns,0.957947
conversano,synth_cells,74842
conversano,timed_endpoints,162239
conversano,wire_length_um,5.56972e+06
conversano-eco,bench_bearing_error_deg,0.59
conversano-eco,bench_loop_cycles,9
conversano-eco,bench_symbol_cycles,1111
conversano-eco,cell_area_um2,1.98417e+06
conversano-eco,core_area_um2,4.59138e+06
conversano-eco,die_area_um2,8.09402e+06
conversano-eco,excepted_endpoints,50980
conversano-eco,exceptions,28
conversano-eco,hold_slack_ns,0.073441
conversano-eco,max_delays_ns,97.36
conversano-eco,multicycles,22
conversano-eco,period_ns,8.68
conversano-eco,power_mw,46.2463
conversano-eco,setup_slack_ns,0.957708
conversano-eco,synth_cells,74902
conversano-eco,timed_endpoints,162263
conversano-eco,wire_length_um,5.59142e+06
