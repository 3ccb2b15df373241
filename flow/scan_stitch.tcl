# Scan chains stitched by location

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm $settings::scan_enable_port] getNet]

# scan flops, known by their enable
set flops {}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SE" && [$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}

# Scan outputs that the netlist drives from a tie cell, possibly through
# buffers, are free for a chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc constant_net {net} {
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    return 0
  }
  set inputs [signal_inputs $driver]
  if {[llength $inputs] == 0} {
    return 1
  }
  if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
    return [constant_net [[lindex $inputs 0] getNet]]
  }
  return 0
}

# free scan ports, in bit order
proc free_ports {base direction} {
  set block [ord::get_db_block]
  set free {}
  for {set bit 0} {[set bterm [$block findBTerm "$base\[$bit\]"]] ne "NULL"} {incr bit} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend free $bterm
    } elseif {$direction eq "in" && [llength [$net getITerms]] == 0} {
      lappend free $bterm
    } elseif {$direction eq "out" && [constant_net $net]} {
      lappend free $bterm
    }
  }
  return $free
}

# Cells left driving nothing once a port is taken off them are removed.
proc remove_dead_cone {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1} {
      return
    }
    set inputs [signal_inputs $driver]
    set next [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set inputs [lrange [free_ports $settings::scan_in_port in] 0 [expr {$settings::scan_chain_count - 1}]]
set outputs [lrange [free_ports $settings::scan_out_port out] 0 [expr {$settings::scan_chain_count - 1}]]
if {[llength $inputs] != $settings::scan_chain_count || [llength $outputs] != $settings::scan_chain_count} {
  error "found [llength $inputs] free scan inputs and [llength $outputs] free scan outputs for $settings::scan_chain_count chains"
}

# Flops are ordered along horizontal bands, west to east and back, so that a
# chain is a snake over the placement and its shift wires stay short.
set band [expr {round($settings::scan_band_height * $units)}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $entry 2]
}

# equal shares, none ending on a synchronizer's first stage
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $settings::scan_chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $settings::scan_chain_count - 1}]
  set members [lrange $ordered $start $end]
  set tail [expr {[llength $members] - 1}]
  while {$tail >= 0 && [glob_match_any $settings::scan_sync_first_stage [[lindex $members $tail] getName]]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
  if {[llength $members] > $settings::scan_chain_limit} {
    error "chain $chain would hold [llength $members] flops"
  }
  lappend chains $members
  set start [expr {$end + 1}]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# stitching
set report [open [file join $report_dir scan_chains.txt] w]
set buffer_master [[ord::get_db] findMaster $settings::scan_out_buffer]
set chain 0
foreach members $chains input $inputs output $outputs {
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The output port leaves its constant driver for a buffer behind the last
  # flop, whose output also feeds logic.
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    remove_dead_cone $old
  }
  set last [lindex $members end]
  set buffer [odb::dbInst_create $block $buffer_master "${settings::scan_out_port}_buffer_$chain"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "${settings::scan_out_port}_net_$chain"]
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  incr chain
  puts $report [format "%s %s %d [expr {[llength $members] % 2 ? {inverting} : {not inverting}}]" \
    [$input getName] [$output getName] [llength $members]]
}
close $report
global_connect
puts [exec cat [file join $report_dir scan_chains.txt]]
