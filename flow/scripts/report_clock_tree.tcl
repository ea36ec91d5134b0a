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
read_sdc $::env(REPORT_SDC)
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

proc summary {label latencies} {
  if {[llength $latencies] == 0} {
    error "report_clock_tree: no $label"
  }
  set sorted [lsort -real $latencies]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $sorted]}]
  puts [format "%-24s %6d sinks  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" $label \
    [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  return $mean
}

foreach clock {clk pclk} {
  set register_latencies {}
  set macro_latencies {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_latencies [sink_latency $pin]
    } else {
      lappend register_latencies [sink_latency $pin]
    }
  }
  puts "corner $corner, clock $clock"
  set register_mean [summary "  registers" $register_latencies]
  if {[llength $macro_latencies] > 0} {
    set macro_mean [summary "  macro clock pins" $macro_latencies]
    summary "  all sinks" [concat $register_latencies $macro_latencies]
    puts [format "  macros against registers: %+.1f ps" [expr {$macro_mean - $register_mean}]]
  }
}
