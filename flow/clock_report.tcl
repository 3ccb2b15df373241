# Structure of a level's clock tree: depth and fanout by level, every clock
# gate with what it drives, and the latency of each group of sinks, at one
# corner of one stage

source [file join [file dirname [info script]] common.tcl]

set stage $::env(LAYOUT_REPORT_STAGE)
set corner $::env(LAYOUT_CORNER)
read_stage [expr {$stage eq "final" ? "final/$level" : $stage}]
set ::clock_tree_built 1
read_constraints
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer $settings::clock_estimate_layer
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} elseif {$stage eq "final"} {
  extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set report [open [file join $report_dir clock_report_${stage}_$corner.txt] w]

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match fakeram* $name]} {
    return sram
  }
  if {[$master isBlock]} {
    return partition
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
    return buffer
  }
  if {[$master isSequential]} {
    return flop
  }
  return other
}

# Sinks are grouped by what clocks them and by where they sit, so that a
# group's latency shows which branch of the tree sets it.
proc sink_group {inst gates} {
  set name [string map {\\ {}} [$inst getName]]
  set kind [cell_kind $inst]
  if {$kind eq "partition"} {
    return "partition clock pins"
  }
  if {$kind eq "sram"} {
    return "SRAMs (behind their gates)"
  }
  if {$kind eq "gate"} {
    if {[string match *u_macro_gate* $name]} {
      return "SRAM gates"
    }
    if {[regexp {u_request_queue\d\.g_entry} $name]} {
      return "request-queue entry gates"
    }
    return "register gates"
  }
  if {[string match spare_* $name]} {
    return "spare flops"
  }
  if {[llength $gates] == 0} {
    return "flops on the free tree"
  }
  set gate [string map {\\ {}} [lindex $gates end]]
  if {[regexp {u_request_queue\d\.g_entry} $gate]} {
    return "flops behind request-queue entry gates"
  }
  return "flops behind register gates"
}

proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set rect [$bterm getBBox]
    lappend xs [$rect xMin]
    lappend ys [$rect yMin]
  }
  if {[llength $xs] == 0} {
    return 0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::units}]
}

# walk from the clock port
set clock_net [[$block findBTerm $settings::clock_port] getNet]
set queue [list [list $clock_net 0 {}]]
set sinks {}
set nets_by_level [dict create]
set gate_info {}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net level gates
  set queue [lrange $queue 1 end]
  set fanout 0
  set driver "port"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver [[$inst getMaster] getName]
      continue
    }
    incr fanout
    set kind [cell_kind $inst]
    if {$kind eq "buffer" || $kind eq "gate"} {
      set output [$inst getFirstOutput]
      if {$kind eq "gate"} {
        lappend sinks [list $inst $level $gates [$iterm getMTerm]]
        set next_gates [concat $gates [list [$inst getName]]]
      } else {
        set next_gates $gates
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$level + 1}] $next_gates]
      }
    } else {
      lappend sinks [list $inst $level $gates [$iterm getMTerm]]
    }
  }
  dict lappend nets_by_level $level [list $net $driver $fanout [net_length $net]]
}

# levels
puts $report "stage $stage, corner $corner"
puts $report ""
puts $report "level  nets  driven by                         fanout min/mean/max   longest net (HPWL um)"
dict for {level nets} $nets_by_level {
  set drivers [dict create]
  set fanouts {}
  set lengths {}
  foreach entry $nets {
    lassign $entry net driver fanout length
    dict incr drivers $driver
    lappend fanouts $fanout
    lappend lengths $length
  }
  set driven {}
  dict for {driver count} $drivers {
    lappend driven "$count [regsub {_ASAP7_75t_.*} $driver {}]"
  }
  puts $report [format "%5d %5d  %-32s  %4d %6.1f %5d   %8.1f" $level [llength $nets] [join $driven ", "] \
    [tcl::mathfunc::min {*}$fanouts] [expr {[::tcl::mathop::+ {*}$fanouts] / double([llength $fanouts])}] \
    [tcl::mathfunc::max {*}$fanouts] [tcl::mathfunc::max {*}$lengths]]
}

# arrival at every sink
proc arrival {inst mterm} {
  set pin [get_pins -quiet [get_full_name [get_cells -quiet [string map {\\ {}} [$inst getName]]]]/[$mterm getName]]
  if {$pin eq ""} {
    set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
  }
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set groups [dict create]
set register_arrivals {}
set unclocked 0
foreach sink $sinks {
  lassign $sink inst level gates mterm
  set value [arrival $inst $mterm]
  if {$value eq ""} {
    incr unclocked
    continue
  }
  set group [sink_group $inst $gates]
  dict lappend groups $group [list $value $level [llength $gates] $inst]
  if {[cell_kind $inst] eq "flop"} {
    lappend register_arrivals $value
  }
}
set mean [expr {[::tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

puts $report ""
puts [format "clock report: %d sinks, %d registers, mean register arrival %.1f ps, %d sinks without an arrival" \
  [llength $sinks] [llength $register_arrivals] $mean $unclocked]
puts $report [format "%d registers, mean arrival %.1f ps; %d sinks without an arrival" \
  [llength $register_arrivals] $mean $unclocked]
puts $report ""
puts $report "group                                      sinks  depth     gates  arrival ps min/mean/max     vs mean min/max"
dict for {group members} $groups {
  set values {}
  set levels {}
  set gate_counts {}
  foreach member $members {
    lassign $member value level count
    lappend values $value
    lappend levels $level
    lappend gate_counts $count
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $report [format "%-42s %6d  %2d-%-2d     %d-%d   %7.1f %7.1f %7.1f    %+7.1f %+7.1f" $group [llength $members] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
    [tcl::mathfunc::min {*}$gate_counts] [tcl::mathfunc::max {*}$gate_counts] \
    $low [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$low - $mean}] [expr {$high - $mean}]]
}

# partition clock pins
puts $report ""
if {[dict exists $groups "partition clock pins"]} {
  foreach member [dict get $groups "partition clock pins"] {
    lassign $member value level count inst
    lassign [$inst getLocation] x y
    puts $report [format "%-12s level %2d  arrival %7.1f ps  %+7.1f from the mean" [$inst getName] $level $value \
      [expr {$value - $mean}]]
  }
}

# every clock gate: where it sits and what its flops span
puts $report ""
puts $report "gate                                               level  at (um)          flops  span x (um)     span y (um)   gate ps  flops ps min/max"
foreach sink $sinks {
  lassign $sink inst level gates mterm
  if {[cell_kind $inst] ne "gate"} {
    continue
  }
  set name [$inst getName]
  set flops {}
  set flop_arrivals {}
  set pending [list [[$inst getFirstOutput] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set kind [cell_kind $load]
      if {$kind eq "buffer"} {
        lappend pending [[$load getFirstOutput] getNet]
      } elseif {$kind eq "flop" || $kind eq "sram"} {
        lappend flops $load
        set value [arrival $load [$iterm getMTerm]]
        if {$value ne ""} {
          lappend flop_arrivals $value
        }
      }
    }
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs [expr {$x / $units}]
    lappend ys [expr {$y / $units}]
  }
  lassign [$inst getLocation] x y
  set gate_arrival [arrival $inst [[$inst findITerm CLK] getMTerm]]
  if {[llength $xs] == 0 || [llength $flop_arrivals] == 0} {
    puts $report [format "%-50s %5d  (%6.1f,%6.1f)  %5d" [string map {\\ {}} $name] $level [expr {$x / $units}] [expr {$y / $units}] 0]
    continue
  }
  puts $report [format "%-50s %5d  (%6.1f,%6.1f)  %5d  %6.1f-%-6.1f  %6.1f-%-6.1f  %7.1f  %7.1f %7.1f" \
    [string map {\\ {}} $name] $level [expr {$x / $units}] [expr {$y / $units}] [llength $flops] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
    $gate_arrival [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]
}

# the registers furthest from the mean
puts $report ""
puts $report "registers furthest from the mean"
set all {}
dict for {group members} $groups {
  foreach member $members {
    lassign $member value level count inst
    if {[cell_kind $inst] eq "flop"} {
      lappend all [list [expr {abs($value - $mean)}] $value $level $count [$inst getName] $group]
    }
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $all] 0 29] {
  lassign $entry distance value level count name group
  puts $report [format "  %+7.1f ps  level %2d  gates %d  %-60s %s" [expr {$value - $mean}] $level $count \
    [string map {\\ {}} $name] $group]
}
close $report
