# ==========================================================================
# pins.tcl     Signal pin placement clear of the supply straps
# ==========================================================================

# Pins are placed once the grid exists, because the supply stacks' M5 pads
# on the first row's rail reach into the south pins' depth, and a pin beside
# a pad leaves the router no legal access (run 7 left spacing violations at
# two south pins).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set half_x [expr {($die_x0 + $die_x1) / 2.0}]
set half_y [expr {($die_y0 + $die_y1) / 2.0}]

# ==========================================================================
# Supply shapes by layer
# ==========================================================================

set ::supply_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      lappend ::supply_boxes [list [[$wire getTechLayer] getName] \
        [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
        [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
}

# Intervals along an edge that a pin centre must avoid: every supply shape
# on the pin layer within the pin's depth, widened by half a pin and one
# free track
proc blocked_intervals {layer axis low high keep} {
  set intervals {}
  foreach box $::supply_boxes {
    lassign $box name x0 y0 x1 y1
    if {$name ne $layer} {
      continue
    }
    if {$axis eq "x"} {
      if {$y1 < $low || $y0 > $high} { continue }
      lappend intervals [list [expr {$x0 - $keep}] [expr {$x1 + $keep}]]
    } else {
      if {$x1 < $low || $x0 > $high} { continue }
      lappend intervals [list [expr {$y0 - $keep}] [expr {$y1 + $keep}]]
    }
  }
  return $intervals
}

proc is_blocked {position intervals} {
  foreach interval $intervals {
    if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
      return 1
    }
  }
  return 0
}

# ==========================================================================
# Pin groups
# ==========================================================================

# Pins are spread evenly between two points along an edge, on M5 against a
# horizontal edge and on M4 against a vertical one, two tracks apart at
# least. A pin whose place is blocked moves to the next free track. The
# notch floor is inside the die, so its pins are placed where given rather
# than snapped to the die boundary.
proc place_group {pins edge from to} {
  lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
  set half_y    [expr {($die_y0 + $die_y1) / 2.0}]
  set pin_depth 0.288
  set track     0.048
  set keep      [expr {0.012 + $track}]
  switch $edge {
    west  { set blocked [blocked_intervals M4 y $die_x0 [expr {$die_x0 + $pin_depth}] $keep] }
    south { set blocked [blocked_intervals M5 x $die_y0 [expr {$die_y0 + $pin_depth}] $keep] }
    notch { set blocked [blocked_intervals M5 x [expr {$half_y - $pin_depth}] $half_y $keep] }
  }
  set count [llength $pins]
  set pitch [expr {max(2 * $track, $track * floor(($to - $from) / $count / $track))}]
  set start [expr {$track * round((($from + $to) / 2.0 - $pitch * ($count - 1) / 2.0) / $track)}]
  set last  -1e9
  set moved 0
  foreach pin $pins {
    set position [expr {max($start, $last + 2 * $track)}]
    while {[is_blocked $position $blocked]} {
      set position [expr {$position + $track}]
    }
    if {$position != $start} {
      incr moved
    }
    # A strap pair with its clearance is under 0.5 um wide
    if {$position > $to + 1.0} {
      error "pins: $pin at $position um lies beyond the end of its group at $to um"
    }
    switch $edge {
      west {
        place_pin -pin_name $pin -layer M4 -location [list $die_x0 $position] \
          -pin_size [list $pin_depth 0.024] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $pin -layer M5 -location [list $position $die_y0] \
          -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
      }
      notch {
        place_pin -pin_name $pin -layer M5 -location [list $position [expr {$half_y - $pin_depth / 2}]] \
          -pin_size [list 0.024 $pin_depth]
      }
    }
    set last  $position
    set start [expr {$start + $pitch}]
  }
  puts [format "pins: %-6s %3d pins from %.3f to %.3f um, %d moved off supply shapes" \
    $edge $count $from $to $moved]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# ==========================================================================
# Placement by interface
# ==========================================================================

set bank_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set track_width [expr {[[[ord::get_db] findMaster fakeram7_128x64] getWidth] / double($dbu)}]

# Stripe input on the west edge, within the corridor
place_group [port_names {sin_*}] west [expr {$die_y0 + $bank_height + 2}] [expr {$die_y1 - $bank_height - 2}]

# Merged output on the notch floor, beside the inner corner
place_group [port_names {mout_*}] notch [expr {$half_x + 1}] [expr {$half_x + 16}]

# South edge under the compute arm, from the inner corner eastwards: clock
# and core reset, debug, scan, register interface, then the gyro records
# next to the pose unit and its track macro
set south_end [expr {$die_x1 - $track_width - 2}]
set south_span [expr {$south_end - $half_x}]
place_group {clk rst_n} south [expr {$half_x + 1}] [expr {$half_x + 2}]
place_group [port_names {dbg_*}] south [expr {$half_x + 4}] [expr {$half_x + 0.22 * $south_span}]
place_group [concat scan_en [port_names {scan_in* scan_out*}]] south \
  [expr {$half_x + 0.24 * $south_span}] [expr {$half_x + 0.36 * $south_span}]
place_group [concat pclk presetn [port_names {apb_*}]] south \
  [expr {$half_x + 0.38 * $south_span}] [expr {$half_x + 0.68 * $south_span}]
place_group [port_names {gyro_*}] south [expr {$half_x + 0.70 * $south_span}] $south_end
