# ==========================================================================
# report_clock_tree.tcl     Insertion delay and skew at every clock sink
# ==========================================================================

# Inputs from the environment: REPORT_ODB, REPORT_SDC, REPORT_MACROS (the
# flow's macro list), REPORT_CORNER (slow or fast) and REPORT_SPEF (may be
# empty, for placement parasitics). One corner is loaded per session,
# because several corners mix their clock latencies.

set corner $::env(REPORT_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set kit_libs $::env(PLATFORM_DIR)/lib/NLDM

# ==========================================================================
# Libraries, design and parasitics
# ==========================================================================

set macro_libs {}
set macro_list [open $::env(REPORT_MACROS)]
foreach line [split [read $macro_list] "\n"] {
  regexp {^MACRO_LIBS\s*=\s*(.*)$} $line -> macro_libs
}
close $macro_list
if {[llength $macro_libs] == 0} {
  error "report_clock_tree: no macro views in $::env(REPORT_MACROS)"
}

foreach vt {LVT RVT SLVT} {
  foreach lib [glob $kit_libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${tag}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_db $::env(REPORT_ODB)
source $::env(FLOW_DIR)/scripts/set_rc.tcl
set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$::env(REPORT_SPEF) != ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# ==========================================================================
# Sinks by clock
# ==========================================================================

# Latency of a sink is the mean of its early and late rising arrival
proc sink_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "report_clock_tree: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_of {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  expr {$total / [llength $values]}
}

proc summary {label latencies} {
  if {[llength $latencies] == 0} {
    error "report_clock_tree: no $label"
  }
  set sorted [lsort -real $latencies]
  set mean [mean_of $sorted]
  puts [format "%-24s %6d sinks  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" $label \
    [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  return $mean
}

# The clock gate that a sink's clock passes on the way from the port, or
# none. The answer is kept per net.
proc gate_of {net} {
  set key [$net getName]
  if {![info exists ::gate_of_net($key)]} {
    set gate ""
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver != "NULL"} {
      set master [[$driver getMaster] getName]
      if {[string match {ICG*} $master]} {
        set gate [$driver getName]
      } elseif {[string match {BUF*} $master] || [string match {INV*} $master]} {
        set gate [gate_of [[$driver findITerm A] getNet]]
      }
    }
    set ::gate_of_net($key) $gate
  }
  return $::gate_of_net($key)
}

foreach clock {clk pclk} {
  set register_latencies {}
  set gated_latencies {}
  set ungated_latencies {}
  set macro_latencies {}
  set by_gate [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set latency [sink_latency $pin]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_latencies $latency
      continue
    }
    lappend register_latencies $latency
    set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate != ""} {
      lappend gated_latencies $latency
      dict lappend by_gate $gate $latency
    } else {
      lappend ungated_latencies $latency
    }
  }
  puts "corner $corner, clock $clock"
  set register_mean [summary "  registers" $register_latencies]
  if {[llength $gated_latencies] > 0} {
    set ungated_mean [summary "    on the root tree" $ungated_latencies]
    set gated_mean [summary "    behind clock gates" $gated_latencies]
    set gate_offsets {}
    dict for {gate latencies} $by_gate {
      lappend gate_offsets [expr {[mean_of $latencies] - $ungated_mean}]
    }
    set gate_offsets [lsort -real $gate_offsets]
    puts [format "  gated against ungated: %+.1f ps, gate means %+.1f to %+.1f ps over %d gates" \
      [expr {$gated_mean - $ungated_mean}] [lindex $gate_offsets 0] [lindex $gate_offsets end] \
      [llength $gate_offsets]]
  }
  if {[llength $macro_latencies] > 0} {
    set macro_mean [summary "  macro clock pins" $macro_latencies]
    summary "  all sinks" [concat $register_latencies $macro_latencies]
    puts [format "  macros against registers: %+.1f ps" [expr {$macro_mean - $register_mean}]]
  }
}

# ==========================================================================
# SRAM clock pins against their launching registers
# ==========================================================================

# Each SRAM's clock pin slew and latency, and the mean latency of the
# registers that launch into its inputs, since the SRAM's 50 ps hold check
# is met only where it is clocked no later than those
puts "corner $corner, SRAM clock pins"
puts [format "  %-40s %8s %9s %9s %8s %5s" instance "slew ps" "latency" "launch" "offset" regs]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $cell]
  set clock_pin [get_pins $name/clk]
  set slew [get_property $clock_pin slew_max]
  set latency [sink_latency $clock_pin]
  set data_pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] ne "$name/clk"} {
      lappend data_pins $pin
    }
  }
  set launch {}
  foreach register [get_fanin -to $data_pins -startpoints_only -only_cells] {
    if {![string match {*DF*} [get_property $register ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend launch [sink_latency $pin]
      }
    }
  }
  if {[llength $launch] == 0} {
    error "report_clock_tree: no register launches into $name"
  }
  set launch_mean [mean_of $launch]
  puts [format "  %-40s %8.1f %9.1f %9.1f %+8.1f %5d" $name $slew $latency $launch_mean \
    [expr {$latency - $launch_mean}] [llength $launch]]
}
