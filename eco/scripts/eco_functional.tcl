# ==========================================================================
# eco_functional.tcl     Functional ECO on the routed database
# ==========================================================================

# Runs in the functional ECO's work folder on 6_0_eco_in.odb, a copy of
# release 1.0's final database, and writes 6_1_fill.odb, 6_1_fill.sdc and
# scan_chains.txt there for the flow's final report and GDS. The netlist
# change is read from ECO_NETLIST, and its crossings from ECO_SDC.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
source $::env(ECO_NETLIST)

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Written by eco_extract.tcl in a session of its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_in.spef
}

proc eco_report {tag} {
  puts "eco_functional $tag: worst setup and hold slack over both corners"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}
eco_report before

# ==========================================================================
# Queries
# ==========================================================================

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_functional: no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_functional: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A net and every net below it through buffers, as {net driver_centre}
proc eco_buffer_tree {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set driver [eco_driver $net]
    if {$driver ne "NULL"} {
      lappend found [list $net [eco_centre [$driver getInst]]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc eco_nearest {candidates point} {
  set best ""
  foreach candidate $candidates {
    set distance [eco_distance [lindex $candidate 1] $point]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [lindex $candidate 0] $distance]
    }
  }
  return [lindex $best 0]
}

# Clock root of a net: the port, if only buffers lie between, else ""
proc eco_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Ungated leaves of each clock, as {net driver_centre arrival}
proc eco_clock_leaves {} {
  set leaves [dict create clk {} pclk {}]
  set seen [dict create]
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set port [eco_clock_port $net]
    set driver [eco_driver $net]
    if {![dict exists $leaves $port] || $driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set arrival [get_property [get_pins [$driver_inst getName]/Y] arrival_max_rise]
    dict lappend leaves $port [list $net [eco_centre $driver_inst] $arrival]
  }
  return $leaves
}

# ==========================================================================
# Nets of the start design
# ==========================================================================

set in_reset_inst   [eco_inst {u_apb_regs.core_in_reset$_DFF_P_}]
set reset_apb       [eco_inst {u_reset_apb.stage2_n$_DFF_PN0_}]
set reset_apb_c     [eco_inst {u_reset_apb_c.stage2_n$_DFF_PN0_}]
set reset_core      [eco_inst {u_reset_core.stage2_n$_DFF_PN0_}]
set reset_core_p    [eco_inst {u_reset_core_p.stage2_n$_DFF_PN0_}]

set query [dict create]
dict set query in_reset_n   [eco_pin_net $in_reset_inst QN]
dict set query apb_reset    [eco_pin_net $reset_apb QN]
dict set query apb_reset_c  [eco_pin_net $reset_apb_c QN]
dict set query core_reset_p [eco_pin_net $reset_core_p QN]
set core_rst_tree [eco_buffer_tree [eco_pin_net $reset_core QN]]

# A named net of the list above, or the inverted output of a flip-flop
# given as <qn:NAME>, whose brackets the database escapes
proc eco_query {key} {
  set key [string trim $key <>]
  if {[string match qn:* $key]} {
    set name [string map {[ \\[ ] \\]} [string range $key 3 end]]
    return [eco_pin_net [eco_inst $name] QN]
  }
  return [dict get $::query $key]
}
puts "eco_functional: core_rst tree of [llength $core_rst_tree] nets"

set leaves [eco_clock_leaves]
foreach clock {clk pclk} {
  puts "eco_functional: [llength [dict get $leaves $clock]] ungated $clock leaves"
}

# ==========================================================================
# Cells of the start design
# ==========================================================================

array set start_master {}
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
}

# ==========================================================================
# Fill
# ==========================================================================

# Fill is taken out for placement and routing and laid again at the end.
# The flow's fill placement is deterministic, so every fill cell away from
# the new cells comes back under its own name and place, and the start
# fill is kept to tell which ones do not.
set start_fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set start_fill [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "eco_functional: [dict size $start_fill] fill cells taken out"

# The flow's layer range and adjustments, as its global route used them
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ==========================================================================
# Loads moved to new nets
# ==========================================================================

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

set touched [dict create]
foreach move $eco_moves {
  lassign $move from to keep
  set from_net [eco_query $from]
  set to_net [eco_net $to]
  dict set touched [$from_net getName] $from_net
  dict set touched [$to_net getName] $to_net
  set moved 0
  foreach iterm [$from_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set full "[[$iterm getInst] getName]/$pin"
    if {$pin in $keep || $full in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $to_net
    incr moved
  }
  puts "eco_functional: $moved loads of [$from_net getName] moved to $to"
}

# ==========================================================================
# New cells
# ==========================================================================

set new_cells {}
set tie_count 0
foreach cell $eco_cells {
  lassign $cell name master_name anchor pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_functional: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set anchor_inst [eco_inst $anchor]
  set origin [$anchor_inst getOrigin]
  $inst setOrigin [lindex $origin 0] [lindex $origin 1]
  $inst setPlacementStatus PLACED
  set point [eco_centre $anchor_inst]
  lappend new_cells $inst

  foreach {pin net_name} $pins {
    switch -glob -- $net_name {
      <core_rst> {
        set net [eco_nearest $core_rst_tree $point]
      }
      <pclk_leaf> -
      <clk_leaf> {
        set clock [string range $net_name 1 end-6]
        set reference [get_property [get_pins [$anchor_inst getName]/CLK] arrival_max_rise]
        set matching {}
        foreach leaf [dict get $leaves $clock] {
          if {abs([lindex $leaf 2] - $reference) <= 10.0} {
            lappend matching $leaf
          }
        }
        set net [eco_nearest $matching $point]
        if {$net eq ""} {
          error "eco_functional: no $clock leaf within 10 ps of $anchor's arrival"
        }
        puts [format "eco_functional: %s joins %s (anchor arrival %.1f ps)" $name [$net getName] $reference]
      }
      <scan_en> {
        set best ""
        foreach other [$block getInsts] {
          if {![string match SDFH* [[$other getMaster] getName]] || $other eq $inst} {
            continue
          }
          set distance [eco_distance [eco_centre $other] $point]
          if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $other $distance]
          }
        }
        set net [eco_pin_net [lindex $best 0] SE]
      }
      <chain_in> {
        continue
      }
      <tie_high> {
        incr tie_count
        set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] "eco_tie_high_$tie_count"]
        $tie setOrigin [lindex $origin 0] [lindex $origin 1]
        $tie setPlacementStatus PLACED
        lappend new_cells $tie
        set net [eco_net "eco_tie_$tie_count"]
        [$tie findITerm H] connect $net
      }
      <*> {
        set net [eco_query $net_name]
      }
      default {
        set net [eco_net $net_name]
      }
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}

# A Verilog netlist keeps cells and nets in one name space
foreach inst $new_cells {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    error "eco_functional: new cell [$inst getName] has the name of a net"
  }
}

# ==========================================================================
# Scan
# ==========================================================================

# The new second stages follow the anchor on its chain, and the flip-flop
# that followed the anchor now follows them
set previous [eco_inst $eco_chain_after]
set previous_net [eco_pin_net $previous QN]
set successor ""
foreach iterm [$previous_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set successor $iterm
  }
}
if {$successor eq ""} {
  error "eco_functional: nothing follows $eco_chain_after on its chain"
}
foreach name $eco_chain_cells {
  set inst [eco_inst $name]
  [$inst findITerm SI] connect $previous_net
  set previous_net [eco_pin_net $inst QN]
}
$successor disconnect
$successor connect $previous_net
dict set touched [$previous_net getName] $previous_net
puts "eco_functional: chain $eco_chain_after -> $eco_chain_cells -> [[$successor getInst] getName]"

# Chain order file, with the new stages after the anchor
set chains_in [open $::env(RESULTS_DIR)/scan_chains_in.txt]
set chains_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
set inserted 0
while {[gets $chains_in line] >= 0} {
  puts $chains_out $line
  lassign [split $line " "] chain name
  if {[string map {\\ ""} $name] eq $eco_chain_after} {
    foreach new $eco_chain_cells {
      puts $chains_out "$chain [string map {[ \\[ ] \\]} $new]"
    }
    incr inserted
  }
}
close $chains_in
close $chains_out
if {$inserted != 1} {
  error "eco_functional: $eco_chain_after found $inserted times in the chain order"
}

# ==========================================================================
# Placement of the new cells
# ==========================================================================

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco_functional: cell %s %s at (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

source $::env(ECO_SDC)
eco_report edited

# ==========================================================================
# Timing repair on the changed nets
# ==========================================================================

# Every other cell and net is held, so that repair sizes or buffers only
# the new cells and the nets that they drive. A start net that a new cell
# joins (a clock leaf, the scan enable, the core_rst tree) keeps its
# buffering.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_cells {
  unset_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      unset_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -setup_margin 0 -hold_margin 5

unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
eco_report repaired

set added {}
foreach inst [$block getInsts] {
  if {![info exists start_master([$inst getName])]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  } elseif {$start_master([$inst getName]) ne [[$inst getMaster] getName]} {
    puts "eco_functional: start cell [$inst getName] resized from $start_master([$inst getName])"
  }
}
puts "eco_functional: [llength $added] cells added"

# ==========================================================================
# Routing of the changed nets
# ==========================================================================

set rerouted 0
foreach {name net} $touched {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco_functional: $rerouted nets to route: [lsort [dict keys $touched]]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_functional.rpt

# Every other signal wire is destroyed too, keeping its guides, and the
# block is routed again from the guides, as release 1.0's ECO round does.
# Over the kept wires the router's first pass found 856 violations across
# the block (M1 and M2 spacing, far from the change) and went on ripping up
# untouched nets, as run 9's round had done before it stopped with
# DRT-1231.
set others 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr others
  }
}
puts "eco_functional: $others more signal wires destroyed; the block is routed again from its guides"

set args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_functional_drc.rpt -verbose 1]
foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $var]} {
    lappend args $flag $::env($var)
  }
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
log_cmd detailed_route {*}$args

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_functional_antennas.log
if {![design_is_routed]} {
  error "eco_functional: design has unrouted nets"
}

# ==========================================================================
# Fill and supply connections
# ==========================================================================

write_db $::env(RESULTS_DIR)/6_0_eco_functional_routed.odb

filler_placement $::env(FILL_CELLS)
set removed_fill {}
dict for {name place} $start_fill {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed_fill $name
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
    lappend removed_fill $name
  }
}
puts "eco_functional: [llength $removed_fill] start fill cells not laid again in place: [lsort $removed_fill]"
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
