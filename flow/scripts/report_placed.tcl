# ==========================================================================
# report_placed.tcl     Timing, Vt mix and worst paths by unit
# ==========================================================================

# Inputs from the environment: REPORT_ODB, REPORT_SDC, REPORT_MACROS (the
# flow's macro list) and REPORT_SLVT_MAX (percent). Parasitics are
# estimated from placement.

# ==========================================================================
# Corners
# ==========================================================================

set kit_libs $::env(PLATFORM_DIR)/lib/NLDM
set macro_libs {}
set macro_list [open $::env(REPORT_MACROS)]
foreach line [split [read $macro_list] "\n"] {
  regexp {^MACRO_LIBS\s*=\s*(.*)$} $line -> macro_libs
}
close $macro_list

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $kit_libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${tag}_nldm_2*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(REPORT_ODB)
source $::env(FLOW_DIR)/scripts/set_rc.tcl
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement

# ==========================================================================
# Cells
# ==========================================================================

set block [ord::get_db_block]
set counts [dict create total 0 slvt 0 taps 0 macros 0 flops 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    # Row fill after routing holds no logic
    dict incr counts fill
  } else {
    dict incr counts total
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
      dict incr counts flops
    }
  }
}
puts [format "cells      %d placed standard cells, %d taps and end caps, %d fill, %d macros" \
  [dict get $counts total] [dict get $counts taps] [dict get $counts fill] [dict get $counts macros]]
puts [format "flops      %d" [dict get $counts flops]]

# The specification's SLVT limit, for leakage at junction temperature
if {![info exists ::env(REPORT_SLVT_MAX)] || ![string is double -strict $::env(REPORT_SLVT_MAX)]} {
  puts "FAIL slvt: no limit in REPORT_SLVT_MAX"
  exit 1
}
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts total]}]
puts [format "slvt       %.1f%% of standard cells, limit %s%%" $slvt_share $::env(REPORT_SLVT_MAX)]
if {$slvt_share > $::env(REPORT_SLVT_MAX)} {
  puts [format "FAIL slvt: %d of %d standard cells, %.1f%% above %s%%" \
    [dict get $counts slvt] [dict get $counts total] $slvt_share $::env(REPORT_SLVT_MAX)]
  exit 1
}

# ==========================================================================
# Slack by corner
# ==========================================================================

proc endpoint_unit {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
    return $unit
  }
  return "top"
}

set worst_ends [dict create]
foreach {corner kind} {slow max fast min} {
  set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  set worst 0.0
  set units [dict create]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set tns [expr {$tns + $slack}]
    set worst [expr {min($worst, $slack)}]
    set endpoint [get_property $path_end endpoint]
    set unit [endpoint_unit $endpoint]
    if {![dict exists $units $unit]} {
      dict set units $unit [list $slack 0 [get_full_name [get_property $path_end startpoint]] [get_full_name $endpoint]]
      if {$kind eq "max"} {
        dict set worst_ends $unit $endpoint
      }
    }
    dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
  }
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  puts [format "%-5s %-4s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $check $corner $worst $tns [llength $ends]]
  dict for {unit entry} $units {
    lassign $entry slack count start end
    puts [format "      %-18s %8.1f ps %6d endpoints   %s -> %s" $unit $slack $count $start $end]
  }
}

# ==========================================================================
# Worst setup path of each unit
# ==========================================================================

dict for {unit endpoint} $worst_ends {
  puts "\n$unit"
  report_checks -path_delay max -corner slow -to $endpoint -format full -fields {fanout cap} -digits 1
}
