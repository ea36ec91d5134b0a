# ==========================================================================
# cts_macro_clock.tcl     SRAM clock pins hung on the register tree
# ==========================================================================

set block [ord::get_db_block]

# Tap points: the buffers and clock gates of the tree below the clock root,
# with the net that feeds each. Other macros' branches and the trunk sinks'
# leaves are left out, and so are registers, whose leaf nets would then
# drive a branch.
proc tree_taps {net} {
  set taps {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master] || [string match {INV*} $master]} {
        set output [$inst getFirstOutput]
        if {$output == "NULL" || [$output getNet] == "NULL"} {
          continue
        }
        lappend pending [$output getNet]
        if {[string match {clkbuf_macro_*} [$inst getName]] || [string match {clkbuf_trunk_*} [$inst getName]]} {
          continue
        }
      } elseif {![string match {ICG*} $master]} {
        continue
      }
      lappend taps [list $current $inst]
    }
  }
  return $taps
}

# Late arrival at a tap's clock input, and the mean late arrival of the
# registers that launch into an SRAM, at SS
proc tap_arrival {inst} {
  set input [$inst findITerm A]
  if {$input == "NULL"} {
    set input [$inst findITerm CLK]
  }
  get_property [get_pins [$input getName]] arrival_max_rise
}

proc launch_arrival {inst} {
  set data_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] != "NULL"} {
      lappend data_pins [get_pins [$iterm getName]]
    }
  }
  set total 0.0
  set count 0
  foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells] {
    if {![string match {*DF*} [get_property $cell ref_name]]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $clock_pin is_clock]} {
        set total [expr {$total + [get_property $clock_pin arrival_max_rise]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "cts_macro_clock: no register launches into [$inst getName]"
  }
  expr {$total / $count}
}

# Each macro gets a branch of its own, tapped from a tree net near its clock
# pin and started beside the load of that net that is tapped, so that the
# stub on the net is no longer than those of its other loads. Buffers follow
# every 25 um at most, and the last stands at the clock pin. Run 7 spread
# five buffers evenly from a trunk buffer 120 um away, and the last, 43 um
# short of the pin, gave it a 76.9 ps edge. Among the taps within 50 um,
# the branch takes the latest whose predicted arrival, at one buffer stage
# of 30 ps for each buffer, is still before the launching registers' mean,
# and cts_balance.tcl delays it from there. Clock gates are taps too,
# because the registers beside the west banks are all gated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu            [$block getDbUnitsPerMicron]
set repeater_span  [expr {25 * $dbu}]
set tap_radius     [expr {50 * $dbu}]
set stage_delay    30.0
set macro_index    0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set target [launch_arrival $inst]

  set candidates {}
  foreach tap [tree_taps [$block findNet $net_name]] {
    lassign [[lindex $tap 1] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set segments [expr {max(1, int(ceil($distance / double($repeater_span))))}]
    set predicted [expr {[tap_arrival [lindex $tap 1]] + $segments * $stage_delay}]
    lappend candidates [list $distance $predicted $segments {*}$tap]
  }
  if {[llength $candidates] == 0} {
    error "cts_macro_clock: no tree net under $net_name for $inst_name"
  }
  set candidates [lsort -real -index 0 $candidates]
  set best {}
  foreach candidate $candidates {
    lassign $candidate distance predicted
    if {$distance > $tap_radius && [llength $best] > 0} {
      break
    }
    if {[llength $best] == 0} {
      set best $candidate
      continue
    }
    set best_predicted [lindex $best 1]
    if {$predicted <= $target && ($best_predicted > $target || $predicted > $best_predicted)} {
      set best $candidate
    } elseif {$best_predicted > $target && $predicted < $best_predicted} {
      set best $candidate
    }
  }
  lassign $best distance predicted segments parent neighbour
  lassign [$neighbour getLocation] start_x start_y

  set net $parent
  for {set segment 0} {$segment < $segments} {incr segment} {
    set name [expr {$segment == 0 ? "clkbuf_macro_$macro_index" : "clkbuf_macro_${macro_index}_$segment"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    set fraction [expr {$segments == 1 ? 0.0 : $segment / double($segments - 1)}]
    $buffer setLocation [expr {int($start_x + $fraction * ($pin_x - $start_x))}] \
      [expr {int($start_y + $fraction * ($pin_y - $start_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  puts [format "cts_macro_clock: %s on %s through %d buffers, from beside %s %.1f um away, predicted %.1f ps against launch %.1f ps" \
    $inst_name [$parent getName] $segments [$neighbour getName] [expr {$distance / double($dbu)}] $predicted $target]
  incr macro_index
}
