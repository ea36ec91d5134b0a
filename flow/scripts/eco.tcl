# ==========================================================================
# eco.tcl     Timing and routing ECO on the routed, filled database
# ==========================================================================

# Runs in the ECO work folder (make eco) on 6_0_eco_in.odb, a copy of the
# routed run's 6_1_fill.odb, and writes 6_1_fill.odb and 6_1_fill.sdc there
# for the flow's final report and GDS.
#
# One round:
#   1. parasitics extracted from the routed wires (the platform's RCX rules,
#      as the flow's final report does, by eco_extract.tcl in a session of
#      its own, since extraction writes into the database), read at both
#      corners;
#   2. fill removed; each clock pin whose slew exceeds ECO_CLOCK_SLEW ps at
#      either corner moved to the nearest leaf of the same branch (same gate
#      or the ungated tree) whose output arrives within ECO_CLOCK_MATCH ps
#      of its own leaf's at SS, where that is at most half as far as its
#      own leaf buffer, else behind a clock buffer halfway to it; setup
#      repaired with ECO_SETUP_MARGIN ps at SS, then hold with
#      ECO_HOLD_MARGIN ps at SS and FF and setup kept at 0 ps;
#   3. the new buffers legalised with every other cell locked;
#   4. the wires of each net with a new or resized cell destroyed and its
#      guides laid again (incremental global route); then every other
#      signal wire is destroyed, keeping its guides, and the block is
#      routed again in detail as the flow's route stage routes it;
#   5. fill and supply connections laid again; the flow's final report
#      then extracts and times the result.
# A round that changes no cell and moves no clock pin writes the input
# database on unchanged as 6_1_fill.odb, without routing.
#
# ECO_SETUP_MARGIN setup margin in ps (default 3)
# ECO_HOLD_MARGIN  hold margin in ps (default 5)
# ECO_CLOCK_MATCH  leaf arrival difference allowed for a move (default 10 ps)
# ECO_CLOCK_SLEW   clock pin slew in ps above which a pin moves (default 50;
#                  sign-off judges 60 ps at TT, and run 5's pins read about
#                  1.07 times as much at SS as at TT)
# ECO_ROUTE        0 stops after step 3 and writes nothing (a trial)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3}]
set clock_match [expr {[info exists ::env(ECO_CLOCK_MATCH)] ? $::env(ECO_CLOCK_MATCH) : 10}]
set clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 50}]
set do_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : 1}]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# 1. Parasitics from the routed wires
# --------------------------------------------------------------------------

# Written by eco_extract.tcl in a session of its own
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

# --------------------------------------------------------------------------
# 2a. Clock pins with slow edges move to a nearer leaf of their branch
# --------------------------------------------------------------------------

# Net driven by an instance's output, and that instance's clock branch root:
# the first driver up the tree that is not a buffer (a clock gate), or the
# port
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}
proc eco_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} { return "port [$net getName]" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "cell [$inst getName]" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "open [$inst getName]" }
  }
  error "eco: no clock root within 64 levels"
}
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaf buffers: clock buffers that drive a register's or gate's CLK pin
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lappend leaves [list $inst $net [eco_root $net] [eco_centre $inst] $arrival]
      break
    }
  }
}
puts "eco: [llength $leaves] leaf buffers"

set clock_nets {}
set moved 0
set buffered 0
set clock_buffer BUFx4_ASAP7_75t_L
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    puts "eco: clock pin [get_full_name $pin] at $slew ps has no driving cell; left"
    continue
  }
  set root [eco_root $net]
  set here [eco_centre $inst]
  set own [eco_distance $here [eco_centre [$driver getInst]]]
  set own_arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_net leaf_root leaf_centre leaf_arrival
    if {$leaf_root ne $root || [$leaf_net getName] eq [$net getName]} { continue }
    if {abs($leaf_arrival - $own_arrival) > $clock_match} { continue }
    set d [eco_distance $here $leaf_centre]
    if {$best eq "" || $d < [lindex $best 1]} { set best [list $leaf_net $d [$leaf_inst getName]] }
  }
  if {$best eq "" || [lindex $best 1] > $own / 2} {
    # No such leaf: a clock buffer halfway along the wire drives the pin
    set there [eco_centre [$driver getInst]]
    set x [expr {([lindex $here 0] + [lindex $there 0]) / 2000.0}]
    set y [expr {([lindex $here 1] + [lindex $there 1]) / 2000.0}]
    incr buffered
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] -load_pins [list $pin] \
      -location [list $x $y] -buffer_name eco_clkbuf_$buffered -net_name eco_clk_$buffered
    puts [format "eco: clock pin %s at %.1f ps, own leaf %.1f um away, no leaf of %s within half and %s ps; %s added at (%.1f, %.1f)" \
      [get_full_name $pin] $slew [expr {$own / 1000.0}] $root $clock_match eco_clkbuf_$buffered $x $y]
    dict set clock_nets [$net getName] $net
    continue
  }
  lassign $best new_net d leaf_name
  puts [format "eco: clock pin %s at %.1f ps moves from %s (%.1f um) to %s (%.1f um), branch %s" \
    [get_full_name $pin] $slew [[$driver getInst] getName] [expr {$own / 1000.0}] $leaf_name \
    [expr {$d / 1000.0}] $root]
  $iterm disconnect
  $iterm connect $new_net
  dict set clock_nets [$net getName] $net
  dict set clock_nets [$new_net getName] $new_net
  incr moved
}
puts "eco: $moved clock pins moved, $buffered buffered"

# Setup first (sizing, Vt and buffering), then hold without giving setup up
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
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

# A round that changed no cell and moved no clock pin leaves the routed
# database as it was: it is passed on unchanged, without routing again
if {[llength $changed] == 0 && [dict size $clock_nets] == 0} {
  puts "eco: no cell changed and no clock pin moved; the routed database passes on unchanged"
  file copy -force $::env(RESULTS_DIR)/6_0_eco_in.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_0_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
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
foreach {name net} $clock_nets {
  dict set nets $name $net
}
foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every other signal wire is destroyed too, keeping its guides, and the
# whole block is routed again from the guides, as in the flow's route
# stage. Run 9's round routed only the changed nets over the kept wires:
# its router passes stayed at 882 and 825 violations (M1 and M2 spacing
# across the block), and 40% into the third pass it stopped with DRT-1231
# (no access point) on u_stripe_writer.in_data[19]'s D pin, on a net that
# the round had not touched.
set others 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr others
  }
}
puts "eco: $others more signal wires destroyed; the block is routed again from its guides"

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
# 5. Fill and supply connections
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing after the round comes from the flow's final report, which
# extracts the new wires
