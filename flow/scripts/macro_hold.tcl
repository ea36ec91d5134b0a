# ==========================================================================
# macro_hold.tcl     Hold margin at the SRAM inputs for the flow's repairs
# ==========================================================================

# Run 8 repaired every hold path to at least HOLD_SLACK_MARGIN (10 ps) at
# global routing, on estimated wires. After detailed routing the path
# u_strip_buffer_0.coord_slot[2] -> u_strip_buffer_0.u_bank_2.u_ram/addr_in[5]
# read -3.4 ps at FF in sign-off and -6.79 ps in the flow's final report:
# 13.4 to 16.8 ps lost between the estimate and the routed wires, on the
# SRAM inputs alone (no register endpoint failed). While the flow repairs
# after the tree and after global routing, each SRAM clock pin therefore
# carries MACRO_HOLD_MARGIN ps (default 15) of hold uncertainty on top of
# the clock's own, so that repair leaves the SRAM inputs at least
# HOLD_SLACK_MARGIN + MACRO_HOLD_MARGIN ps. macro_hold_off takes it away
# again before the stage writes its SDC, so that later stages, the final
# report, the ECO round and the views read the constraints as written.
#
# A pin's clock uncertainty replaces the clock's, so the clock's own hold
# uncertainty is read from the common constraints and added; the script
# stops if it cannot find it.

proc macro_hold_base {} {
  set sdc [file join [file dirname $::env(FLOW_SDC_FILE)] hdr_engine_common.sdc]
  set fh [open $sdc]
  set text [read $fh]
  close $fh
  if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[all_clocks\]} $text -> base]} {
    error "macro_hold: no clock hold uncertainty in $sdc"
  }
  return $base
}

proc macro_hold_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} { error "macro_hold: macro [$inst getName] has no clk pin" }
    lappend pins [$inst getName]/clk
  }
  if {[llength $pins] == 0} { error "macro_hold: no macro clock pins" }
  return $pins
}

proc macro_hold_on {} {
  set margin [expr {[info exists ::env(MACRO_HOLD_MARGIN)] ? $::env(MACRO_HOLD_MARGIN) : 15}]
  set value [expr {[macro_hold_base] + $margin}]
  set pins [macro_hold_pins]
  set_clock_uncertainty -hold $value [get_pins $pins]
  puts "macro_hold: hold uncertainty $value ps ($margin ps over the clock's) on [llength $pins] SRAM clock pins"
}

proc macro_hold_off {} {
  set pins [macro_hold_pins]
  unset_clock_uncertainty -hold [get_pins $pins]
  puts "macro_hold: SRAM clock pins back to the clock's hold uncertainty"
}
