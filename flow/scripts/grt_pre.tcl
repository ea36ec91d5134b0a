# ==========================================================================
# grt_pre.tcl     Before global routing and its repairs
# ==========================================================================

source [file join [file dirname [info script]] design_rules.tcl]
source [file join [file dirname [info script]] macro_hold.tcl]
macro_hold_on
