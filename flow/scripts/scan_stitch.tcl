# ==========================================================================
# scan_stitch.tcl     Scan chains stitched by placed location
# ==========================================================================

# Chains 0 to 6 hold the clk flip-flops and chain 7 the pclk ones. Each
# chain starts at scan_in[i] and ends at scan_out[i], both on the south
# edge, so a chain climbs one half of its column and comes back down the
# other. The synchronizers' first stages stay off the chains: their SI
# takes their own D, so that shift never launches into them from their
# own domain.

set block [ord::get_db_block]
set clk_chains 7
set band_height [expr {5.0 * [$block getDbUnitsPerMicron]}]

# ==========================================================================
# Clock domain of each scan flip-flop
# ==========================================================================

# A net is followed back through clock gates and buffers to its port. The
# answer is kept per net, because the clock and enable nets have thousands
# of pins each.
proc port_root {net} {
  set key [$net getName]
  if {![info exists ::scan_port_root($key)]} {
    set ::scan_port_root($key) [trace_to_port $net]
  }
  return $::scan_port_root($key)
}

proc trace_to_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate != "NULL" && [$candidate getNet] != "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domain_flops(clk)  {}
set domain_flops(pclk) {}
set first_stages {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match {SDF[HL]x*} $master_name]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    error "scan_stitch: [$inst getName] is a falling-edge scan flip-flop, and chains have no lockup latch"
  }
  set name [$inst getName]
  if {[string match {*_sync.stage1*} $name]} {
    lappend first_stages $inst
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net == "NULL"} {
    error "scan_stitch: $name has no clock"
  }
  set root [port_root $clock_net]
  if {![info exists domain_flops($root)]} {
    error "scan_stitch: $name is clocked from '$root', not clk or pclk"
  }
  set location [$inst getLocation]
  lappend domain_flops($root) [list [lindex $location 0] [lindex $location 1] $inst]
}

# ==========================================================================
# Order by location
# ==========================================================================

# Rows of the column are taken in bands of band_height, alternating in x
proc serpentine {flops band_height descending} {
  set order {}
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 1] / $band_height)}] $flop
  }
  set band_keys [lsort -integer [dict keys $bands]]
  if {$descending} {
    set band_keys [lreverse $band_keys]
  }
  set leftward 0
  foreach key $band_keys {
    if {$leftward} {
      set band [lsort -real -decreasing -index 0 [dict get $bands $key]]
    } else {
      set band [lsort -real -increasing -index 0 [dict get $bands $key]]
    }
    set order [concat $order $band]
    set leftward [expr {!$leftward}]
  }
  return $order
}

# Up the left half of the column, down the right half
proc column_chain {flops band_height} {
  set by_x [lsort -real -index 0 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up   [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band_height 0]
  set down [serpentine [lrange $by_x $half end] $band_height 1]
  return [concat $up $down]
}

set chains {}
set clk_by_x [lsort -real -index 0 $domain_flops(clk)]
set clk_count [llength $clk_by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $clk_count / $clk_chains}]
  set last  [expr {($chain + 1) * $clk_count / $clk_chains - 1}]
  lappend chains [column_chain [lrange $clk_by_x $first $last] $band_height]
}
lappend chains [column_chain $domain_flops(pclk) $band_height]

# ==========================================================================
# Stitching
# ==========================================================================

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  if {[llength $flops] == 0} {
    error "scan_stitch: chain $chain is empty"
  }

  # scan_in[i] to the first flip-flop, each QN to the next SI
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 2]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] != "NULL"} {
      error "scan_stitch: SI of [$inst getName] is already connected"
    }
    if {[port_root [[$inst findITerm SE] getNet]] != "scan_en"} {
      error "scan_stitch: SE of [$inst getName] is not on scan_en"
    }
    $scan_input connect $previous
    set previous [output_net $block $inst]
    puts $order_file "$chain [$inst getName]"
  }

  # The last QN drives scan_out[i] in place of its tie, through the port
  # buffer where placement kept one and through a new one where it did not
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == ""} {
    error "scan_stitch: scan_out\[$chain\] has no driver"
  }
  set driver_master [[$driver getMaster] getName]
  if {[string match BUF* $driver_master]} {
    set tie_input [$driver findITerm A]
    set tied [$tie_input getNet]
    $tie_input disconnect
    $tie_input connect $previous
  } elseif {[string match TIE* $driver_master]} {
    set tied $port_net
    $port disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    lassign [[lindex [lindex $flops end] 2] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set buffered [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm Y] connect $buffered
    $port connect $buffered
  } else {
    error "scan_stitch: scan_out\[$chain\] is driven by $driver_master, not a port buffer or a tie"
  }

  # The tie goes once nothing else hangs on it
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] was driven from [$tie getName], not a tie"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts "scan_stitch: chain $chain has [llength $flops] flip-flops"
}
close $order_file

# Synchronizer first stages shift their own D
foreach inst $first_stages {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net == "NULL"} {
    error "scan_stitch: [$inst getName] has no D"
  }
  [$inst findITerm SI] connect $data_net
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages kept off the chains"
