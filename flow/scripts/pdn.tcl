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
add_pdn_stripe -grid core -layer M9 -width 0.4 -spacing 0.4 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
# At the default pitch the stack's V6 cuts stand 34 nm apart, below the
# deck's 45 nm (V6 spacing), and its V8 cuts 57 nm apart, which the GDS wire
# check rejects. A pitch of 0.114 um on every cut of the stack clears both.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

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
