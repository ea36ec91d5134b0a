# ==========================================================================
# scan_swap.tcl     Plain flip-flops to scan flip-flops
# ==========================================================================

# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and Vt,
# keeping its name. SE joins scan_en, and SI stays open until the chains are
# stitched after global placement. The reset synchronizers use DFFASRHQN,
# which has no scan twin, and stay as they are.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  error "scan_swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_${suffix}"]
  if {$scan_master == "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  # New instance on the same nets, then the old one goes
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "scan_swap: $swapped flip-flops swapped to scan flip-flops"

# Destroying the plain flip-flops takes their names out of the SDC's
# exceptions, which then widen to whole clocks. This stage therefore writes
# an SDC that reads the project's constraints again, and every later stage
# starts from those.
proc ::orfs_write_sdc {output_file} {
  set sdc [open $output_file w]
  puts $sdc "source $::env(FLOW_SDC_FILE)"
  close $sdc
}
