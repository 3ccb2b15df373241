# Flat timing of the top with every partition instance read from its own netlist and parasitics

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

suppress_msg 1212
foreach liberty $::env(FLAT_LIBS) {
  read_liberty $liberty
}

# netlists, partition first so that the top links to it
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set partitions [get_cells -filter "ref_name == $::env(FLAT_PARTITION)" *]
if {[llength $partitions] != $::env(FLAT_PARTITION_COUNT)} {
  error "found [llength $partitions] instances of $::env(FLAT_PARTITION), expected $::env(FLAT_PARTITION_COUNT)"
}

# parasitics, each partition under its instance path
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
}

# A built tree is timed propagated, and the port budgets then follow the
# mean arrival at the registers.
set ::env(SIGNOFF_MODE) $mode
if {$::env(FLAT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_TREE)} {
  set_propagated_clock [all_clocks]
}

# Nets without parasitics would be timed as ideal wires. A driver whose net
# has no load is left unrouted by the router and needs none, so those are
# counted apart.
set annotation [file join $report_dir annotation.txt]
report_parasitic_annotation -report_unannotated > $annotation
set loaded 0
set unloaded 0
set partial 0
set section ""
foreach line [split [exec cat $annotation] \n] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated drivers." $name]} {
    set section partial
    continue
  }
  if {[string match "Found * unannotated drivers." $name]} {
    set section unannotated
    continue
  }
  # A partially annotated driver is followed by its unannotated loads,
  # one space further in.
  if {$name eq "" || [string match "  *" $line]} {
    continue
  }
  if {$section eq "partial"} {
    incr partial
    continue
  }
  if {$section ne "unannotated"} {
    error "cannot read '$line' in $annotation"
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    incr loaded
  } else {
    incr unloaded
  }
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > [file join $report_dir setup_paths.txt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > [file join $report_dir hold_paths.txt]
report_check_types -violators -max_delay -min_delay -recovery -removal -max_count 50 -digits 1 \
  > [file join $report_dir violators.txt]

# figures, in the SDC's time unit
set figures [open [file join $report_dir figures.txt] w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "instances [llength [get_cells -hierarchical *]]"
puts $figures "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold_worst_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $figures "unannotated_loaded $loaded"
puts $figures "unannotated_unloaded $unloaded"
puts $figures "partially_annotated $partial"
close $figures
puts [exec cat [file join $report_dir figures.txt]]
