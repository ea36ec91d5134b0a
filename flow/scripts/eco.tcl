# ==========================================================================
# eco.tcl     Timing and routing ECO on the routed, filled database
# ==========================================================================

# Runs in the ECO work folder (make eco) on 6_0_eco_in.odb, a copy of the
# routed run's 6_1_fill.odb, and writes 6_1_fill.odb and 6_1_fill.sdc there
# for the flow's final report and GDS.
#
# One round:
#   1. parasitics extracted from the routed wires (the platform's RCX rules,
#      as the flow's final report does), read at both corners;
#   2. fill removed, hold repaired with ECO_HOLD_MARGIN ps at SS and FF and
#      setup kept at 0 ps;
#   3. the new buffers legalised with every other cell locked;
#   4. the wires of each net with a new or resized cell destroyed and routed
#      again (incremental global route, then detailed route, which also
#      works on the violations that the run's detailed route left);
#   5. fill and supply connections laid again.
#
# ECO_HOLD_MARGIN  hold margin in ps (default 5)
# ECO_ROUTE        0 stops after step 3 and writes nothing (a trial)
# ECO_THREADS      detailed route threads

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set do_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : 1}]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# 1. Parasitics from the routed wires
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_in.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_in.spef
}

proc eco_report {tag} {
  puts "eco $tag: worst setup and hold slack over both corners"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_check_types -min_delay -max_slew -max_capacitance -violators -format end -max_count 40
}
eco_report before

# --------------------------------------------------------------------------
# 2. Hold repair
# --------------------------------------------------------------------------

# Cells before the round, with their masters and placement status
array set before {}
array set status {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
  set status([$inst getName]) [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -verbose

# --------------------------------------------------------------------------
# 3. Legalise the new cells only
# --------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend changed $inst
  } elseif {$before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"
foreach inst $changed {
  set name [$inst getName]
  set was [expr {[info exists before($name)] ? $before($name) : "new"}]
  puts "eco: cell $name [[$inst getMaster] getName] (was $was)"
}

detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists status($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus $status($name)
  }
}
check_placement

eco_report repaired

if {!$do_route} {
  puts "eco: ECO_ROUTE=0, stopping before routing; nothing written"
  exit
}

# --------------------------------------------------------------------------
# 4. Route the changed nets again
# --------------------------------------------------------------------------

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set nets [$net getName] $net
  }
}
foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $var]} { lappend args $flag $::env($var) }
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
log_cmd detailed_route {*}$args

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}

# --------------------------------------------------------------------------
# 5. Fill, supply connections, timing after the round
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_out.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_out.spef
}
eco_report after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
