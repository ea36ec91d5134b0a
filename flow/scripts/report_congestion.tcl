# ==========================================================================
# report_congestion.tcl     Global-route congestion of a placed database
# ==========================================================================

read_db $::env(REPORT_ODB)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
