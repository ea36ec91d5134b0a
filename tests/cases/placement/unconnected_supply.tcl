# Every supply strap and via over the track macro removed below M9, so its
# supply pins reach no part of the grid
set block [ord::get_db_block]
set box [[$block findInst u_pose_unit.u_track.u_ram] getBBox]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach shape [$wire getWires] {
      if {!([$shape isVia] || [[$shape getTechLayer] getName] ne "M9")} {
        continue
      }
      if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]
          && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        odb::dbSBox_destroy $shape
      }
    }
  }
}
