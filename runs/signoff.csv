name,figure,value
conversano,bench_loop_cycles,9
conversano,bench_symbol_cycles,1111
conversano,cell_area_um2,2.45126e+06
conversano,core_area_um2,4.59138e+06
conversano,die_area_um2,8.09402e+06
conversano,excepted_endpoints,70970
conversano,exceptions,28
conversano,hold_slack_ns,0.064928
conversano,max_delays_ns,97.36
conversano,multicycles,22
conversano,period_ns,8.68
conversano,power_mw,48.2349
conversano,setup_slack_ns,1.04296
conversano,synth_cells,88306
conversano,timed_endpoints,214594
conversano,wire_length_um,6.29164e+06
