# ==========================================================================
# macro_place.tcl     Strip-buffer array and track macro placement
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set half_x [expr {($die_x0 + $die_x1) / 2.0}]

# ==========================================================================
# Strip buffers
# ==========================================================================

# Each lane owns one channel with two banks on either side, six banks to a
# row across the west arm. Banks 0 and 1 (s[1] = 0) form the bottom row and
# banks 2 and 3 the top row, with the even banks (c[3] = 0) left of the
# channel. In R0 the pins lie on the left edge with address, control and
# clock at the top, so the orientations below turn every pin edge to the
# channel and every control end to the corridor.
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set site_width  0.054

# Banks lie on the site grid, or check_placement fails, so a pair of banks
# back to back keeps a gap of less than a site. The channel is the widest
# that still fits the six banks into the west arm.
proc site_ceil {x} {
  return [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
}

proc bank_columns {channel bank_width} {
  set columns {}
  set x 0.0
  for {set lane 0} {$lane < 3} {incr lane} {
    set left  [site_ceil $x]
    set right [site_ceil [expr {$left + $bank_width + $channel}]]
    lappend columns $left $right
    set x [expr {$right + $bank_width}]
  }
  return $columns
}

set channel [expr {$site_width * floor(($half_x - $die_x0 - 6 * $bank_width) / 3 / $site_width)}]
while {[lindex [bank_columns $channel $bank_width] end] + $bank_width > $half_x - $die_x0 + 1e-6} {
  set channel [expr {$channel - $site_width}]
}
set columns [bank_columns $channel $bank_width]
puts "macro_place: channels of [format %.3f $channel] um or more"

# The top row lies on the row grid, less than a row below the north edge
set top_row_y [expr {0.27 * floor(($die_y1 - $bank_height) / 0.27 + 1e-6)}]

set placement {
  0 bottom left  MY
  1 bottom right R0
  2 top    left  R180
  3 top    right MX
}

for {set lane 0} {$lane < 3} {incr lane} {
  foreach {bank row side orient} $placement {
    set name "u_strip_buffer_${lane}.u_bank_${bank}.u_ram"
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "macro_place: no instance $name"
    }
    set x [expr {$die_x0 + [lindex $columns [expr {2 * $lane + ($side == "right")}]]}]
    set y [expr {$row == "bottom" ? $die_y0 : $top_row_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
}

# ==========================================================================
# Track macro
# ==========================================================================

# South-east corner of the compute arm, pins facing west to the pose unit
set track_name  [get_full_name [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"]]
set track_width [expr {[[[ord::get_db] findMaster fakeram7_128x64] getWidth] / double($dbu)}]
set track_x     [expr {$site_width * floor(($die_x1 - $track_width) / $site_width)}]
place_macro -macro_name $track_name -location [list $track_x $die_y0] -orientation R0

# Fixed, so that the macro placer that runs next leaves them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
