name,figure,value
conversano,bench_loop_cycles,9
conversano,bench_symbol_cycles,1111
conversano,cell_area_um2,2.58878e+06
conversano,core_area_um2,4.59138e+06
conversano,die_area_um2,8.09402e+06
conversano,excepted_endpoints,76922
conversano,exceptions,28
conversano,hold_slack_ns,0.055628
conversano,max_delays_ns,97.36
conversano,multicycles,22
conversano,period_ns,8.68
conversano,power_mw,49.5748
conversano,setup_slack_ns,0.946963
conversano,synth_cells,91833
conversano,timed_endpoints,229538
conversano,wire_length_um,6.35541e+06
