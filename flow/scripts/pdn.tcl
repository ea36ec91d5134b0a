# ==========================================================================
# pdn.tcl     Followpin rails, macro straps and M8/M9 mesh
# ==========================================================================

# ==========================================================================
# Supply nets
# ==========================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================

# Rails on M1 and M2, stacked straight up to the M9 straps, which are the
# block's supply pins. M8 runs along the rails, and pdngen cannot stack
# through M8 straps laid over rows (PDN-0179), so M8 is used over the
# macros only.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A row's rails are fed only through the stacks under the M9 straps of
# their own net that lie wholly on the row. Where rows end at a macro's
# halo, a strap pattern fixed at 5.4 um left rails with 8 to 11 um of rail
# beyond their last stack, fed from one side, and run 5's VSS drop peaked
# at the end of such a row (14.1 mV at x = 135.4 um). The offset is chosen
# from the rows, as the one on the 0.054 um grid whose longest such rail
# end is shortest. ::pdn_m9_offset, where set, takes its place (for
# comparisons of grids on one database).
proc pdn_m9_offset {pitch width spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ends [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
  set ends [lsort -unique $ends]
  set half [expr {$width / 2.0}]
  set best {}
  for {set step 0} {$step * 0.054 < $pitch} {incr step} {
    set offset [expr {$step * 0.054}]
    set worst 0.0
    foreach segment $ends {
      lassign $segment x0 x1
      # Centres of the two nets' straps: offset and offset + width + spacing
      foreach centre [list $offset [expr {$offset + $width + $spacing}]] {
        set first [expr {$centre + ceil(($x0 + $half - $centre) / $pitch) * $pitch}]
        set last [expr {$centre + floor(($x1 - $half - $centre) / $pitch) * $pitch}]
        set end [expr {max($first - $x0, $x1 - $last)}]
        if {$end > $worst} { set worst $end }
      }
    }
    if {$best eq "" || $worst < [lindex $best 1] - 1e-6} {
      set best [list $offset $worst]
    }
  }
  puts [format "pdn: M9 offset %.3f um, longest rail end beyond a stack %.2f um, %d row extents" \
    [lindex $best 0] [lindex $best 1] [llength $ends]]
  return [lindex $best 0]
}
if {[info exists ::pdn_m9_offset]} {
  set m9_offset $::pdn_m9_offset
} else {
  set m9_offset [pdn_m9_offset 10.8 0.4 0.4]
}
add_pdn_stripe -grid core -layer M9 -width 0.4 -spacing 0.4 -pitch 10.8 -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
# At the default pitch the stack's V6 cuts stand 34 nm apart, below the
# deck's 45 nm (V6 spacing), and its V8 cuts 57 nm apart, which the GDS wire
# check rejects. A pitch of 0.114 um on every cut of the stack clears both.
# Run 7's stacks of four cuts across the strap left M3 pads 0.35 um wide off
# the track grid, and most of its 28 routing violations were a signal
# beside such a pad. Two cuts a layer, with the middle layers' vias on their
# tracks, halve the pads for 0.8 points more of the flow's own drop.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2 -ongrid {M3 M4 M5 M6 M7}

# ==========================================================================
# Macro grids
# ==========================================================================

# The macros bring their supply on M4 stripes across their width. M5
# straps over each macro join those stripes to M8 straps, which cross the
# M9 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M8 -width 0.4 -spacing 0.4 -pitch 5.4 -offset 1.0

add_pdn_connect -grid macros -layers {M4 M5}
# Same V6 spacing as in the core stack
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114

# Vias between M8 and M9 at the default pitch break the GDS wire check
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
