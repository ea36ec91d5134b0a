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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each macro gets a buffer of its own beside its clock pin, a copy of the
# nearest leaf buffer on that buffer's input net. The macro then sits at
# leaf depth, as the registers that launch into it do, instead of loading
# a leaf far away.
set macro_index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest NULL
  set nearest_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set leaf_buffer [driver_of $leaf]
    if {$leaf_buffer == "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      continue
    }
    lassign [$leaf_buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest == "NULL" || $distance < $nearest_distance} {
      set nearest $leaf_buffer
      set nearest_distance $distance
    }
  }
  if {$nearest == "NULL"} {
    error "cts_post: no leaf buffer under $net_name for $inst_name"
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$macro_index"]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set macro_net [odb::dbNet_create $block "clknet_macro_$macro_index"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  puts [format "cts_post: %s on %s through %s, nearest leaf buffer %.1f um away" $inst_name \
    [$parent getName] [$buffer getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
  incr macro_index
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
