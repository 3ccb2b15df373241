# Abstract of the partition: its LEF and the timing view of one corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(LAYOUT_CORNER)
set view_stage $::env(LAYOUT_VIEW_STAGE)
set view_dir [file join $stage_dir $::env(LAYOUT_VIEW_FOLDER)]
file mkdir $view_dir

# The placed abstract times estimated wires with ideal clocks. The final one
# times the extracted routing behind the built tree.
if {$view_stage eq "final"} {
  read_stage [file join final $level]
  set ::clock_tree_built 1
  read_constraints
  source [file join $platform setRC.tcl]
  extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
} else {
  read_stage $view_stage
  read_constraints
  source [file join $platform setRC.tcl]
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level [file join $view_dir ${level}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
}
