# ==========================================================================
# floorplan.tcl     L outline, notch keep-out and pin placement
# ==========================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set half_x [expr {($die_x0 + $die_x1) / 2.0}]
set half_y [expr {($die_y0 + $die_y1) / 2.0}]

# ==========================================================================
# Notch for the tone mapper
# ==========================================================================

# Rows in the upper half end at the inner corner. The row just below the
# notch floor ends there too, and the rows along the south and north edges
# go, because a rail on an edge is cut by the die or the notch and gets no
# via stack to the M9 straps.
set notch_x   [expr {round($half_x * $dbu)}]
set notch_y   [expr {round($half_y * $dbu)}]
set die_low   [expr {round($die_y0 * $dbu)}]
set die_high  [expr {round($die_y1 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $die_low || [$box yMax] == $die_high} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] < $notch_y} {
    continue
  }
  set origin [$row getOrigin]
  set site   [$row getSite]
  set name   [$row getName]
  set orient [$row getOrient]
  set sites  [expr {($notch_x - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# No placement and no wire on any layer
set notch_box [list $notch_x $notch_y [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# ==========================================================================
# Pins
# ==========================================================================

# Place pins evenly between two points along an edge, on M5 against a
# horizontal edge and on M4 against a vertical one, two tracks apart at
# least. The notch floor is inside the die, so its pins are placed where
# given rather than snapped to the die boundary.
proc place_group {pins edge from to} {
  lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
  set half_y    [expr {($die_y0 + $die_y1) / 2.0}]
  set pin_depth 0.288
  set track     0.048
  set count [llength $pins]
  set pitch [expr {max(2 * $track, $track * floor(($to - $from) / $count / $track))}]
  set start [expr {$track * round((($from + $to) / 2.0 - $pitch * ($count - 1) / 2.0) / $track)}]
  foreach pin $pins {
    switch $edge {
      west {
        place_pin -pin_name $pin -layer M4 -location [list $die_x0 $start] \
          -pin_size [list $pin_depth 0.024] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $pin -layer M5 -location [list $start $die_y0] \
          -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
      }
      notch {
        place_pin -pin_name $pin -layer M5 -location [list $start [expr {$half_y - $pin_depth / 2}]] \
          -pin_size [list 0.024 $pin_depth]
      }
    }
    set start [expr {$start + $pitch}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Macro rows from the bank shape
set bank_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set track_width [expr {[[[ord::get_db] findMaster fakeram7_128x64] getWidth] / double($dbu)}]

# Stripe input on the west edge, within the corridor
place_group [port_names {sin_*}] west [expr {$die_y0 + $bank_height + 2}] [expr {$die_y1 - $bank_height - 2}]

# Merged output on the notch floor, beside the inner corner
place_group [port_names {mout_*}] notch [expr {$half_x + 1}] [expr {$half_x + 16}]

# South edge under the compute arm, from the inner corner eastwards: clock
# and core reset, debug, scan, register interface, then the gyro records
# next to the pose unit and its track macro
set south_end [expr {$die_x1 - $track_width - 2}]
set south_span [expr {$south_end - $half_x}]
place_group {clk rst_n} south [expr {$half_x + 1}] [expr {$half_x + 2}]
place_group [port_names {dbg_*}] south [expr {$half_x + 4}] [expr {$half_x + 0.22 * $south_span}]
place_group [concat scan_en [port_names {scan_in* scan_out*}]] south \
  [expr {$half_x + 0.24 * $south_span}] [expr {$half_x + 0.36 * $south_span}]
place_group [concat pclk presetn [port_names {apb_*}]] south \
  [expr {$half_x + 0.38 * $south_span}] [expr {$half_x + 0.68 * $south_span}]
place_group [port_names {gyro_*}] south [expr {$half_x + 0.70 * $south_span}] $south_end
