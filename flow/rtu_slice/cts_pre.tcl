# The tree builder gives macros a tree of their own, which clocks the SRAMs well ahead of the
# registers that they talk to. Their clock pins are taken off the clock here and put back on a
# leaf of the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set flops {}
  foreach iterm [[$pin getNet] getITerms] {
    set load [$iterm getInst]
    if {[string match SDFH* [[$load getMaster] getName]]} {
      lappend flops [$load getName]
    }
  }
  lappend ::sram_clock_pins [list [$inst getName] $flops]
  $pin disconnect
}
