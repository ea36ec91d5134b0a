# ==========================================================================
# grid_drop.tcl     Static drop of a database's grid, for grid comparisons
# ==========================================================================

# Reads GRID_DB (a placed or routed database, copied into the work folder's
# results as grid_in.odb with grid_in.sdc) and reports the flow's own static
# drop on VDD and VSS, fed at the M9 supply pins, with the power of the
# flow's default activity. With GRID_RELAY = 1 the grid is first laid again
# from pdn.tcl; GRID_M9_OFFSET then fixes the M9 offset in um. The figures
# compare grid variants on one placement; they are not sign-off's drop.

source $::env(SCRIPTS_DIR)/load.tcl
load_design grid_in.odb grid_in.sdc
estimate_parasitics -placement

if {[info exists ::env(GRID_RELAY)] && $::env(GRID_RELAY)} {
  if {[info exists ::env(GRID_M9_OFFSET)] && $::env(GRID_M9_OFFSET) ne ""} {
    set ::pdn_m9_offset $::env(GRID_M9_OFFSET)
  }
  source $::env(PROJECT_FLOW_DIR)/scripts/pdn.tcl
  pdngen -ripup
  source $::env(PROJECT_FLOW_DIR)/scripts/pdn.tcl
  pdngen
  source $::env(PROJECT_FLOW_DIR)/scripts/supply_pins.tcl
}

foreach net {VDD VSS} volts {0.7 0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(RESULTS_DIR)/grid_$net.csv
}
