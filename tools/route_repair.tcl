# Repair on the extracted routing, with the layout tool's own commands
#
# A leaf net that the router led round can open tens of ps of skew that the
# global routes did not show. We even out the tree first and then repair
# setup and hold on the extracted wires, each round routed again.

set extraction [list -ext_model_file [file join $platform rcx_patterns.rules]]
repair_clock_tree -max_skew $settings::clock_max_skew -extract_args $extraction
unset_dont_use $settings::hold_buffers
repair_routed_timing -setup_margin $settings::setup_margin -hold_margin $settings::hold_margin \
  -extract_args $extraction -hold_args [list -max_buffer_percent $settings::hold_buffer_percent]
set_dont_use $settings::hold_buffers
