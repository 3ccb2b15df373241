# Clock tree, timing repair at both corners and legal placement of one level

source [file join [file dirname [info script]] common.tcl]

read_stage place
read_constraints
set_dont_use $::env(LAYOUT_DONT_USE)
source [file join $platform setRC.tcl]
set_routing_layers -signal $settings::signal_layers -clock $settings::clock_layers

# The platform's clock wire estimate is an average over M1 to M7. Clock nets
# run on M4 to M6 here, so M5 gives a closer insertion delay.
set_wire_rc -clock -layer $settings::clock_estimate_layer
estimate_parasitics -placement

# SRAM clock pins off the net
# The tree builder would put the SRAMs on a tree of their own and clock them
# well ahead of the flops. We take their pins off here and hang them on the
# register tree once that is built.
set block [ord::get_db_block]
set memory_masters [list $settings::key_bank_master $settings::result_bank_master]

proc macro_gated {iterm} {
  if {![info exists settings::macro_gate_master]} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match $settings::macro_gate_master [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set memory_pins {}
set gated_memories 0
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  set iterm [$inst findITerm $settings::memory_clock_pin]
  if {[$iterm getNet] ne "NULL" && [macro_gated $iterm]} {
    incr gated_memories
  } elseif {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
    lappend memory_pins $iterm
  }
}
puts "clock tree: [llength $memory_pins] SRAM clock pins taken off the clock net"

# Where the SRAM clocks are gated, the gates' clock pins come off instead and
# are hung on the register tree as the SRAMs are, with their SRAMs behind them.
# A gate is found by its name and any clock-gate cell, so that a gate that
# repair resized is still found, and a count that differs from the plan stops
# the stage rather than leave a way's SRAMs on the free tree.
set macro_gates {}
foreach inst [$block getInsts] {
  if {[info exists settings::macro_gate_master] && [string match $settings::macro_gate_master [[$inst getMaster] getName]]
      && [string match $settings::macro_gate_pattern [string map {\\ {}} [$inst getName]]]} {
    set iterm [$inst findITerm $settings::macro_gate_clock_pin]
    $iterm disconnect
    lappend macro_gates $iterm
  }
}
if {[info exists settings::macro_gate_master]} {
  if {[llength $macro_gates] != $settings::macro_gate_count || $gated_memories != 2 * $settings::macro_gate_count
      || [llength $memory_pins] > 0} {
    error "clock tree: [llength $macro_gates] SRAM gates and $gated_memories gated SRAMs found, [llength $memory_pins] SRAMs ungated"
  }
  puts "clock tree: [llength $macro_gates] SRAM gate clock pins taken off the clock net, $gated_memories SRAMs behind them"
}

# Register gates cloned by cluster
# A gate whose registers spread along the die's edge (a request-queue entry
# follows its 78 port pins over the whole width) gets a subtree that spans the
# die, which clocks the gate far ahead of its registers and the far registers
# late. Such a gate is cloned, one clone for each cluster of its registers, so
# that each gated net stays local. A clone shares the gate's clock, enable and
# test enable nets and stands at its cluster's centre.
proc register_clusters {members} {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $settings::gate_clone_span * $::units_per_micron
      && [llength $members] <= $settings::gate_clone_fanout} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_clusters [lrange $sorted 0 [expr {$half - 1}]]] \
    [register_clusters [lrange $sorted $half end]]]
}

if {[info exists settings::gate_clone_span]} {
  set units_per_micron [$block getDbUnitsPerMicron]
  set clones 0
  set cloned_gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {![string match ICG* [$master getName]] || [string match $settings::macro_gate_pattern $name]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set members {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend members [list $iterm $x $y]
    }
    if {[llength $members] < 2} {
      continue
    }
    set clusters [register_clusters $members]
    if {[llength $clusters] < 2} {
      continue
    }
    incr cloned_gates
    set index 0
    foreach cluster $clusters {
      set x_sum 0
      set y_sum 0
      foreach member $cluster {
        incr x_sum [lindex $member 1]
        incr y_sum [lindex $member 2]
      }
      set x [expr {$x_sum / [llength $cluster]}]
      set y [expr {$y_sum / [llength $cluster]}]
      if {$index == 0} {
        $inst setLocation $x $y
        incr index
        continue
      }
      set clone [odb::dbInst_create $block $master "[$inst getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach member $cluster {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr index
      incr clones
    }
  }
  puts "clock tree: $cloned_gates register gates cloned into $clones more, at most $settings::gate_clone_fanout registers within $settings::gate_clone_span um each"
  detailed_placement
  estimate_parasitics -placement
}

# tree
clock_tree_synthesis -max_skew $settings::clock_max_skew \
  -root_buf $settings::clock_buffer -buf_list $settings::clock_buffer \
  -no_inverters
report_cts -out_file [file join $report_dir clock_tree_cts.txt]

# Leaves of the register tree are the nets that a tree buffer drives and
# that reach a register or a clock gate. The walk stops at clock gates, so
# that no SRAM hangs on a gated branch, and passes over nets that reach only
# partitions, which are clocked early by their own insertion delay.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    set other_loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[regexp $settings::clock_buffer_pattern [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {![[$inst getMaster] isBlock]} {
        incr other_loads
      }
    }
    if {$driver ne "" && $other_loads > 0} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# SRAM clock pins onto the register tree
# Each SRAM gets a leaf buffer of its own near its pin. Fed at the depth of
# the flops' leaf buffers, it was clocked with the flops or up to 15 ps after
# them, so that its 50 ps of hold on every input took hundreds of hold
# buffers. We feed it memory_clock_levels tree levels higher, from the
# nearest net of that depth, which clocks it earlier by as many buffer
# delays, out of the setup margin that the macros' paths have.
set clock_net [[$block findBTerm $settings::clock_port] getNet]
set leaves [tree_leaves $clock_net]
set units [$block getDbUnitsPerMicron]

set depth [dict create [$clock_net getName] 0]
set by_depth [dict create 0 [list $clock_net]]
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp $settings::clock_buffer_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set level [expr {[dict get $depth [$net getName]] + 1}]
      dict set depth [[$output getNet] getName] $level
      dict lappend by_depth $level [$output getNet]
      lappend nets [$output getNet]
    }
  }
}
set leaf_depth 0
foreach leaf $leaves {
  set leaf_depth [expr {max($leaf_depth, [dict get $depth [[lindex $leaf 0] getName]])}]
}
set feed_depth [expr {max(0, $leaf_depth - 1 - $settings::memory_clock_levels)}]
puts "clock tree: leaves at depth $leaf_depth, SRAM clocks fed at depth $feed_depth"

proc net_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}

foreach iterm [concat $memory_pins $macro_gates] {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set feed ""
  set best_distance ""
  foreach net [dict get $by_depth $feed_depth] {
    lassign [net_location $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$feed eq "" || $distance < $best_distance} {
      set feed $net
      set best_distance $distance
    }
  }
  $iterm connect $feed
  set memory [[$iterm getInst] getName]

  # A gate takes its feed net directly: its own clock pin is light, and a
  # buffer ahead of it would clock its SRAMs one buffer later.
  if {[lsearch -exact $macro_gates $iterm] >= 0} {
    puts [format "clock tree: %s fed from %s" $memory [$feed getName]]
    continue
  }
  set buffer [insert_buffer -buffer_cell $settings::clock_buffer -load_pins [list [get_pins $memory/[[$iterm getMTerm] getName]]] \
    -location [list [expr {$pin_x / double($units)}] [expr {$pin_y / double($units)}]] \
    -buffer_name clkbuf_memory -net_name clknet_memory]
  puts [format "clock tree: %s behind %s, fed from %s" $memory [get_full_name $buffer] [$feed getName]]
}

# A gate drives its SRAMs through a clock buffer each beside the pin. The
# gate alone took 150 ps at the slow corner into two SRAM clock pins.
if {[info exists settings::macro_gate_master]} {
  foreach iterm $macro_gates {
    set gate [$iterm getInst]
    foreach load [[[$gate findITerm $settings::macro_gate_output] getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set box [$load getBBox]
      set memory [[$load getInst] getName]
      set buffer [insert_buffer -buffer_cell $settings::clock_buffer \
        -load_pins [list [get_pins $memory/[[$load getMTerm] getName]]] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
        -buffer_name clkbuf_gated -net_name clknet_gated]
      puts [format "clock tree: %s behind %s and %s" $memory [get_full_name $buffer] [$gate getName]]
    }
  }
}

# Spare flops onto the register tree
# Each spare flop gets a leaf buffer of its own beside it, fed from the
# nearest net one level above the leaves, so that it is a sink of the base
# clocked with the registers. The tree is built without the spare flops, so
# they do not shape it.
if {[info exists settings::spare_islands]} {
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set feed ""
    set best_distance ""
    foreach net [dict get $by_depth [expr {$leaf_depth - 1}]] {
      lassign [net_location $net] x y
      set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$feed eq "" || $distance < $best_distance} {
        set feed $net
        set best_distance $distance
      }
    }
    [$inst findITerm CLK] connect $feed
    insert_buffer -buffer_cell $settings::clock_buffer -load_pins [list [get_pins [$inst getName]/CLK]] \
      -location [list [expr {$flop_x / double($units)}] [expr {$flop_y / double($units)}]] \
      -buffer_name clkbuf_spare -net_name clknet_spare
    incr spare_flops
  }
  puts "clock tree: $spare_flops spare flops, each behind a leaf buffer of its own"
}

source [file join $flow_dir scan_reorder.tcl]

# Port budgets count from the mean arrival once the tree stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > [file join $report_dir clock_tree_skew.txt]
report_clock_latency > [file join $report_dir clock_tree_latency.txt]
report_figures clock_tree_unrepaired

# repair at both corners
repair_design
repair_timing -setup -setup_margin $settings::setup_margin

# Input registers need about 40 ps of hold, because the inputs arrive at the
# mean clock with no delay, and shift paths need some behind the tree. The
# kit's bar on fractional drive strengths also bars its hold buffers, which
# we free for hold repair alone.
if {$settings::clock_tree_hold_repair} {
  unset_dont_use $settings::hold_buffers
  repair_timing -hold -hold_margin $settings::hold_margin -max_buffer_percent $settings::hold_buffer_percent
  set_dont_use $settings::hold_buffers
}

# legal placement
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir clock_tree_illegal.txt]

# worst paths
estimate_parasitics -placement
report_clock_skew >> [file join $report_dir clock_tree_skew.txt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end \
  > [file join $report_dir clock_tree_setup_endpoints.txt]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > [file join $report_dir clock_tree_setup_paths.txt]
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
  > [file join $report_dir clock_tree_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir clock_tree_limits.txt]
report_figures clock_tree
write_stage clock_tree
