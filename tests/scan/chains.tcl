read_db $::env(ODB)
set block [ord::get_db_block]
write_verilog $::env(NETLIST)

set inner_chains {}
if {[info exists ::env(INNER_CHAINS)]} {
  set file [open $::env(INNER_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
      lassign $line chain length inversions
      dict set inner_chains $chain [list $length $inversions]
    }
  }
  close $file
}

proc is_scan_flop {inst} {
  return [expr {![[$inst getMaster] isBlock] && [$inst findITerm SI] ne "NULL"}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# True when the gate's input other than PIN comes from the scan_en port, directly or through buffers.
proc other_input_from_scan_en {inst pin} {
  set others {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin} {
      lappend others $iterm
    }
  }
  if {[llength $others] != 1} {
    return 0
  }
  set net [[lindex $others 0] getNet]
  for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && ![$master isBlock] && [regexp {^(BUF|HB\d)} [$master getName]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return 0
}

# the next chain element after a net, through buffers and inverters: {kind object inversions}
proc next_elements {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
          lappend found [list block [list $inst $inner] $inversions]
        }
      } elseif {[is_scan_flop $inst]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        }
      } elseif {[regexp {^(BUF|HB\d)} [$master getName]]} {
        lappend pending [list [[output_of $inst] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
        lappend pending [list [[output_of $inst] getNet] [expr {$inversions + 1}]]
      } elseif {[regexp {^AND2x} [$master getName]] && [other_input_from_scan_en $inst $pin]} {
        # the scan_out gate, open while scan_en is 1
        lappend pending [list [[output_of $inst] getNet] $inversions]
      }
    }
  }
  return $found
}

# Each chain is traced from scan_in[j] to scan_out[j] through scan flops, buffers, inverters
# and slices, and its length and inversion go to the chain file for the testbench.
set chains [llength [get_ports {scan_in[*]}]]
set output [open $::env(CHAINS) w]
set total 0
set failures 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set where "scan_in\[$chain\]"
  set error ""
  while {$error eq ""} {
    set next [expr {$net eq "NULL" ? {} : [next_elements $net]}]
    if {[llength $next] != 1} {
      set error "chain $chain has [llength $next] scan loads after $where"
      break
    }
    lassign [lindex $next 0] kind object step
    incr inversions $step
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set error "chain $chain reaches [$object getName]"
      }
      break
    } elseif {$kind eq "flop"} {
      incr length
      set out [output_of $object]
      if {[[$out getMTerm] getName] eq "QN"} {
        incr inversions
      }
      set net [$out getNet]
      set where [$object getName]
    } else {
      lassign $object inst inner
      if {![dict exists $inner_chains $inner]} {
        set error "chain $chain passes [$inst getName] on its chain $inner, which has no trace"
        break
      }
      lassign [dict get $inner_chains $inner] inner_length inner_inversions
      incr length $inner_length
      incr inversions $inner_inversions
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      set where "[$inst getName] scan_out\[$inner\]"
    }
  }
  if {$error ne ""} {
    puts "scan: $error"
    incr failures
  }
  puts $output "$chain $length [expr {$inversions % 2}]"
  incr total $length
}
close $output

# every scan flop, inside the slices too, must be on a chain
set flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
  } elseif {[[$inst getMaster] isBlock]} {
    dict for {inner figures} $inner_chains {
      incr flops [lindex $figures 0]
    }
  }
}
if {$flops != $total} {
  puts "scan: $total flops on chains, $flops scan flops in the design"
  incr failures
}
if {$failures > 0} {
  exit 1
}
