name,figure,value
compositor,bench_line_cycles,2048
compositor,cell_area_um2,12784.3
compositor,core_area_um2,52348
compositor,die_area_um2,54462.5
compositor,excepted_endpoints,1292
compositor,exceptions,5
compositor,hold_slack_ns,0.004064
compositor,max_delays_ns,10.909
compositor,period_ns,0.909
compositor,power_mw,112.123
compositor,setup_slack_ns,0.015216
compositor,synth_cells,80038
compositor,timed_endpoints,57056
compositor,wire_length_um,579808
