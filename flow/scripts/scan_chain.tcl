# Scan chain steps shared by the slice's and the top's stitch scripts (scan_stitch.tcl,
# top_scan_stitch.tcl), which choose the order of each chain.

# the net on `iterm`, a cell pin or a port, made and connected under `name` where it has none
proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Links the scan flops of `order` from port scan_in[chain] through SI and QN to scan_out[chain].
# The RTL ties scan_out low; the tie cell and its net go once nothing else reads them.
proc link_chain {block chain order} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [net_of $block $port scan_in_$chain]
  set link 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN] scan_chain_${chain}_[incr link]]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set tie_cells {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tie_cells [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach cell $tie_cells {
        odb::dbInst_destroy $cell
      }
      odb::dbNet_destroy $tied
    }
  }
}
