set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the queue SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# drive and load at the slice pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# every placement leaves 55% of the period to the top, 647 ps on each side, unless rebudgeted below
set outside [expr {round(0.55 * $clk_period)}]

# The rebudgeted set (Rufiji-RTU implementation plan, section Port budgets): flat timing of the
# first full pass gave the write data 738 ps outside at slice 7 and the valid of the results
# 807 ps, each now with 30 ps to spare; res_valid and res_data met hold outside by no more than
# -6 and -4 ps at slice 4, and now hold data 21 and 19 ps past the edge at their pins.
set qw_data_outside 770
set res_valid_outside 840
set res_valid_hold 21
set res_data_hold 19

# queue write
set_input_delay {*}$core_clock -max $outside [get_ports qw_valid]
set_input_delay {*}$core_clock -max $qw_data_outside [get_ports {qw_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {qw_valid qw_data[*]}]
set_output_delay {*}$core_clock -max $outside [get_ports qw_credit]
set_output_delay {*}$core_clock -min 0 [get_ports qw_credit]

# result; an external hold time is a negative minimum output delay
set_output_delay {*}$core_clock -max $res_valid_outside [get_ports res_valid]
set_output_delay {*}$core_clock -max $outside [get_ports {res_data[*]}]
set_output_delay {*}$core_clock -min [expr {-$res_valid_hold}] [get_ports res_valid]
set_output_delay {*}$core_clock -min [expr {-$res_data_hold}] [get_ports {res_data[*]}]
set_input_delay {*}$core_clock -max $outside [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]

# reset
set_input_delay {*}$core_clock -max $outside [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max $outside $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
