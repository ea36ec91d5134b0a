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
#      own leaf buffer, else behind a clock buffer halfway to it, whose
#      net is timed with the wire capacitance of its length and whose
#      registers get ECO_BUFFERED_HOLD ps more hold margin per um of the
#      pin's distance from its own leaf; each port
#      register clocked more than ECO_PORT_SKEW ps after its clock's port
#      registers' mean, alone at the end of a chain of repeaters, has that
#      chain hung one tree level up; setup repaired with ECO_SETUP_MARGIN
#      ps at SS, then hold with ECO_HOLD_MARGIN ps at SS and FF and setup
#      kept at 0 ps;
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
# ECO_CLOCK_SLEW   clock pin slew in ps above which a pin moves (default 55;
#                  sign-off judges 60 ps at TT, and run 5's pins read about
#                  1.07 times as much at SS as at TT, so 55 ps at SS is
#                  about 51 ps at TT. Run 12's round, at 50 ps, buffered a
#                  gate at 51.4 ps (about 48 at TT), and the registers
#                  below that buffer missed hold by 13 ps)
# ECO_BUFFERED_HOLD extra hold margin in ps per um of distance for the
#                  registers below a clock buffer that the round adds
#                  (default 0.3)
# ECO_PORT_SKEW    port register arrival after its clock's mean, in ps at
#                  SS with the SDC's derates, above which its repeater chain
#                  moves up (default 40; sign-off's bar is 46.3 ps without
#                  derates)
# ECO_ROUTE        0 stops after step 3 and writes nothing (a trial)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3}]
set clock_match [expr {[info exists ::env(ECO_CLOCK_MATCH)] ? $::env(ECO_CLOCK_MATCH) : 10}]
set clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 55}]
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

# Timer pin of each register's clock input, by the database's instance name
set clock_pin_of {}
foreach pin [get_pins -hierarchical */CLK] {
  dict set clock_pin_of [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}

# Registers and clock gates clocked from a net, down through clock
# buffers and gates
proc eco_clocked_below {net} {
  set found {}
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach n $front {
      foreach iterm [$n getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend found [$inst getName]
        }
      }
    }
    set front $next
  }
  return $found
}

# A clock buffer that the round adds drives a net without extracted wires,
# which the timer would take as its pin load alone, and is fed from its
# driver's net at no wire delay, since the extracted network has no node
# for it. In run 12 the buffer in front of u_warp_gen_1.g_slot[2]'s gate
# read 15 ps faster in the round than extracted after routing, and that
# gate's registers missed hold by 13 ps. The new net gets the wire
# capacitance of its length, at the 0.15 fF per um of distance that run
# 12's extraction gave both of its new clock nets (3.9 fF over 26.5 um,
# 9.0 fF over 58.6 um). What that leaves out (the wire delay on both sides
# of the buffer, the slope at the gate, the rerouted tree below it) read
# 11 ps at that gate (52.9 um from its leaf) and 24 ps at u_strip_buffer_2's
# lane gate (117.2 um) against run 12's extraction, and about 5 ps more
# down to the registers: so hold into every register below a new buffer is
# repaired with a clock uncertainty of the SDC's 8 ps plus
# ECO_BUFFERED_HOLD ps per um of the pin's distance from its own leaf
# buffer. The constraints the round writes are its input's.
set clock_wire_cap 0.15
set buffered_hold [expr {[info exists ::env(ECO_BUFFERED_HOLD)] ? $::env(ECO_BUFFERED_HOLD) : 0.3}]
set sdc_hold_uncertainty 8
set buffered_groups {}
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
    set new_net [$iterm getNet]
    set wire_cap [expr {$clock_wire_cap * $own / 2000.0}]
    set_load $wire_cap [get_nets [$new_net getName]]
    set new_buffer [[eco_driver $new_net] getInst]
    set below [eco_clocked_below $new_net]
    puts [format "eco: %s output arrival %.1f ps" [$new_buffer getName] \
      [get_property [get_pins [$new_buffer getName]/Y] arrival_max_rise]]
    lappend buffered_groups [list [expr {$sdc_hold_uncertainty + $buffered_hold * $own / 1000.0}] $below]
    puts [format "eco: clock pin %s at %.1f ps, own leaf %.1f um away, no leaf of %s within half and %s ps; %s added at (%.1f, %.1f), its net %s taken as %.2f fF of wire, %d clock pins below it" \
      [get_full_name $pin] $slew [expr {$own / 1000.0}] $root $clock_match eco_clkbuf_$buffered $x $y \
      [$new_net getName] $wire_cap [llength $below]]
    dict set clock_nets [$net getName] $net
    dict set clock_nets [$new_net getName] $new_net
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

# --------------------------------------------------------------------------
# 2b. Port registers clocked late
# --------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival of its clock's port registers, at every corner
# (46.3 ps at 926 ps). cts_trunk_sinks.tcl gives a register far from every
# cluster a chain of repeaters of its own, and in run 12 the stripe input's
# valid register, beside the west pins at the end of such a chain, read
# 50.3 ps after the mean at SS. A port register whose latest arrival is
# more than ECO_PORT_SKEW ps after its clock's mean has its chain (the
# buffers above it that drive one load each) hung one level up the tree:
# the chain's first buffer moves from its tree buffer's output to that
# buffer's input, which saves one buffer delay and leaves every other load
# of the tree as it was. A register on a leaf with other loads, or early,
# is reported and left.

# Port registers: registers whose D pin an input port reaches, or whose
# output reaches an output port, through combinational cells only
proc eco_port_registers {block} {
  set regs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} { continue }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set seen {}
    set front [list $net]
    for {set depth 0} {$depth < 64 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach n $front {
        foreach iterm [$n getITerms] {
          if {[$iterm isOutputSignal] == $input} { continue }
          set inst [$iterm getInst]
          set name [$inst getName]
          if {[dict exists $seen $name]} { continue }
          dict set seen $name 1
          set master [$inst getMaster]
          if {[string match *DF* [$master getName]]} {
            if {!$input || [[$iterm getMTerm] getName] eq "D"} { dict set regs $name $inst }
            continue
          }
          if {[$master isBlock] || [string match ICG* [$master getName]]} { continue }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getNet] isSpecial]} { continue }
            if {$input ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
          }
        }
      }
      set front $next
    }
  }
  return $regs
}

# The port a clock net comes from, up through buffers and clock gates
proc eco_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "none"
    }
    if {$net eq "NULL"} { return "none" }
  }
  return "none"
}
proc eco_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

set port_skew [expr {[info exists ::env(ECO_PORT_SKEW)] ? $::env(ECO_PORT_SKEW) : 40}]
set port_regs [eco_port_registers $block]

array set port_arrivals {}
foreach {name inst} $port_regs {
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL" || ![dict exists $clock_pin_of $name]} { continue }
  set port [eco_clock_port [$clk getNet]]
  lappend port_arrivals($port) [list $inst [get_property [dict get $clock_pin_of [$inst getName]] arrival_max_rise]]
}
set hung 0
foreach port [lsort [array names port_arrivals]] {
  if {$port eq "none"} { continue }
  set sum 0.0
  foreach entry $port_arrivals($port) { set sum [expr {$sum + [lindex $entry 1]}] }
  set mean [expr {$sum / [llength $port_arrivals($port)]}]
  puts [format "eco: %d port registers on clock port %s, mean arrival %.1f ps" [llength $port_arrivals($port)] $port $mean]
  foreach entry $port_arrivals($port) {
    lassign $entry inst arrival
    set offset [expr {$arrival - $mean}]
    if {abs($offset) <= $port_skew} { continue }
    set name [$inst getName]
    if {$offset < 0} {
      puts [format "eco: port register %s at %.1f ps, %.1f ps before the mean; left (the round adds no clock delay)" $name $arrival [expr {-$offset}]]
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [eco_loads $net] > 1} {
      puts [format "eco: port register %s at %.1f ps, %.1f ps after the mean, shares its leaf; left" $name $arrival $offset]
      continue
    }
    # Up the chain of single-load buffers to its first buffer
    set head [$driver getInst]
    while {1} {
      set in_net [[$head findITerm A] getNet]
      set up [eco_driver $in_net]
      if {$up eq "NULL"} { break }
      set up_inst [$up getInst]
      if {[eco_loads $in_net] == 1 && [string match BUF* [[$up_inst getMaster] getName]]} {
        set head $up_inst
        continue
      }
      break
    }
    if {$up eq "NULL" || ![string match BUF* [[$up_inst getMaster] getName]] || [[$up_inst findITerm A] getNet] eq "NULL"} {
      puts [format "eco: port register %s at %.1f ps, %.1f ps after the mean, its chain starts at a gate or port; left" $name $arrival $offset]
      continue
    }
    set target [[$up_inst findITerm A] getNet]
    set head_in [$head findITerm A]
    $head_in disconnect
    $head_in connect $target
    dict set clock_nets [$in_net getName] $in_net
    dict set clock_nets [$target getName] $target
    incr hung
    set after [get_property [dict get $clock_pin_of [$inst getName]] arrival_max_rise]
    puts [format "eco: port register %s at %.1f ps, %.1f ps after the mean: chain from %s moves from %s's output to its input; now %.1f ps" \
      $name $arrival $offset [$head getName] [$up_inst getName] $after]
  }
}
puts "eco: $hung port register chains hung one level up"

foreach group $buffered_groups {
  lassign $group uncertainty below
  set uncertain {}
  foreach name [lsort -unique $below] {
    if {[dict exists $clock_pin_of $name]} { lappend uncertain [dict get $clock_pin_of $name] }
  }
  if {[llength $uncertain] > 0} {
    set_clock_uncertainty -hold $uncertainty $uncertain
    puts [format "eco: %d clock pins below a new clock buffer repaired for hold with %.1f ps of uncertainty" \
      [llength $uncertain] $uncertainty]
  }
}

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
# The round's wire loads and hold uncertainties stay out of the constraints
file copy -force $::env(RESULTS_DIR)/6_0_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing after the round comes from the flow's final report, which
# extracts the new wires
