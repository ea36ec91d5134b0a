# ==========================================================================
# set_rc.tcl     Layer parasitics with the supply mesh layers
# ==========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock trunks run on the middle layers, so clock wires are estimated as
# M5 (about 19 ohm/um) rather than the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis (PSM-0021). Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
