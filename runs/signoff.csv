name,figure,value
compositor,bench_line_cycles,2048
compositor,cell_area_um2,12546
compositor,core_area_um2,52348
compositor,die_area_um2,54462.5
compositor,excepted_endpoints,1300
compositor,exceptions,5
compositor,hold_slack_ns,0.003662
compositor,max_delays_ns,10.909
compositor,period_ns,0.909
compositor,power_mw,110.267
compositor,setup_slack_ns,0.003227
compositor,synth_cells,79334
compositor,timed_endpoints,57064
compositor,wire_length_um,574535
