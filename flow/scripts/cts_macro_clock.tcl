# ==========================================================================
# cts_macro_clock.tcl     SRAM clock pins hung on the register tree
# ==========================================================================

set block [ord::get_db_block]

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

# Each macro gets a branch of its own from the register tree, so that it is
# clocked with the registers that launch into it. The branch has one buffer
# fewer than the nearest leaf buffer has below the branch point, because a
# macro clock pin (25 fF) slows its last buffer by about one stage. With as
# many buffers as the leaf, the macros were up to 29 ps after the registers.
# A branch gets a buffer every 45 um, because a single wire of 135 um reached
# its macro 60 ps after the registers at FF while the two were level at SS.
# Each branch starts beside the buffer whose input net it shares, since a
# long stub on that net made every other leaf on it up to 30 ps late.
set repeater_span [expr {45 * [$block getDbUnitsPerMicron]}]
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
    error "cts_macro_clock: no leaf buffer under $net_name for $inst_name"
  }

  # Branch point: the lowest ancestor of the leaf buffer from which the
  # macro can be reached in fewer segments than the leaf has buffers below it
  set branch $nearest
  set depth 0
  while {1} {
    lassign [$branch getLocation] x y
    set segments [expr {max(1, int(ceil((abs($x - $pin_x) + abs($y - $pin_y)) / double($repeater_span))))}]
    set upper [driver_of [[$branch findITerm A] getNet]]
    if {$segments <= $depth || $upper == "NULL" || ![string match BUF* [[$upper getMaster] getName]]} {
      break
    }
    set branch $upper
    incr depth
  }

  set parent [[$branch findITerm A] getNet]
  lassign [$branch getLocation] start_x start_y
  set net $parent
  for {set segment 0} {$segment < $segments} {incr segment} {
    set name [expr {$segment == 0 ? "clkbuf_macro_$macro_index" : "clkbuf_macro_${macro_index}_$segment"}]
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    set fraction [expr {$segment / double($segments)}]
    $buffer setLocation [expr {int($start_x + $fraction * ($pin_x - $start_x))}] \
      [expr {int($start_y + $fraction * ($pin_y - $start_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  puts [format "cts_macro_clock: %s on %s through %d buffers, nearest leaf buffer %.1f um away" $inst_name \
    [$parent getName] $segments [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
  incr macro_index
}
