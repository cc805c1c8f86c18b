set corner $::env(VIEW_CORNER)
set views $::env(SLICE_VIEWS)
file mkdir $views

# one corner in each session, so that every view keeps its own clock-to-output
set lib_lists {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES}
define_corners $corner
foreach lib [concat $::env([dict get $lib_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The driving cell at the clock port would be counted into every arc of the model, and the top
# adds its own drivers, so the constraints are read without set_driving_cell.
set source [open $::env(SLICE_SDC)]
set constraints [open $::env(OBJECTS_DIR)/rtu_slice_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# scan_en is left free, so that one view serves the functional and the shift mode
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/rtu_slice_views.sdc
unset_case_analysis [get_ports scan_en]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set_clock_latency -source 0 [all_clocks]
source $::env(PROJECT_DIR)/flow/scripts/view_timing.tcl
write_corrected_timing_model rtu_slice_$corner $views/rtu_slice_$corner.lib $corner

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rtu_slice.lef
}
