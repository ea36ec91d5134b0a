# ==========================================================================
# check_setup.tcl     Constraints, macros and supplies of a placed database
# ==========================================================================

# Inputs from the environment: CHECK_ODB, CHECK_SDC, CHECK_MACROS (the flow's
# macro list) and CHECK_GLOBAL (1 for a database after global placement).

set failures {}
proc fail {rule text} {
  global failures
  lappend failures $rule
  puts "FAIL $rule: $text"
}

# ==========================================================================
# Design and libraries, slow corner
# ==========================================================================

set kit_libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $kit_libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
set macro_list [open $::env(CHECK_MACROS)]
foreach line [split [read $macro_list] "\n"] {
  if {[regexp {^MACRO_LIBS\s*=\s*(.*)$} $line -> libs]} {
    foreach lib $libs {
      read_liberty $lib
    }
  }
}
close $macro_list

read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# ==========================================================================
# Constraints that match nothing
# ==========================================================================

utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]

set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $sdc_log]
if {[llength $unmatched]} {
  fail constraints "[llength $unmatched] names in the SDC match nothing"
} else {
  puts "pass constraints: every name in the SDC matches"
}

# ==========================================================================
# Unconstrained endpoints and unclocked registers
# ==========================================================================

# Two findings are expected and left out. The asynchronous resets carry no
# input delay, being bounded by set_max_delay instead, and the SI pins of
# the scan flip-flops stay open until the chains are stitched.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]

set block [ord::get_db_block]
set findings 0
set heading ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[string match "*missing set_input_delay*" $heading] && $name in {rst_n presetn}} {
    continue
  }
  if {[string match "*unconstrained endpoints*" $heading] && [regexp {^(.*)/SI$} $name -> owner]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
    if {$inst != "NULL" && [[$inst findITerm SI] getNet] == "NULL"} {
      continue
    }
  }
  puts "  $heading: $name"
  incr findings
}

# check_setup does not report ports without a delay, so the constraints
# as read are written out and every port is looked up in them
set written [file join /tmp check_setup_[pid].sdc]
write_sdc $written
set handle [open $written]
set constraints [read $handle]
close $handle
file delete $written
foreach {command ports} [list set_input_delay [all_inputs] set_output_delay [all_outputs]] {
  set delayed {}
  foreach {match name} [regexp -all -inline "$command \[^\n\]*get_ports \\{(\[^\}\]+)\\}" $constraints] {
    dict set delayed $name 1
  }
  foreach port $ports {
    set name [get_full_name $port]
    if {$name ni {clk pclk rst_n presetn} && ![dict exists $delayed $name]} {
      puts "  no $command: $name"
      incr findings
    }
  }
}

if {$findings} {
  fail timing "check_setup leaves $findings findings"
} else {
  puts "pass timing: no unconstrained endpoint, unclocked register or loop"
}

# ==========================================================================
# Macros
# ==========================================================================

set die   [$block getDieArea]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
    incr illegal
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail macros "$name is turned to [$inst getOrient]"
    incr illegal
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail macros "$name lies outside the die"
    incr illegal
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail macros "$name is off the site grid"
    incr illegal
  }
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
      fail macros "$name overlaps a placement blockage"
      incr illegal
    }
  }
  foreach other $macros {
    if {$other == $inst || [$other getName] < $name} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail macros "$name overlaps [$other getName]"
      incr illegal
    }
  }
}
if {!$illegal} {
  puts "pass macros: [llength $macros] macros fixed, on the site grid and apart"
}

# ==========================================================================
# Supplies
# ==========================================================================

# After global placement the cells are not on rows yet, so only the grid,
# the macros and the taps are judged.
set grid_args {}
if {[info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL)} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    fail supply "$net: $message"
  } else {
    puts "pass supply: $net is connected"
  }
}

if {[llength $failures]} {
  puts "placement check: FAIL ([lsort -unique $failures])"
  exit 1
}
puts "placement check: pass"
