# ==========================================================================
# views_extract.tcl     Parasitics of the final database for the views
# ==========================================================================

# Extraction writes its RC network into the database, so it runs in a
# session of its own and the other view sessions read the SPEF.

source $::env(FLOW_DIR)/scripts/views_libs.tcl
views_read_liberty SS
read_db $::env(VIEWS_ODB)

# ==========================================================================
# Routing present
# ==========================================================================

set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals >= 2 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "views: $open_nets signal nets without wires in $::env(VIEWS_ODB)"

# ==========================================================================
# Parasitics
# ==========================================================================

# Test mode serves script work on a placed database only. Its SPEF holds
# placement estimates and is no view of the block.
if {$::env(VIEWS_TEST)} {
  puts "views: TEST MODE, no extraction: SPEF from placement estimates, not a deliverable"
  source $::env(FLOW_DIR)/scripts/set_rc.tcl
  estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF)
} else {
  if {$open_nets > 0} {
    error "views: $open_nets signal nets are not routed, and the views need the routed database"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEWS_SPEF)
}
