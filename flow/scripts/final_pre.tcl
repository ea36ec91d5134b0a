# ==========================================================================
# final_pre.tcl     Parasitics of every corner for the final report
# ==========================================================================

# The stock final report reads its extracted SPEF once, with no corner, and
# then read fast-corner hold about 2 ps below sign-off's. read_spef is
# wrapped here so that the report's one call reads the file for each
# corner. The stage writes its database after this hook, and nothing here
# touches the database.
if {[info commands ::read_spef_one_corner] eq ""} {
  rename ::read_spef ::read_spef_one_corner
}

proc ::read_spef {args} {
  if {"-corner" in $args || ![env_var_exists_and_non_empty CORNERS]} {
    return [uplevel 1 [list ::read_spef_one_corner {*}$args]]
  }
  foreach corner $::env(CORNERS) {
    puts "final report: parasitics of corner $corner"
    uplevel 1 [list ::read_spef_one_corner -corner $corner {*}$args]
  }
}
