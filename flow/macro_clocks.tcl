# Clock arrival at the SRAM clock pins and their gates, and the slack of the
# SRAM and gate paths, on the extracted final layout at one corner

source [file join [file dirname [info script]] common.tcl]

read_stage final/$level
set ::clock_tree_built 1
read_constraints
source [file join $platform setRC.tcl]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]

set corner $::env(LAYOUT_CORNER)
set report [open [file join $report_dir macro_clocks_$corner.txt] w]
set memory_masters [list $settings::key_bank_master $settings::result_bank_master]

proc worst_slack {kind pins} {
  if {[llength $pins] == 0} {
    return "-"
  }
  set paths [find_timing_paths -path_delay $kind -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# clock arrival at the register that launches or captures a path
proc register_clock {path side} {
  set cell [get_cells -quiet -of_objects [get_property $path $side]]
  if {$cell eq ""} {
    return "port"
  }
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq ""} {
    return "-"
  }
  return [format "%.1f" [get_property $clock_pin arrival_max_rise]]
}

proc worst_launch_clock {pins} {
  set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [register_clock [lindex $paths 0] startpoint]
}

proc worst_capture_clock {pins} {
  set paths [find_timing_paths -path_delay max -from $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [register_clock [lindex $paths 0] endpoint]
}

proc worst_slack_from {pins} {
  set paths [find_timing_paths -path_delay max -from $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Mean clock arrival at the registers on the core clock, for comparison with
# the SRAMs
set register_arrivals {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_lib_cells -of_objects $inst -quiet]
  if {$cell eq "" || ![get_property $cell is_sequential] || [string match ICG* [get_name $cell]]} {
    continue
  }
  set pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$pin ne "" && [get_name [get_property $pin clocks]] eq $settings::clock_port} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[::tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts $report [format "corner %s: %d registers, clock arrival mean %.1f ps, range %.1f to %.1f ps" $corner \
  [llength $register_arrivals] $register_mean \
  [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
puts $report ""
puts $report "launch_ps: clock at the register that launches the worst hold path into the SRAM;"
puts $report "capture_ps: clock at the register that captures the worst setup path out of it"
puts $report [format "%-48s %9s %9s %9s %9s %9s %9s %9s" macro clock_ps vs_mean launch_ps hold_in capture_ps setup_in setup_out]

foreach inst [get_cells -hierarchical *] {
  set cell [get_lib_cells -of_objects $inst -quiet]
  if {$cell eq "" || [get_name $cell] ni $memory_masters} {
    continue
  }
  set name [get_full_name $inst]
  set arrival [get_property [get_pins $name/$settings::memory_clock_pin] arrival_max_rise]
  set inputs [get_pins -quiet "$name/addr_in* $name/wd_in* $name/ce_in $name/we_in"]
  set outputs [get_pins -quiet $name/rd_out*]
  puts $report [format "%-48s %9.1f %9.1f %9s %9s %9s %9s %9s" $name $arrival \
    [expr {$arrival - $register_mean}] [worst_launch_clock $inputs] [worst_slack min $inputs] \
    [worst_capture_clock $outputs] [worst_slack max $inputs] [worst_slack_from $outputs]]
}

if {[info exists settings::macro_gate_master]} {
  puts $report ""
  puts $report [format "%-48s %9s %9s %9s %9s" gate clock_ps vs_mean enable_setup enable_hold]
  foreach inst [get_cells -hierarchical *] {
    set cell [get_lib_cells -of_objects $inst -quiet]
    if {$cell eq "" || ![string match $settings::macro_gate_master [get_name $cell]]
        || ![string match $settings::macro_gate_pattern [get_full_name $inst]]} {
      continue
    }
    set name [get_full_name $inst]
    set arrival [get_property [get_pins $name/$settings::macro_gate_clock_pin] arrival_max_rise]
    set enable [get_pins $name/ENA]
    puts $report [format "%-48s %9.1f %9.1f %9s %9s" $name $arrival \
      [expr {$arrival - $register_mean}] [worst_slack max $enable] [worst_slack min $enable]]
  }
}
close $report
puts [exec cat [file join $report_dir macro_clocks_$corner.txt]]
