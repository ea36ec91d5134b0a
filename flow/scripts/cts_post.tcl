# ==========================================================================
# cts_post.tcl     Macro clock pins, constraints and repair after the tree
# ==========================================================================

# ==========================================================================
# Trunk sinks, macro clock pins, branch balance and scan order
# ==========================================================================

source [file join [file dirname [info script]] cts_trunk_sinks.tcl]
source [file join [file dirname [info script]] cts_macro_clock.tcl]
source [file join [file dirname [info script]] cts_balance.tcl]
source [file join [file dirname [info script]] cts_scan_order.tcl]

# The new clock buffers stand on their drivers' sites until legalized
detailed_placement

# ==========================================================================
# Constraints against the built tree
# ==========================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] design_rules.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# Setup and hold repair at both corners
# ==========================================================================

# The SRAM inputs carry extra hold margin for this repair (macro_hold.tcl)
source [file join [file dirname [info script]] macro_hold.tcl]
macro_hold_on
repair_timing_helper
macro_hold_off
detailed_placement
check_placement -verbose
