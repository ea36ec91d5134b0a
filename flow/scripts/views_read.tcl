# ==========================================================================
# views_read.tcl     LVS netlist and block LEF read by OpenROAD
# ==========================================================================

# Technology, cells and macros, in the flow's order
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}

read_verilog $::env(VIEWS_DIR)/hdr_engine_lvs.v
link_design hdr_engine

# ==========================================================================
# Instances by kind
# ==========================================================================

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts [$master getName]
  } else {
    dict incr counts [$master getType]
  }
}
dict for {kind count} $counts {
  puts [format "views: LVS netlist %-20s %7d" $kind $count]
}
foreach item $::env(VIEWS_MACRO_COUNT) {
  lassign [split $item =] name expected
  set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  if {$found != $expected} {
    error "views: LVS netlist has $found $name, expected $expected"
  }
}

# Read after linking, because the abstract's macro has the block's name
read_lef $::env(VIEWS_DIR)/hdr_engine.lef
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set block_master [[ord::get_db] findMaster hdr_engine]
if {$block_master eq "NULL"} {
  error "views: the block LEF defines no hdr_engine"
}
puts [format "views: block LEF %s, %.3f x %.3f um, %d pins" [$block_master getName] \
  [expr {[$block_master getWidth] / double($dbu)}] [expr {[$block_master getHeight] / double($dbu)}] \
  [llength [$block_master getMTerms]]]
