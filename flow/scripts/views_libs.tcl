# ==========================================================================
# views_libs.tcl     Liberty of one corner for the view sessions
# ==========================================================================

# Inputs from the environment: VIEWS_LIBS_SS, _TT and _FF (the platform's
# lists for the flow's Vt mix) and VIEWS_MACROS (the flow's macro list).
# The kit's SRAM views are typical only, so every corner reads the same
# macro Liberty.

# Timing group on an output port in the kit's SIMPLE libraries
suppress_msg 1212

proc views_macro_files {key} {
  set found {}
  set list [open $::env(VIEWS_MACROS)]
  foreach line [split [read $list] "\n"] {
    regexp "^${key}\\s*=\\s*(.*)\$" $line -> found
  }
  close $list
  if {[llength $found] == 0} {
    error "views: no $key in $::env(VIEWS_MACROS)"
  }
  return $found
}

proc views_read_liberty {corner} {
  set files $::env(VIEWS_LIBS_$corner)
  if {[llength $files] == 0} {
    error "views: no $corner libraries from the platform"
  }
  foreach file $files {
    read_liberty $file
  }
  foreach file [views_macro_files MACRO_LIBS] {
    read_liberty $file
  }
}
