# liberty_clock_tree FILE PIN: the min_clock_tree_path and max_clock_tree_path rise values of
# PIN in a block's Liberty view, in seconds, as a dict with keys min and max. Errors name the
# file and what is missing, so a caller can fail on them.
proc liberty_clock_tree {library pin_name} {
  set handle [open $library]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?\s*;} $text -> unit]} {
    error "$library: no time_unit of 1ps or 1ns"
  }
  set unit_seconds [expr {$unit eq "ps" ? 1e-12 : 1e-9}]
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)\\s*\\\{" $text pin_start]} {
    error "$library: no pin $pin_name"
  }
  set depth 0
  for {set index [lindex $pin_start 1]} {$index < [string length $text]} {incr index} {
    set character [string index $text $index]
    if {$character eq "\{"} { incr depth }
    if {$character eq "\}"} { incr depth -1 }
    if {$depth == 0} break
  }
  set pin_text [string range $text [lindex $pin_start 1] $index]
  set tree {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;[^\}]*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-+0-9.eE]+)"\s*\)}]
    if {![regexp $pattern $pin_text -> value]} {
      error "$library: pin $pin_name has no scalar cell_rise for ${side}_clock_tree_path"
    }
    dict set tree $side [expr {$value * $unit_seconds}]
  }
  return $tree
}
