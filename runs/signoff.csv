name,figure,value
rtu_slice,bench_slice_results_per_kcycle,83.3
rtu_slice,cell_area_um2,5827.44
rtu_slice,core_area_um2,17838.7
rtu_slice,die_area_um2,18430.8
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,2
rtu_slice,hold_slack_ns,0.00928
rtu_slice,period_ns,1.176
rtu_slice,power_mw,30.0728
rtu_slice,setup_slack_ns,0.025514
rtu_slice,synth_cells,35693
rtu_slice,timed_endpoints,23966
rtu_slice,wire_length_um,248450
rufiji_rtu,bench_batch16_tests_per_kcycle,667.3
rufiji_rtu,bench_burst_link_cycles,85
rufiji_rtu,bench_cycles,18348
rufiji_rtu,bench_tests_per_kcycle,666.4
rufiji_rtu,cell_area_um2,11580
rufiji_rtu,core_area_um2,281321
rufiji_rtu,die_area_um2,283563
rufiji_rtu,excepted_endpoints,836
rufiji_rtu,exceptions,10
rufiji_rtu,hold_slack_ns,0.000796
rufiji_rtu,max_delays_ns,1.176
rufiji_rtu,period_ns,1.176
rufiji_rtu,power_mw,263.488
rufiji_rtu,setup_slack_ns,0.002187
rufiji_rtu,synth_cells,60509
rufiji_rtu,timed_endpoints,53268
rufiji_rtu,wire_length_um,1.21527e+06
