# Scan chains in clock tree order
#
# The chains were stitched by location before the tree existed, so a chain
# crosses from one leaf of the tree to another at random, and each crossing is
# a shift path that sees the skew between two leaves. Those paths took most
# of the hold buffers. Once the tree stands, we order the flops leaf by leaf,
# nearest first, and cut the chains again at their old lengths, so that the
# inversion of each chain is unchanged.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc scan_flop {inst} {
  return [regexp $settings::scan_master_pattern [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The next flop of a chain, passing over the buffers and inverter pairs that
# port buffering and timing repair put on the way.
proc next_in_chain {net {inverted 0}} {
  set stages {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {!$inverted && [[$iterm getMTerm] getName] eq "SI" && [scan_flop $inst]} {
      return [list flop $inst $net]
    }
    if {!$inverted && [string match "${settings::scan_out_port}_buffer_*" [$inst getName]]} {
      return [list end [list iterm $iterm] $net]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      lappend stages [list $inst $inverted]
    } elseif {[regexp {^INV} $master]} {
      lappend stages [list $inst [expr {!$inverted}]]
    }
  }
  # Repair may have taken the scan-out buffer away, so that the chain ends
  # on a port buffer or on the port itself.
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^(.*)\[\d+\]$} [$bterm getName] -> base] && $base eq $settings::scan_out_port} {
        return [list end [list bterm $bterm] $net]
      }
    }
  }
  foreach stage $stages {
    lassign $stage inst parity
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set found [next_in_chain [$output getNet] $parity]
      # A port buffer that drives nothing but the port is the chain's end.
      if {[lindex $found 0] eq "end" && [lindex $found 1 0] eq "bterm" && !$inverted
          && [llength [[$output getNet] getITerms]] == 1} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            return [list end [list iterm $iterm] $net]
          }
        }
      }
      if {[lindex $found 0] ne "none"} {
        return $found
      }
    }
  }
  return [list none {} {}]
}

# chains as stitched
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp "^${settings::scan_in_port}\\\[(\\d+)\\\]$" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set found [next_in_chain [$bterm getNet]]
  if {[lindex $found 0] ne "flop"} {
    continue
  }
  set head [lindex $found 2]
  set members {}
  while {[lindex $found 0] eq "flop"} {
    set inst [lindex $found 1]
    lappend members $inst
    set found [next_in_chain [[$inst findITerm QN] getNet]]
  }
  if {[lindex $found 0] ne "end"} {
    error "the chain from [$bterm getName] ends at [[lindex $members end] getName] without reaching a scan output"
  }
  lappend chains [list $bterm $head [lindex $found 1] $members]
}
set chains [lsort -dictionary -index 0 [lmap chain $chains {linsert $chain 0 [[lindex $chain 0] getName]}]]
if {[llength $chains] != $settings::scan_chain_count} {
  error "found [llength $chains] scan chains, expected $settings::scan_chain_count"
}

# flops by leaf
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

array set leaf_members {}
set lengths {}
foreach chain $chains {
  set members [lindex $chain 4]
  lappend lengths [llength $members]
  foreach inst $members {
    set clock_net [[$inst findITerm CLK] getNet]
    lappend leaf_members([$clock_net getName]) $inst
  }
}

proc nearest {point items} {
  lassign $point px py
  set best 0
  set best_distance ""
  set index 0
  foreach item $items {
    lassign [lindex $item 0] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Leaves are taken nearest first from the first chain's head, and each
# leaf's flops nearest first from where the last leaf ended.
set leaves {}
foreach name [array names leaf_members] {
  set sx 0
  set sy 0
  foreach inst $leaf_members($name) {
    lassign [location $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $leaf_members($name)]
  lappend leaves [list [list [expr {$sx / $count}] [expr {$sy / $count}]] $name]
}
set head_driver [net_driver [lindex $chains 0 2]]
set point [location [expr {$head_driver ne "" ? $head_driver : [lindex $chains 0 4 0]}]]
set ordered {}
while {[llength $leaves] > 0} {
  set index [nearest $point $leaves]
  set name [lindex $leaves $index 1]
  set leaves [lreplace $leaves $index $index]
  set flops [lmap inst $leaf_members($name) {list [location $inst] $inst}]
  while {[llength $flops] > 0} {
    set pick [nearest $point $flops]
    lassign [lindex $flops $pick] point inst
    lappend ordered $inst
    set flops [lreplace $flops $pick $pick]
  }
}

# new chains at the old lengths, none ending on a synchronizer's first stage
set start 0
set cut {}
foreach length $lengths {
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  set tail [expr {$length - 1}]
  while {$tail >= 0 && [glob_match_any $settings::scan_sync_first_stage [[lindex $members $tail] getName]]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "a chain holds only synchronizer first stages"
  }
  lappend cut [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
  incr start $length
}

# stitching again
set old_nets {}
foreach inst $ordered {
  set iterm [$inst findITerm SI]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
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

# the stitch's report pairs each scan input with its output
array set output_port {}
set handle [open [file join $report_dir scan_chains.txt]]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] >= 2} {
    set output_port([lindex $line 0]) [lindex $line 1]
  }
}
close $handle

set report [open [file join $report_dir scan_chains.txt] w]
set index 0
foreach chain $chains members $cut {
  incr index
  lassign $chain name bterm head
  set net $head
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  # Repair may have hung logic on the old scan-out buffer, which carries the
  # old last flop's output, so the port gets a buffer of its own.
  # The new port net takes the port's name, as the netlist writer names it.
  set port [$block findBTerm $output_port($name)]
  set old_net [$port getNet]
  $port disconnect
  $old_net rename "${settings::scan_out_port}_old_net_$index"
  lappend old_nets [$old_net getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $settings::scan_out_buffer] \
    "${settings::scan_out_port}_reorder_buffer_$index"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block [$port getName]]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts $report [format "%s %s %d [expr {[llength $members] % 2 ? {inverting} : {not inverting}}]" \
    $name $output_port($name) [llength $members]]
}
close $report

# Buffers and inverters that only fed the old shift wires, and nets left
# without loads, go.
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "" || [scan_flop $driver] || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      if {$driver ne "" && [string match "*_scan_out" [$net getName]]} {
        odb::dbNet_destroy $net
      }
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "scan reorder: [llength $ordered] flops on [array size leaf_members] clock leaves, $removed shift buffers removed"
puts [exec cat [file join $report_dir scan_chains.txt]]
