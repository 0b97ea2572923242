name,figure,value
compositor,bench_line_cycles,2048
compositor,cell_area_um2,12747.6
compositor,core_area_um2,52348
compositor,die_area_um2,54462.5
compositor,excepted_endpoints,1292
compositor,exceptions,5
compositor,hold_slack_ns,0.007054
compositor,max_delays_ns,10.909
compositor,period_ns,0.909
compositor,power_mw,114.102
compositor,setup_slack_ns,0.014933
compositor,synth_cells,80038
compositor,timed_endpoints,57356
compositor,wire_length_um,624949
compositor_eco,bench_line_cycles,2048
compositor_eco,cell_area_um2,12747.6
compositor_eco,core_area_um2,52348
compositor_eco,die_area_um2,54462.5
compositor_eco,excepted_endpoints,1292
compositor_eco,exceptions,5
compositor_eco,hold_slack_ns,0.007186
compositor_eco,max_delays_ns,10.909
compositor_eco,period_ns,0.909
compositor_eco,power_mw,114.615
compositor_eco,setup_slack_ns,0.012408
compositor_eco,synth_cells,80038
compositor_eco,timed_endpoints,57356
compositor_eco,wire_length_um,624949
compositor_meco,bench_line_cycles,2048
compositor_meco,cell_area_um2,12747.6
compositor_meco,core_area_um2,52348
compositor_meco,die_area_um2,54462.5
compositor_meco,excepted_endpoints,1292
compositor_meco,exceptions,5
compositor_meco,hold_slack_ns,0.006944
compositor_meco,max_delays_ns,10.909
compositor_meco,period_ns,0.909
compositor_meco,power_mw,114.623
compositor_meco,setup_slack_ns,0.007774
compositor_meco,synth_cells,80263
compositor_meco,timed_endpoints,57356
compositor_meco,wire_length_um,629704
