# Placement of one level at the slow corner

source [file join [file dirname [info script]] common.tcl]

read_stage global_place
read_constraints
set_dont_use $::env(LAYOUT_DONT_USE)
source [file join $platform setRC.tcl]
set_routing_layers -signal $settings::signal_layers -clock $settings::clock_layers

# port buffers
# Sign-off wants a buffer between every switching port and its logic, and
# repair would otherwise take away a buffer that does not pay for itself.
set_opt_config -keep_port_buffers 1
buffer_ports

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# timing-driven placement
global_placement -timing_driven -incremental -density $settings::place_density

# legal placement
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir place_illegal.txt]

# worst paths
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end \
  > [file join $report_dir place_setup_endpoints.txt]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > [file join $report_dir place_setup_paths.txt]
report_checks -path_delay min -group_path_count 5 \
  > [file join $report_dir place_hold_paths.txt]
report_figures place
write_stage place
