name,figure,value
conversano,bench_loop_cycles,9
conversano,bench_symbol_cycles,1111
conversano,cell_area_um2,2.45745e+06
conversano,core_area_um2,4.59138e+06
conversano,die_area_um2,8.09402e+06
conversano,excepted_endpoints,70970
conversano,exceptions,28
conversano,hold_slack_ns,0.06663
conversano,max_delays_ns,97.36
conversano,multicycles,22
conversano,period_ns,8.68
conversano,power_mw,49.456
conversano,setup_slack_ns,0.957855
conversano,synth_cells,88393
conversano,timed_endpoints,214609
conversano,wire_length_um,6.17187e+06
