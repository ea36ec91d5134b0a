# ==========================================================================
# views_liberty.tcl     Late and early Liberty models of one corner
# ==========================================================================

# One corner a session: with several loaded, the model of the fast corner
# took the slow corner's clock-to-output and hid hold misses at the top.

source $::env(FLOW_DIR)/scripts/views_libs.tcl
set corner $::env(VIEWS_CORNER)
set late_lib  $::env(VIEWS_DIR)/hdr_engine_$corner.lib
set early_lib $::env(VIEWS_DIR)/hdr_engine_${corner}_early.lib

views_read_liberty $corner
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_DIR)/hdr_engine_$corner.spef
read_sdc $::env(VIEWS_DIR)/work/hdr_engine_func_model.sdc

# The model holds the clock tree's insertion delay, from an ideal source
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ==========================================================================
# Late model
# ==========================================================================

write_timing_model -library_name hdr_engine_$corner -cell_name hdr_engine $late_lib
puts "views: late Liberty model of $corner written"

# ==========================================================================
# Output arrivals as the model sees them
# ==========================================================================

# write_timing_model has no early analysis, and each clock-to-output table
# holds the latest arrival of its edge. Arrivals are read here under its
# conditions, with no load on the outputs and no derate.
set_load -pin_load 0 [all_outputs]
unset_timing_derate

# Arrival properties are read only after a search, or sta crashes
report_worst_slack -max -digits 2

set shifts [dict create]
set slew_spread 0.0
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    set late  [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {[string is double -strict $late] && [string is double -strict $early]
        && ![string match -nocase *inf* "$late $early"]} {
      dict set shifts [get_full_name $port] $edge [expr {$early - $late}]
      set spread [expr {abs([get_property $pin slew_max_$edge] - [get_property $pin slew_min_$edge])}]
      set slew_spread [expr {max($slew_spread, $spread)}]
    }
  }
}

# ==========================================================================
# Early model
# ==========================================================================

# A copy of the late model in which every clock-to-output table is moved
# by its output's earliest less its latest arrival. The inputs' setup and
# hold arcs and the clock tree paths stay as written, because
# write_timing_model takes hold margins and the shortest insertion delay
# from the early analysis. Output transitions stay the late ones, and the
# log gives how far the early ones differ. Any other arc has no early
# value here and stops the view.
set kept_arcs {setup_rising setup_falling hold_rising hold_falling recovery_rising recovery_falling
               removal_rising removal_falling min_clock_tree_path max_clock_tree_path}
set late_file  [open $late_lib]
set early_file [open $early_lib w]
set pin    ""
set arc    ""
set table  ""
set moved  {}
set clocked [dict create]
foreach line [split [string trimright [read $late_file] "\n"] "\n"] {
  if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
    set line "library (${name}_early) \{"
  } elseif {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
    set arc ""
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> arc]} {
    if {$arc in {rising_edge falling_edge}} {
      dict incr clocked $pin
    } elseif {$arc ni $kept_arcs} {
      error "views: $pin has a $arc arc, for which the early model has no value"
    }
  } elseif {[regexp {^\s*(\w+)\(\w*\) \{$} $line -> table]} {
    if {$table eq "timing"} {
      set arc ""
    }
  } elseif {$arc in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set edge [string range $table 5 end]
    if {![dict exists $shifts $pin $edge]} {
      error "views: no early and late $edge arrival at $pin"
    }
    set shift [dict get $shifts $pin $edge]
    set values [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}]
    set line "$head[join $values ,]$tail"
    lappend moved $shift
  }
  puts $early_file $line
}
close $late_file
close $early_file

if {[llength $moved] == 0} {
  error "views: no clock-to-output table in $late_lib"
}

# The arrivals above are taken over every clock, so each output may have
# one clocked arc only
dict for {name count} $clocked {
  if {$count > 1} {
    error "views: $name has $count clock-to-output arcs"
  }
}
puts [format "views: early Liberty model of %s written, %d clock-to-output tables moved by %.2f to %.2f ps" \
  $corner [llength $moved] [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved]]
puts [format "views: early and late output transitions differ by up to %.2f ps, and the late ones are kept" \
  $slew_spread]
