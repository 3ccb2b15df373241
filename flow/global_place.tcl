# Global placement of one level

source [file join [file dirname [info script]] common.tcl]

read_stage floorplan
read_constraints
set_dont_use $::env(LAYOUT_DONT_USE)
source [file join $platform setRC.tcl]
set_routing_layers -signal $settings::signal_layers -clock $settings::clock_layers

# first placement, for the chains
global_placement -density $settings::place_density

# scan chains
source [file join $flow_dir scan_stitch.tcl]

# spare islands, outside the chains
if {[info exists settings::spare_islands]} {
  source [file join $flow_dir spares.tcl]
}

# macro clock gates, beside their macros
if {[info exists settings::macro_gate_master]} {
  source [file join $flow_dir macro_gates.tcl]
}

# placement with the chains
global_placement -incremental -density $settings::place_density

estimate_parasitics -placement
report_figures global_place
write_stage global_place
write_verilog [file join $stage_dir global_place.v]
