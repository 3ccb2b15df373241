# Abstract of the placed partition

source [file join [file dirname [info script]] common.tcl]

set corner $::env(LAYOUT_CORNER)
set abstract_dir [file join $stage_dir abstract]
file mkdir $abstract_dir

read_stage place
read_constraints
source [file join $platform setRC.tcl]
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level [file join $abstract_dir ${level}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $level.lef]
}
