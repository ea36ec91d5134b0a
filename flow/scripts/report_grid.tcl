# ==========================================================================
# report_grid.tcl     Supply grid shapes, vias and cuts by layer
# ==========================================================================

# GRID_ODB   database to read

read_db $::env(GRID_ODB)
set block [ord::get_db_block]

# Via definitions of the grid
array set cuts_per_via {}
foreach via [$block getVias] {
  set params [$via getViaParams]
  set layer [[$params getCutLayer] getName]
  set cuts_per_via([$via getName]) [list $layer [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
}

array set vias {}
array set cuts {}
array set wires {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        if {[$wire getBlockVia] != "NULL"} {
          lassign $cuts_per_via([[$wire getBlockVia] getName]) layer count
        } else {
          set layer [[[$wire getTechVia] getBottomLayer] getName]
          set count 1
        }
        incr vias($layer)
        incr cuts($layer) $count
      } else {
        incr wires([[$wire getTechLayer] getName])
      }
    }
  }
}

foreach layer [lsort -dictionary [array names wires]] {
  puts [format "report_grid: shapes %-4s %8d" $layer $wires($layer)]
}
set total_vias 0
set total_cuts 0
foreach layer [lsort -dictionary [array names vias]] {
  puts [format "report_grid: vias   %-4s %8d  cuts %8d" $layer $vias($layer) $cuts($layer)]
  incr total_vias $vias($layer)
  incr total_cuts $cuts($layer)
}
puts [format "report_grid: total  vias %d cuts %d" $total_vias $total_cuts]
