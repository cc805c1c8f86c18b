source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis, flat
set synth_args [list -flatten -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v \
  {*}[env_var_or_empty SYNTH_ARGS]]
synth -top $::env(DESIGN_NAME) {*}$synth_args

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# flip-flops from the first threshold voltage only
set flop_lib [lindex [lsearch -all -inline $::env(LIB_FILES) *SEQ*] 0]
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $flop_lib {*}$lib_dont_use_args
opt
setundef -zero

# combinational mapping against the clock period
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
