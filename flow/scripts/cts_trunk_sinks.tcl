# ==========================================================================
# cts_trunk_sinks.tcl     Leaf buffers for registers left on trunk nets
# ==========================================================================

# The tree builder hangs a register that is far from every cluster directly
# on a trunk net. In run 7 the stripe input's valid register, beside the
# west pins, sat 123 um from its trunk buffer and got a 78 ps clock edge at
# TT. Each such register, with the trunk sinks within reach of it, gets a
# leaf of its own: a buffer beside the trunk buffer, so that the trunk net
# keeps its length, and a repeater every 60 um on the way. A leaf buffer
# beside the register instead lengthened the trunk net by 115 um and made
# every load on it late. Legalizing also leaves some leaf buffers far from
# their registers (11 window registers 50 um from theirs, at a 70 ps edge
# in the placement estimate), and such registers get a buffer among them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sinks further than this from their trunk driver get a leaf buffer, and
# sinks this close to each other share one
set trunk_reach  [expr {10 * $dbu}]
set leaf_reach   [expr {30 * $dbu}]
set repeater_gap [expr {60 * $dbu}]
set leaf_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc trunk_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {ICG*} $master]}
}

set leaf_index 0
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set tree_loads 0
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[trunk_is_buffer $inst]} {
      # Dummy loads of the tree builder drive nothing
      set output [$inst getFirstOutput]
      if {$output != "NULL" && [$output getNet] != "NULL"} {
        incr tree_loads
      }
    }
  }
  if {$driver == "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} {
    continue
  }
  set reach [expr {$tree_loads > 0 ? $trunk_reach : $leaf_reach}]
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match {*DF*} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }

  # Sinks grouped greedily around the first one left
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first_pin first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $trunk_reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest

    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set group_x [expr {$sum_x / [llength $group]}]
    set group_y [expr {$sum_y / [llength $group]}]
    set distance [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
    # On a leaf net the one buffer stands among its registers
    set segments [expr {max(1, int(ceil($distance / double($repeater_gap))))}]
    if {$tree_loads == 0} {
      set segments 1
    }
    set leaf $net
    for {set segment 0} {$segment < $segments} {incr segment} {
      set name "clkbuf_trunk_${leaf_index}_$segment"
      set buffer [odb::dbInst_create $block $leaf_master $name]
      set fraction [expr {$tree_loads > 0 ? $segment / double($segments) : 1.0}]
      $buffer setLocation [expr {int($driver_x + $fraction * ($group_x - $driver_x))}] \
        [expr {int($driver_y + $fraction * ($group_y - $driver_y))}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $leaf
      set leaf [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
      $leaf setSigType CLOCK
      [$buffer findITerm Y] connect $leaf
    }
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
      incr moved
      puts [format "cts_trunk_sinks: %s from %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [$net getName] [expr {(abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)) / double($dbu)}]]
    }
    incr leaf_index
  }
}
puts "cts_trunk_sinks: $moved registers on $leaf_index new leaves"
