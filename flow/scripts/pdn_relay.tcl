# ==========================================================================
# pdn_relay.tcl     Lay the supply grid again on a placed or routed database
# ==========================================================================

# Used where a database was built before a change to pdn.tcl that moves
# only vias, so that the placement and the global routes stand. The grid's
# metal and the cells are kept; pdngen rips its own shapes up and lays them
# again from pdn.tcl, and the supply pins are rebuilt on M9.
#
# RELAY_IN   database to read
# RELAY_OUT  database to write

read_db $::env(RELAY_IN)

source $::env(FLOW_DIR)/scripts/pdn.tcl
pdngen -ripup
source $::env(FLOW_DIR)/scripts/pdn.tcl
pdngen
source $::env(FLOW_DIR)/scripts/supply_pins.tcl

# Via definitions in use, by cut layer, rows, columns and cut spacing
set block [ord::get_db_block]
array set used {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getBlockVia] != "NULL"} {
        incr used([[$wire getBlockVia] getName])
      }
    }
  }
}
foreach via [$block getVias] {
  set name [$via getName]
  if {![info exists used($name)]} {
    continue
  }
  set p [$via getViaParams]
  puts [format "pdn_relay: %-34s %-3s %2d x %-2d cuts, spacing %d x %d nm, %d uses" \
    $name [[$p getCutLayer] getName] [$p getNumCutRows] [$p getNumCutCols] \
    [$p getXCutSpacing] [$p getYCutSpacing] $used($name)]
}

write_db $::env(RELAY_OUT)
