name,figure,value
conversano,bench_loop_cycles,9
conversano,bench_symbol_cycles,1111
conversano,cell_area_um2,1.9749e+06
conversano,core_area_um2,4.7831e+06
conversano,die_area_um2,8.35788e+06
conversano,excepted_endpoints,50686
conversano,exceptions,28
conversano,hold_slack_ns,0.035905
conversano,max_delays_ns,97.36
conversano,multicycles,22
conversano,period_ns,8.68
conversano,power_mw,172.647
conversano,setup_slack_ns,0.473868
conversano,synth_cells,86876
conversano,timed_endpoints,161008
conversano,wire_length_um,5.63415e+06
