set corner $::env(VIEW_CORNER)
set views $::env(TOP_VIEWS)
file mkdir $views

# one corner in each session, each with the slice's view of that corner
set lib_lists {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
define_corners $corner
foreach lib $::env([dict get $lib_lists $corner]) {
  read_liberty $lib
}
# the corner's lists take the slice view only where it exists
if {[get_lib_cells -quiet rtu_slice_$corner/rtu_slice] eq ""} {
  error "no slice view rtu_slice_$corner among [dict get $lib_lists $corner]"
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The driving cell at the clock port would be counted into every arc of the model, and the chip
# adds its own drivers, so the constraints are read without set_driving_cell.
set source [open $::env(TOP_SDC)]
set constraints [open $::env(OBJECTS_DIR)/rufiji_rtu_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# scan_en is left free, so that one view serves the functional and the shift mode
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/rufiji_rtu_views.sdc
unset_case_analysis [get_ports scan_en]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set_clock_latency -source 0 [all_clocks]
source $::env(PROJECT_DIR)/flow/scripts/view_timing.tcl
write_corrected_timing_model rufiji_rtu_$corner $views/rufiji_rtu_$corner.lib $corner

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rufiji_rtu.lef
}
