# ==========================================================================
# eco_extract.tcl     Parasitics of the routed database for the ECO round
# ==========================================================================

# Extraction writes its RC network into the database, so it runs in a
# session of its own, and the ECO round (eco.tcl) reads the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_in.spef
