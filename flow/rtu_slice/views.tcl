set corner $::env(VIEW_CORNER)
set views $::env(SLICE_VIEWS)
file mkdir $views

# one corner in each session, so that every view keeps its own clock-to-output
set lib_lists {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES}
define_corners $corner
foreach lib [concat $::env([dict get $lib_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
source $::env(PROJECT_DIR)/flow/scripts/view_timing.tcl
write_level_view rtu_slice $::env(SLICE_SDC) $views $corner
