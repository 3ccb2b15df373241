# Global and detailed routing of one level

source [file join [file dirname [info script]] common.tcl]

read_stage clock_tree
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(LAYOUT_DONT_USE)
source [file join $platform setRC.tcl]
set_routing_layers -signal $settings::signal_layers -clock $settings::clock_layers
foreach {layers share} $settings::route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $share
}

# global route
global_route -verbose -congestion_report_file [file join $report_dir route_congestion.rpt]
estimate_parasitics -global_routing
report_figures global_route

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $settings::setup_margin
if {![info exists settings::global_route_hold_repair] || $settings::global_route_hold_repair} {
  unset_dont_use $settings::hold_buffers
  repair_timing -hold -hold_margin $settings::hold_margin -max_buffer_percent $settings::hold_buffer_percent
  set_dont_use $settings::hold_buffers
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > [file join $report_dir global_route_setup_paths.txt]
report_checks -path_delay min -group_path_count 5 \
  > [file join $report_dir global_route_hold_paths.txt]
report_figures global_route_repaired

# Detailed routing starts only when timing on the global routes is close.
set worst_setup [sta::worst_slack -max]
if {$worst_setup < $settings::route_least_setup_slack} {
  error [format "setup misses by %.1f ps on the global routes, more than detailed routing can recover" [expr {-$worst_setup}]]
}

# ASAP7 states no antenna rules, so this only confirms that nothing is found.
set antennas [check_antennas -report_file [file join $report_dir route_antennas.txt]]
puts "antenna violations on the global routes: $antennas"

# detailed route
detailed_route -output_drc [file join $report_dir route_drc.rpt] \
  -bottom_routing_layer [lindex [split $settings::signal_layers -] 0] \
  -top_routing_layer [lindex [split $settings::signal_layers -] 1]

# repair on the extracted routing
# The tree's skew is evened out and setup and hold are repaired on the
# extracted wires, each round routed again, by the layout tool's own hook.
source $::env(LAYOUT_ROUTE_REPAIR)
set violations [router_violations route]
set antennas [check_antennas -report_file [file join $report_dir route_antennas.txt]]
puts "detailed route: $violations violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "detailed route leaves $violations violations and $antennas antenna violations"
}

write_stage route

# Extraction comes after the database is written, because it drops the
# router's patches.
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > [file join $report_dir route_setup_paths.txt]
report_checks -path_delay min -group_path_count 5 \
  > [file join $report_dir route_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir route_limits.txt]
report_clock_skew > [file join $report_dir route_skew.txt]
report_figures route
