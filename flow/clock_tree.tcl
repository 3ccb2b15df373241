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
set memory_pins {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  set iterm [$inst findITerm $settings::memory_clock_pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
    lappend memory_pins $iterm
  }
}
puts "clock tree: [llength $memory_pins] SRAM clock pins taken off the clock net"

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
# Each SRAM gets a leaf buffer of its own, fed from the net that feeds the
# nearest leaf buffer, so that it is clocked with the flops around it. On the
# leaf net itself its pin came about 45 ps later than the flops.
set clock_net [[$block findBTerm $settings::clock_port] getNet]
set leaves [tree_leaves $clock_net]
set units [$block getDbUnitsPerMicron]
foreach iterm $memory_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree for [[$iterm getInst] getName]"
  }
  set feed ""
  foreach input [$best getITerms] {
    if {[$input isInputSignal]} {
      set feed [$input getNet]
    }
  }
  $iterm connect $feed
  set memory [[$iterm getInst] getName]
  set buffer [insert_buffer -buffer_cell $settings::clock_buffer -load_pins [list [get_pins $memory/$settings::memory_clock_pin]] \
    -location [list [expr {$pin_x / double($units)}] [expr {$pin_y / double($units)}]] \
    -buffer_name clkbuf_memory -net_name clknet_memory]
  puts [format "clock tree: %s behind %s, fed from %s" $memory [get_full_name $buffer] [$feed getName]]
}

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
unset_dont_use $settings::hold_buffers
repair_timing -hold -hold_margin $settings::hold_margin -max_buffer_percent $settings::hold_buffer_percent
set_dont_use $settings::hold_buffers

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
