# ==========================================================================
# views_liberty.tcl     Liberty timing model of one corner, func mode
# ==========================================================================

# One corner a session: with several loaded, the model of the fast corner
# took the slow corner's clock-to-output and hid hold misses at the top.

source $::env(FLOW_DIR)/scripts/views_libs.tcl
set corner $::env(VIEWS_CORNER)

views_read_liberty $corner
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_DIR)/hdr_engine_$corner.spef
read_sdc $::env(VIEWS_DIR)/work/hdr_engine_func_model.sdc

# The model holds the clock tree's insertion delay, from an ideal source
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name hdr_engine_$corner -cell_name hdr_engine \
  $::env(VIEWS_DIR)/hdr_engine_$corner.lib
puts "views: Liberty model of $corner written"
