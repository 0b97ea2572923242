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
compositor_eco,bench_line_cycles,2048
compositor_eco,cell_area_um2,12784.4
compositor_eco,core_area_um2,52348
compositor_eco,die_area_um2,54462.5
compositor_eco,excepted_endpoints,1292
compositor_eco,exceptions,5
compositor_eco,hold_slack_ns,0.005156
compositor_eco,max_delays_ns,10.909
compositor_eco,period_ns,0.909
compositor_eco,power_mw,112.622
compositor_eco,setup_slack_ns,0.010895
compositor_eco,synth_cells,80038
compositor_eco,timed_endpoints,57056
compositor_eco,wire_length_um,579881
compositor,cell_area_um2,12387.9
compositor,hold_slack_ns,0.006396
compositor,power_mw,112.204
compositor,setup_slack_ns,0.01627
compositor,wire_length_um,614919
compositor_eco,cell_area_um2,12387.9
compositor_eco,hold_slack_ns,0.006688
compositor_eco,power_mw,112.711
compositor_eco,setup_slack_ns,0.010541
compositor_eco,wire_length_um,614919
