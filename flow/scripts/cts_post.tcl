# ==========================================================================
# cts_post.tcl     Macro clock pins, constraints and repair after the tree
# ==========================================================================

set block [ord::get_db_block]

# ==========================================================================
# Macro clock pins on the register tree
# ==========================================================================

# Leaf nets of a tree: below its buffers, down to nets that reach a register
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match {*DF*} [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  return [lrange [$bterm getBBox] 0 1]
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest == "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest == ""} {
    error "cts_post: no register leaf under $net_name for $inst_name"
  }
  $pin connect $nearest
  puts [format "cts_post: %s on %s, driver %.1f um away" $inst_name [$nearest getName] \
    [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}

# ==========================================================================
# Constraints against the built tree
# ==========================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# Setup and hold repair at both corners
# ==========================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
