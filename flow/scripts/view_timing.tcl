# write_timing_model leaves the derates out of every figure, takes each output from its latest
# path only and lumps the wire from the output buffer to the pin into the pin's capacitance. The
# level above then uses one arc late and early. The constraints are replaced with the derated
# netlist's, and each output table is moved to the netlist's arrival at the constraints' load:
# the latest in the slow view, which serves setup, the earliest in the typical and fast views,
# which serve hold. Every figure is taken ahead of write_timing_model, which leaves the session's
# port loads changed (the slow slice's res_data[25] read 11.4 ps early after it).
proc write_corrected_timing_model {library model corner} {
  set clock_ports {}
  foreach clock [all_clocks] { lappend clock_ports {*}[get_full_name [get_property $clock sources]] }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
  }
  set_clock_uncertainty 0 [all_clocks]
  set figures [dict create]

  # setup and hold at the inputs, derated
  set_false_path -from $data_inputs -to [all_outputs]
  foreach port $data_inputs {
    foreach edge {rise fall} {
      foreach {type delay} {setup_rising max hold_rising min} {
        set path [lindex [find_timing_paths -${edge}_from $port -path_delay $delay] 0]
        if {$path eq ""} continue
        set clock [get_property $path startpoint_clock]
        if {$clock ne [get_property $path endpoint_clock]} {
          set path [lindex [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay] 0]
          if {$path eq "" || $clock ne [get_property $path endpoint_clock]} continue
        }
        set input_arrival [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        if {$type eq "setup_rising"} {
          set figure [expr {[get_property $clock period] - $slack - $input_arrival}]
        } else {
          set figure [expr {$input_arrival - $slack}]
        }
        dict set figures [list [get_full_name $port] [get_full_name [get_property $clock sources]] $type $edge] $figure
      }
    }
  }

  # output arrivals without derates, since the level above derates the arcs
  set loads [dict create]
  foreach port [all_outputs] {
    dict set loads [get_full_name $port] [expr {1e15 * [sta::port_ext_pin_cap $port max]}]
  }
  unset_timing_derate
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  set arrivals [dict create]
  foreach edge {rise fall} {
    foreach path [find_timing_paths -${edge}_to [all_outputs] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      dict set arrivals [list [get_full_name [get_property $path endpoint]] rising_edge $edge] $arrival
    }
  }
  unset_path_exceptions -from $data_inputs -to [all_outputs]
  foreach edge {rise fall} {
    foreach path [find_timing_paths -from $data_inputs -${edge}_to [all_outputs] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set points [get_property $path points]
      set arrival [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      dict set arrivals [list [get_full_name [get_property $path endpoint]] combinational $edge] $arrival
    }
  }

  write_timing_model -library_name $library $model

  # the model, rewritten line by line
  set handle [open $model]
  set lines [split [read $handle] \n]
  close $handle
  set result {}
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set load [expr {[dict exists $loads $pin] ? [dict get $loads $pin] : 0.0}]
    } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
      set load [expr {$load + $capacitance}]
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint|transition)\(} $line -> first second]} {
      set table ${first}_$second
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> indices]} {
      set index [split [string map {" " ""} $indices] ,]
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      if {$table in {rise_constraint fall_constraint} && $type in {setup_rising hold_rising}} {
        set key [list $pin $related $type [lindex [split $table _] 0]]
        if {[dict exists $figures $key]} {
          set line [format {%s%.5f%s} $head [dict get $figures $key] $tail]
        } else {
          lappend kept $key
        }
      } elseif {$table in {cell_rise cell_fall} && $type in {rising_edge combinational}} {
        set key [list $pin $type [lindex [split $table _] 1]]
        if {![dict exists $arrivals $key]} { error "no netlist arrival for $key in $model" }
        set values [split $numbers ,]
        # linear in the load, as the timer reads a one-dimensional table
        set segment [expr {max(0, min([llength $index] - 2, [lsearch -real -bisect $index $load]))}]
        set x0 [lindex $index $segment]
        set x1 [lindex $index $segment+1]
        set y0 [lindex $values $segment]
        set y1 [lindex $values $segment+1]
        set model_value [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
        set shift [expr {[dict get $arrivals $key] - $model_value}]
        set shifted {}
        foreach number $values { lappend shifted [format %.5f [expr {$number + $shift}]] }
        set line "$head[join $shifted ,]$tail"
      }
    }
    lappend result $line
  }
  set handle [open $model w]
  puts -nonewline $handle [join $result \n]
  close $handle
  # a constraint against a clock other than that of the port's input delay has no path within one
  # clock, so it keeps write_timing_model's figure (scan_en against reg_clk at the top)
  puts "[llength $kept] constraints kept as written, timed only between clocks: $kept"
}

# The steps of a level's timing view once the Liberty of its corner is read (flow/rtu_slice/views.tcl,
# flow/rufiji_rtu/views.tcl): the level's final database and extraction, its functional
# constraints `sdc`, and the view of `corner`, with the abstract LEF in the slow session. The
# constraints and the parasitics are read at the global level, as in a script of their own.
proc write_level_view {name sdc views corner} {
  read_db $::env(RESULTS_DIR)/6_final.odb

  # The driving cell at the clock port would be counted into every arc of the model, and the
  # level above adds its own drivers, so the constraints are read without set_driving_cell.
  set source [open $sdc]
  set copy $::env(OBJECTS_DIR)/${name}_views.sdc
  set constraints [open $copy w]
  foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" $line]} {
      puts $constraints $line
    }
  }
  close $source
  close $constraints

  # scan_en is left free, so that one view serves the functional and the shift mode
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $copy]
  unset_case_analysis [get_ports scan_en]
  uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
  read_spef $::env(RESULTS_DIR)/6_final.spef

  set_clock_latency -source 0 [all_clocks]
  write_corrected_timing_model ${name}_$corner $views/${name}_$corner.lib $corner

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
  }
}
