# ==========================================================================
# views_timing.tcl     Port timing of the netlist or of the Liberty model
# ==========================================================================

# Runs in sta. VIEWS_SIDE is one of:
#   sdc    netlist and SPEF of the corner under a mode's integration SDC
#   block  netlist and SPEF of the corner, ports at zero delay
#   late   the corner's late Liberty model in a wrapper, ports at zero delay
#   early  the same for the corner's early Liberty model
# The last three write the timing of every port to VIEWS_FIGURES for
# views_check.py to compare.

source $::env(FLOW_DIR)/scripts/views_libs.tcl
set corner $::env(VIEWS_CORNER)
set side   $::env(VIEWS_SIDE)
set views  $::env(VIEWS_DIR)

# ==========================================================================
# Design
# ==========================================================================

if {$side in {late early}} {
  read_liberty $views/hdr_engine_$corner[dict get {late "" early _early} $side].lib
  read_verilog $views/work/hdr_engine_model.v
  link_design hdr_engine_model
} else {
  views_read_liberty $corner
  read_verilog $views/hdr_engine.v
  link_design hdr_engine
  read_spef $views/hdr_engine_$corner.spef
  report_parasitic_annotation -report_unannotated
}

# ==========================================================================
# Integration SDC as delivered
# ==========================================================================

if {$side eq "sdc"} {
  read_sdc $views/hdr_engine_$::env(VIEWS_MODE).sdc
  puts "views: $::env(VIEWS_MODE) at $corner, worst slack in ps"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  report_checks -path_delay min_max -group_path_count 1 -format end
  exit
}

# ==========================================================================
# Ports at zero delay against their own clocks
# ==========================================================================

# Clocks, case analysis and the false paths that name only ports and
# clocks come from the func SDC, and each port is timed against the clocks
# that its budget names. Ports with no budget (the resets) take every
# clock. The model times a reset's set_max_delay path as a plain check
# against its clock, so neither side reads those. Neither side has
# derates, uncertainty, drivers or loads, because the model holds none.
set sdc [open $views/hdr_engine_func.sdc]
set clocks_of [dict create]
foreach line [split [string map [list "\\\n" " "] [read $sdc]] "\n"] {
  if {[regexp {^(create_clock|set_case_analysis) } $line]} {
    eval $line
  } elseif {[regexp {^set_false_path } $line] && ![regexp {get_(cells|pins|nets)} $line]} {
    eval $line
  } elseif {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(.+)\}\]$} \
               $line -> clock port]} {
    if {![dict exists $clocks_of $port] || $clock ni [dict get $clocks_of $port]} {
      dict lappend clocks_of $port $clock
    }
  }
}
close $sdc
set_propagated_clock [all_clocks]

set clock_names {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  lappend ports $name
  set clocks [expr {[dict exists $clocks_of $name] ? [dict get $clocks_of $name] : $clock_names}]
  set add {}
  foreach clock $clocks {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock {*}$add $port
    } else {
      set_output_delay 0 -clock $clock {*}$add $port
    }
    set add -add_delay
  }
}

# ==========================================================================
# Port timing
# ==========================================================================

# An input gives its worst setup and hold slack, and an output its latest
# and earliest arrival from the clock edge. An input that drives nothing
# has no timing and is written as INF.
proc worst {values side} {
  set numbers {}
  foreach value $values {
    if {[string is double -strict $value] && ![string match -nocase *inf* $value]} {
      lappend numbers $value
    }
  }
  if {[llength $numbers] == 0} {
    return INF
  }
  return [tcl::mathfunc::$side {*}$numbers]
}

# Arrival properties are read only after a search, or sta crashes
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

set figures [open $::env(VIEWS_FIGURES) w]
puts $figures "# $side $corner: input, worst setup and hold slack; output, latest and earliest arrival; ps"
foreach name [lsort -dictionary $ports] {
  set port [get_ports $name]
  set pin [sta::get_port_pin $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name]]
    if {[llength $loads] == 0} {
      set late INF
      set early INF
    } else {
      set late [get_property $port slack_max]
      set early [get_property $port slack_min]
    }
  } else {
    set late [worst [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] max]
    set early [worst [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] min]
  }
  puts $figures [format "%-20s %-6s %s %s" $name $direction $late $early]
}
close $figures
puts "views: $side $corner, [llength $ports] ports written to $::env(VIEWS_FIGURES)"
