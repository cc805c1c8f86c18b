name,figure,value
rtu_slice,bench_slice_results_per_kcycle,83.3
rtu_slice,cell_area_um2,5889.65
rtu_slice,core_area_um2,17838.7
rtu_slice,die_area_um2,18430.8
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,2
rtu_slice,hold_slack_ns,0.00432
rtu_slice,period_ns,1.176
rtu_slice,power_mw,30.0889
rtu_slice,setup_slack_ns,0.074755
rtu_slice,synth_cells,35979
rtu_slice,timed_endpoints,23964
rtu_slice,wire_length_um,250419
