# Loads a database of the ECO stage with what its timing needs: the Liberty of each corner (the
# top's with each slice's view of the corner), the level's constraints with the clock tree
# built, the global route's layer settings and the layers' parasitics. ECO_SDC names the
# constraints; with ECO_SCAN_EN_FREE = 1, scan_en is left free so that the shift paths are
# judged with the functional ones, as in the flow. Sourced at the top level with eco_odb set.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_odb
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {$::env(ECO_SCAN_EN_FREE)} {
  unset_case_analysis [get_ports scan_en]
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
