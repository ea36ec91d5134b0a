# ==========================================================================
# grt_post.tcl     After global routing's repairs, before its SDC is written
# ==========================================================================

source [file join [file dirname [info script]] macro_hold.tcl]
macro_hold_off
