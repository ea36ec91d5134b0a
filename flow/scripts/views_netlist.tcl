# ==========================================================================
# views_netlist.tcl     Logical and LVS netlists of the final database
# ==========================================================================

source $::env(FLOW_DIR)/scripts/views_libs.tcl
views_read_liberty TT
read_db $::env(VIEWS_ODB)

# Taps, fill and decaps have no timing view and hold no logic, so they
# stay out of the logical netlist, as in the flow's own 6_final.v. The LVS
# netlist keeps every cell and the supply connections.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set kind [$master getType]
    if {[$master isBlock]} {
      continue
    }
    if {$kind in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $kind]
        || [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "views: [llength $physical] masters without a timing view left out of the logical netlist"

write_verilog -remove_cells $physical $::env(VIEWS_DIR)/hdr_engine.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/hdr_engine_lvs.v
