set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# drive and load at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {hit_valid hit_data[*]}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# traversal link
set link_inputs [get_ports {trv_valid trv_data[*]}]
set_input_delay {*}$core_clock -max 530 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 530 [get_ports trv_ready]
set_output_delay {*}$core_clock -min 0 [get_ports trv_ready]

# closest distance
set distance_outputs [get_ports {dist_valid dist_data[*]}]
set_output_delay {*}$core_clock -max 530 $distance_outputs
set_output_delay {*}$core_clock -min 0 $distance_outputs
set_input_delay {*}$core_clock -max 530 [get_ports dist_ready]
set_input_delay {*}$core_clock -min 0 [get_ports dist_ready]

# hit record
set hit_outputs [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core_clock -max 640 $hit_outputs
set_output_delay {*}$core_clock -min 0 $hit_outputs
set_input_delay {*}$core_clock -max 640 [get_ports hit_ready]
set_input_delay {*}$core_clock -min 0 [get_ports hit_ready]

# core reset
set_input_delay {*}$core_clock -max 530 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# register port
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# scan, with chain 35 on reg_clk
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set core_scan_inputs [delete_from_list $scan_inputs [get_ports {scan_in[35]}]]
set core_scan_outputs [delete_from_list $scan_outputs [get_ports {scan_out[35]}]]
set_input_delay {*}$core_clock -max 530 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 530 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[35]}]

# register port crossings
# Request, address and write data reach clk through the request synchronizer or are held by the
# handshake, so these paths are bounded to one core period rather than timed between unrelated edges.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check between unrelated edges on the same crossings
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# acknowledge and read data cross back the same way, with the same bound
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold check between unrelated edges on the way back either
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
