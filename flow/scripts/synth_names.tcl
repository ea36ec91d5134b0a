# ==========================================================================
# synth_names.tcl     Register arrays kept under their RTL names
# ==========================================================================

# Every array becomes flip-flops and logic here, one word per element, as
# the rtl check reads the RTL. Left to the memory passes, the divider's
# stage arrays are widened into words of four stages, so that a name such
# as held_tag[0] holds other bits than in the RTL and none of them pairs.
# The case ROMs are mapped here too, which leaves fewer cells than mapping
# them after flattening.
memory_collect
memory_map
