# ==========================================================================
# fastroute.tcl     Routing layers for signals and clocks
# ==========================================================================

# Clock wires are estimated as M5 before routing (set_rc.tcl), so clock
# nets are routed on M4 to M7, whose resistance is close to that estimate,
# rather than on M2 and M3 (46 and 36 ohm/um against M5's 19).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
