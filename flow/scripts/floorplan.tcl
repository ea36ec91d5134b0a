# ==========================================================================
# floorplan.tcl     L outline and notch keep-out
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
