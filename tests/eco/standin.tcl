# Stand-ins for the timer and the database that flow/rufiji_rtu/eco_slew_split.tcl and
# flow/rufiji_rtu/clock_slew.tcl use, for tests/eco/standin_cases.sh. A case is a Tcl file that
# sets the slew report (slew_report) and builds the block with the procedures below; the result
# is the block's connections and the new cells' locations, printed in a fixed order.
set ::objects 0
proc object {kind fields} {
  set name ${kind}[incr ::objects]
  set ::state($name) $fields
  interp alias {} $name {} dispatch $name
  return $name
}
proc field {name key} { return [dict get $::state($name) $key] }
proc set_field {name key value} { dict set ::state($name) $key $value }

proc dispatch {self method args} {
  switch -- $method {
    getName { return [field $self name] }
    getDbUnitsPerMicron { return 1000 }
    getInsts { return [field $self insts] }
    findInst {
      foreach inst [field $self insts] { if {[field $inst name] eq [lindex $args 0]} { return $inst } }
      return NULL
    }
    findITerm {
      if {![string match block* $self]} {
        foreach pin [field $self pins] { if {[field $pin term] eq [lindex $args 0]} { return $pin } }
        return NULL
      }
      set name [lindex $args 0]
      set slash [string last / $name]
      set inst [$self findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { return NULL }
      return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    }
    findMaster {
      foreach master $::masters { if {[field $master name] eq [lindex $args 0]} { return $master } }
      return NULL
    }
    isBlock { return [field $self block] }
    getMaster { return [field $self master] }
    getBBox { return [field $self box] }
    xMin { return [lindex [field $self box] 0] }
    yMin { return [lindex [field $self box] 1] }
    xMax { return [lindex [field $self box] 2] }
    yMax { return [lindex [field $self box] 3] }
    setLocation {
      lassign $args x y
      set_field $self location [list $x $y]
      set master [field $self master]
      set box [object box [dict create box [list $x $y [expr {$x + 200}] [expr {$y + 270}]]]]
      set_field $self box $box
      foreach pin [field $self pins] { set_field $pin box $box }
    }
    setPlacementStatus { set_field $self status [lindex $args 0] }
    getInst { return [field $self inst] }
    getNet { return [field $self net] }
    isOutputSignal { return [expr {[field $self direction] eq "out"}] }
    isInputSignal { return [expr {[field $self direction] eq "in"}] }
    disconnect { set_field $self net NULL }
    connect { set_field $self net [lindex $args 0] }
    getSigType { return [field $self type] }
    setSigType { set_field $self type [lindex $args 0] }
    getBTerms { return [field $self ports] }
    getITerms {
      set pins {}
      foreach inst [field $::block insts] {
        foreach pin [field $inst pins] { if {[field $pin net] eq $self} { lappend pins $pin } }
      }
      return $pins
    }
    default { error "stand-in: no method $method" }
  }
}

set ::masters [list [object master {name BUFx6f_ASAP7_75t_L block 0 terms {A in Y out}}] \
                    [object master {name OAI22x1_ASAP7_75t_L block 0 terms {A1 in A2 in B1 in B2 in Y out}}] \
                    [object master {name BUFx16f_ASAP7_75t_L block 0 terms {A in Y out}}] \
                    [object master {name BUFx12f_ASAP7_75t_L block 0 terms {A in Y out}}] \
                    [object master {name BUFx24_ASAP7_75t_L block 0 terms {A in Y out}}] \
                    [object master {name BUFx4_ASAP7_75t_L block 0 terms {A in Y out}}] \
                    [object master {name ICGx1_ASAP7_75t_L block 0 terms {CLK in ENA in SE in GCLK out}}] \
                    [object master {name rtu_slice block 1 terms {}}]]
set ::block [object block {name rufiji_rtu insts {}}]

# a cell of master at x y (um), with a box of 0.2 x 0.27 um; pins start unconnected
proc cell {name master_name x y} {
  set master [$::block findMaster $master_name]
  set inst [object inst [dict create name $name master $master pins {} status PLACED]]
  set pins {}
  foreach {term direction} [field $master terms] {
    lappend pins [object pin [dict create term $term direction $direction inst $inst net NULL box NULL]]
  }
  set_field $inst pins $pins
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  set_field $::block insts [concat [field $::block insts] $inst]
  return $inst
}
# a macro from x0 y0 to x1 y1 (um)
proc macro {name x0 y0 x1 y1} {
  set master [$::block findMaster rtu_slice]
  set inst [object inst [dict create name $name master $master pins {} status FIRM]]
  set_field $inst box [object box [dict create box [list [expr {int($x0 * 1000)}] [expr {int($y0 * 1000)}] [expr {int($x1 * 1000)}] [expr {int($y1 * 1000)}]]]]
  set_field $::block insts [concat [field $::block insts] $inst]
}
proc net {name type args} {
  set net [object net [dict create name $name type $type ports {}]]
  foreach pin $args { [$::block findITerm $pin] connect $net }
  return $net
}

# the slew report of OpenSTA's report_check_types with the pin lines given
proc slew_report {lines} {
  set ::report "max slew\n\nPin                                    Limit    Slew   Slack\n"
  append ::report "------------------------------------------------------------\n$lines"
}

namespace eval sta {
  proc with_output_to_variable {variable body} {
    upvar 1 $variable text
    set text $::report
  }
}
# the timer's pins are the database's here, named inst/term
proc get_pins {args} {
  set name [lindex $args end]
  set pin [$::block findITerm $name]
  return [expr {$pin eq "NULL" ? "" : $pin}]
}
# the block's ports, by name
set ::ports {}
proc get_ports {args} {
  return [expr {[lindex $args end] in $::ports ? [lindex $args end] : ""}]
}
proc get_full_name {pin} {
  return [field [field $pin inst] name]/[field $pin term]
}
namespace eval sta {
  proc sta_to_db_pin {pin} { return $pin }
}
namespace eval ord {
  proc get_db {} { return $::block }
}
namespace eval odb {
  proc dbInst_create {block master name} {
    set inst [object inst [dict create name $name master $master pins {} status NONE]]
    set pins {}
    foreach {term direction} [field $master terms] {
      lappend pins [object pin [dict create term $term direction $direction inst $inst net NULL box NULL]]
    }
    set_field $inst pins $pins
    set_field $block insts [concat [field $block insts] $inst]
    return $inst
  }
  proc dbNet_create {block name} {
    return [object net [dict create name $name type SIGNAL ports {}]]
  }
}

proc result {} {
  set lines {}
  foreach inst [field $::block insts] {
    if {[field [field $inst master] block]} { continue }
    set pins {}
    foreach pin [field $inst pins] {
      set net [field $pin net]
      lappend pins [field $pin term]=[expr {$net eq "NULL" ? "-" : [field $net name]}]
    }
    set line "[field $inst name] [join $pins { }]"
    if {[string match slew_split_* [field $inst name]] || [string match clock_slew_* [field $inst name]]} {
      lassign [field $inst location] x y
      append line [format " at %.1f %.1f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    set output [field [lindex [field $inst pins] end] net]
    if {[string match clock_slew_* [field $inst name]] && $output ne "NULL"} {
      append line " [field $output name] [field $output type]"
    }
    lappend lines $line
  }
  return [join $lines \n]
}
