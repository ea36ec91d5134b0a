# ==========================================================================
# cts_pre.tcl     Macro clock pins held off the tree builder
# ==========================================================================

# The tree builder gives the SRAMs a macro tree of their own, which clocks
# them well ahead of the registers that feed their 50 ps hold checks. Their
# clock pins therefore leave the net here, and cts_macro_clock.tcl gives
# each one a branch of the register tree.

set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin == "NULL" || [$pin getNet] == "NULL"} {
    error "cts_pre: [$inst getName] has no clock"
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins held off the tree"
