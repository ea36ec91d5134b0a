# ==========================================================================
# cts_balance.tcl     Gated and macro branches balanced to the registers
# ==========================================================================

# The tree builder balances the clock gates' own tree against the register
# tree from its own delay estimate, which left whole gated branches from
# 75 ps early to 71 ps late at SS. Each branch is therefore moved here by
# measured arrival, until the mean arrival of its registers is that of the
# ungated registers.

set block [ord::get_db_block]

# A delay buffer adds about 28 ps at SS, so a branch within half of that is
# left alone, and a move is made only where it brings the branch closer
set ::balance_step      28.0
set ::balance_tolerance 14.0
set ::balance_passes    8
set ::balance_buffer    [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::balance_index     0

# ==========================================================================
# Tree walking
# ==========================================================================

proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match {BUF*} $master] || [string match {INV*} $master]}
}

proc is_register {inst} {
  string match {*DF*} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers below a net, through tree buffers only
proc branch_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output != "NULL"} {
          lappend pending $output
        }
      } elseif {[is_register $inst]} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

proc late_arrival {iterm} {
  get_property [get_pins [$iterm getName]] arrival_max_rise
}

# ==========================================================================
# Branches
# ==========================================================================

# A net that drives tree buffers, dummy loads aside. The leaf buffers that
# cts_trunk_sinks.tcl adds do not count, because the registers left on
# their input net are then leaf registers, not branches; counted, one such
# register was delayed 80 ps past the mean.
proc drives_tree {net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match {clkbuf_trunk_*} [$inst getName]]} {
      continue
    }
    if {[is_tree_buffer $inst] && [[$inst getFirstOutput] getNet] != "NULL"} {
      return 1
    }
  }
  return 0
}

# Each branch is the input pin that is moved, the sinks whose mean arrival
# is balanced, whether it may move up, and for an SRAM the registers whose
# mean arrival it is balanced to. An SRAM branch and a register
# alone on a trunk net only get delay, because moving them up would hang a
# long stub on a net of the register tree.
set branches {}
set branch_sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set branch {}
  if {[string match {ICG*} [$master getName]]} {
    set sinks [branch_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] > 0} {
      set branch [list [$inst findITerm CLK] $sinks 1]
    }
  } elseif {[$master getType] == "BLOCK"} {
    set head [net_driver [[$inst findITerm clk] getNet]]
    while {1} {
      set input_net [[$head findITerm A] getNet]
      set upper [net_driver $input_net]
      if {$upper == "NULL" || ![is_tree_buffer $upper] || [llength [net_loads $input_net]] > 1} {
        break
      }
      set head $upper
    }
    # An SRAM is balanced to the registers that launch into it, whose
    # paths meet its 50 ps hold check
    set data_pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] != "NULL"} {
        lappend data_pins [get_pins [$iterm getName]]
      }
    }
    set launch {}
    foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells] {
      if {[string match {*DF*} [get_property $cell ref_name]]} {
        lappend launch [get_full_name $cell]
      }
    }
    if {[llength $launch] == 0} {
      error "cts_balance: no register launches into [$inst getName]"
    }
    set branch [list [$head findITerm A] [list [$inst getName]] 0 $launch]
  } elseif {[is_register $inst]} {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] != "NULL" && [drives_tree [$clock_pin getNet]]} {
      set branch [list $clock_pin [list [$inst getName]] 0]
    }
  }
  if {[llength $branch] > 0} {
    lappend branches $branch
    foreach name [lindex $branch 1] {
      dict set branch_sinks $name 1
    }
  }
}
puts "cts_balance: [llength $branches] branches, [dict size $branch_sinks] sinks behind them"

# ==========================================================================
# Arrivals
# ==========================================================================

# Late rising arrival at every clk sink, by instance name. With both
# corners loaded this is the slow one.
proc sink_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean_of {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  expr {$total / [llength $values]}
}

# ==========================================================================
# Moves
# ==========================================================================

# Input pin onto the input net of its driver, once for each level. A
# driver left without loads is removed with its net.
proc branch_move_up {pin levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set net [$pin getNet]
    set driver [net_driver $net]
    if {$driver == "NULL" || ![is_tree_buffer $driver]} {
      return
    }
    set upper [[$driver findITerm A] getNet]
    if {[net_driver $upper] == "NULL"} {
      return
    }
    $pin disconnect
    $pin connect $upper
    if {[llength [net_loads $net]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}

# Correction of a branch: the levels to move up and the delay buffers to
# add in front after that, with the error that is expected to remain. A
# late branch moves up only as far as it must, and delay buffers take up
# the overshoot, so that gates do not crowd onto the upper nets.
proc correction {pin error movable} {
  set count [expr {max(0, round(-$error / $::balance_step))}]
  set result [list 0 $count [expr {$error + $count * $::balance_step}]]
  if {!$movable || $error <= $::balance_tolerance} {
    return $result
  }
  set arrival [late_arrival $pin]
  set net [$pin getNet]
  for {set levels 1} {$levels <= 6} {incr levels} {
    set driver [net_driver $net]
    if {$driver == "NULL" || ![is_tree_buffer $driver]} {
      break
    }
    set input [$driver findITerm A]
    if {[net_driver [$input getNet]] == "NULL"} {
      break
    }
    set remaining [expr {$error - ($arrival - [late_arrival $input])}]
    if {$remaining <= $::balance_tolerance} {
      set count [expr {max(0, round(-$remaining / $::balance_step))}]
      return [list $levels $count [expr {$remaining + $count * $::balance_step}]]
    }
    set net [$input getNet]
  }
  return $result
}

proc branch_add_delay {pin count} {
  set block [ord::get_db_block]
  lassign [[$pin getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $::balance_buffer "clkbuf_balance_$::balance_index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set delay_net [odb::dbNet_create $block "clknet_balance_$::balance_index"]
    $delay_net setSigType CLOCK
    [$buffer findITerm Y] connect $delay_net
    $pin disconnect
    $pin connect $delay_net
    incr ::balance_index
  }
}

# ==========================================================================
# Balancing passes
# ==========================================================================

# Passes until no branch is outside the tolerance or can be brought closer
set previous {}
for {set pass 1} {1} {incr pass} {
  estimate_parasitics -placement
  set arrivals [sink_arrivals]
  set ungated {}
  dict for {name arrival} $arrivals {
    if {![dict exists $branch_sinks $name] && [is_register [$block findInst $name]]} {
      lappend ungated $arrival
    }
  }
  set target [mean_of $ungated]

  set moves {}
  set worst 0.0
  set worst_sink ""
  foreach branch $branches {
    lassign $branch pin sinks movable launch
    set branch_target $target
    if {[llength $launch] > 0} {
      set launch_arrivals {}
      foreach name $launch {
        if {[dict exists $arrivals $name]} {
          lappend launch_arrivals [dict get $arrivals $name]
        }
      }
      set branch_target [mean_of $launch_arrivals]
    }
    set values {}
    foreach name $sinks {
      if {[dict exists $arrivals $name]} {
        lappend values [dict get $arrivals $name]
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    set error [expr {[mean_of $values] - $branch_target}]
    if {abs($error) > abs($worst)} {
      set worst $error
      set worst_sink [lindex $sinks 0]
    }
    if {abs($error) <= $::balance_tolerance} {
      continue
    }
    lassign [correction $pin $error $movable] levels count remaining
    if {abs($remaining) < abs($error)} {
      lappend moves [list $pin $levels $count]
    }
  }
  puts [format "cts_balance: pass %d, ungated mean %.1f ps, worst branch %+.1f ps (%s), %d to move" \
    $pass $target $worst $worst_sink [llength $moves]]
  set state [list $worst [llength $moves]]
  if {$pass > $::balance_passes || [llength $moves] == 0 || $state == $previous} {
    break
  }
  set previous $state

  foreach move $moves {
    lassign $move pin levels count
    branch_move_up $pin $levels
    branch_add_delay $pin $count
  }
}

set delay_buffers 0
foreach inst [$block getInsts] {
  if {[string match {clkbuf_balance_*} [$inst getName]]} {
    incr delay_buffers
  }
}
puts "cts_balance: $delay_buffers delay buffers"
