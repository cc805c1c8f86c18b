name,figure,value
rtu_slice,bench_slice_results_per_kcycle,83.3
rtu_slice,cell_area_um2,5892.07
rtu_slice,core_area_um2,16911.7
rtu_slice,die_area_um2,17488.3
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,2
rtu_slice,hold_slack_ns,0.002066
rtu_slice,period_ns,1.176
rtu_slice,power_mw,30.0953
rtu_slice,setup_slack_ns,0.05181
rtu_slice,synth_cells,35979
rtu_slice,timed_endpoints,23964
rtu_slice,wire_length_um,249523
