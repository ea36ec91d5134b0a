# ==========================================================================
# cts_scan_order.tcl     Scan chains reordered by clock leaf
# ==========================================================================

# Chains stitched by location change leaf about 11,600 times, and every
# such shift path fails hold by the derated unshared clock path. Each chain
# therefore takes all flip-flops of a leaf together, in the order it first
# reached that leaf. Membership, first flip-flop and length stay, and
# scan_chains.txt is written again.

set block [ord::get_db_block]

# ==========================================================================
# Chains as stitched
# ==========================================================================

# The stitched order is kept aside on the first pass, since scan_chains.txt
# is written again below and a rerun of this stage must start from it
set stitched $::env(RESULTS_DIR)/scan_chains_placed.txt
if {![file exists $stitched]} {
  file copy $::env(RESULTS_DIR)/scan_chains.txt $stitched
}
set chains [dict create]
set order_file [open $stitched]
foreach line [split [read $order_file] "\n"] {
  if {[regexp {^(\S+) (\S+)$} $line -> chain name]} {
    dict lappend chains $chain $name
  }
}
close $order_file

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_changes {insts} {
  set changes 0
  set previous ""
  foreach inst $insts {
    set leaf [leaf_of $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# ==========================================================================
# Restitching
# ==========================================================================

set changes_before 0
set changes_after 0
set order_lines {}
dict for {chain names} $chains {
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "cts_scan_order: no flip-flop $name"
    }
    lappend insts $inst
  }

  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [leaf_of $inst] $inst
  }
  set ordered {}
  dict for {leaf members} $groups {
    lappend ordered {*}$members
  }
  incr changes_before [leaf_changes $insts]
  incr changes_after [leaf_changes $ordered]

  # The chain's last QN drives the scan_out port buffer
  set out_pin NULL
  foreach iterm [[[[lindex $insts end] findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set out_pin [$inst findITerm A]
      }
    }
  }
  if {$out_pin == "NULL"} {
    error "cts_scan_order: no scan_out buffer for chain $chain"
  }

  set net [[[lindex $insts 0] findITerm SI] getNet]
  foreach inst $insts {
    [$inst findITerm SI] disconnect
  }
  $out_pin disconnect
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    lappend order_lines "$chain [$inst getName]"
  }
  $out_pin connect $net
}

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file [join $order_lines "\n"]
close $order_file
puts "cts_scan_order: leaf changes along the chains $changes_before before, $changes_after after"
