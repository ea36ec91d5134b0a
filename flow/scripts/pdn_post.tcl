# ==========================================================================
# pdn_post.tcl     Supply pins, then signal pins clear of the grid
# ==========================================================================

set script_dir [file dirname [info script]]
source $script_dir/supply_pins.tcl
source $script_dir/pins.tcl
