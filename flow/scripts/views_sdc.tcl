# ==========================================================================
# views_sdc.tcl     Integration SDC of one mode
# ==========================================================================

# Port budgets count from the registers' mean clock arrival, which the
# mode's SDC finds on the extracted layout. The session holds the SS
# corner alone, so the reference pin is the register nearest the mean at
# SS. Three corners with their parasitics would need about three times
# the memory for a pin that differs by a few ps at most.

source $::env(FLOW_DIR)/scripts/views_libs.tcl
set mode $::env(VIEWS_MODE)

views_read_liberty SS
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_DIR)/hdr_engine_SS.spef

set ::clock_tree_built 1
read_sdc flow/constraints/hdr_engine_$mode.sdc
if {[info exists ::env(VIEWS_EXTRA_SDC)]} {
  foreach sdc $::env(VIEWS_EXTRA_SDC) {
    read_sdc $sdc
  }
}
write_sdc -no_timestamp $::env(VIEWS_DIR)/hdr_engine_$mode.sdc

# The Liberty model is written from a copy without driving cells, because
# write_timing_model would count the clock port's driver into every arc
set written [open $::env(VIEWS_DIR)/hdr_engine_$mode.sdc]
set model [open $::env(VIEWS_DIR)/work/hdr_engine_${mode}_model.sdc w]
set dropped 0
foreach line [split [read $written] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $model $line
}
close $written
close $model
puts "views: $mode SDC written; $dropped set_driving_cell lines left out of the model's copy"
