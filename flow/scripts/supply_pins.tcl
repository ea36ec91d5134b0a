# ==========================================================================
# supply_pins.tcl     Supply pins on the M9 straps only
# ==========================================================================

# The core area is the die, so pdngen also makes pin shapes where rails and
# macro straps touch the edge. The block is fed on M9 alone, so each supply
# pin is rebuilt from its M9 shapes.
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  set kept {}
  set dropped 0
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getName] eq "M9"} {
        lappend kept [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        incr dropped
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  foreach shape $kept {
    odb::dbBox_create $pin {*}$shape
  }
  $pin setPlacementStatus FIRM
  puts "supply_pins: [$term getName] keeps [llength $kept] M9 shapes, drops $dropped below M9"
}
