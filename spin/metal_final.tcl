# Final database of the metal spin, from the spliced DEF: the base's cells and
# fixed wiring with the spin's cut and new wiring.

source [file join [file dirname [info script]] .. flow common.tcl]

read_libraries
read_def $::env(METAL_SPLICED)
set ::clock_tree_built 1
read_constraints
source [file join $platform setRC.tcl]

set final_dir [file join $stage_dir final]
file mkdir $final_dir
write_db [file join $final_dir $level.odb]
write_def [file join $final_dir $level.def]
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[glob_match_any $settings::fill_cells [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters [file join $final_dir $level.v]

extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > [file join $report_dir final_setup_paths.txt]
report_checks -path_delay min -group_path_count 5 \
  > [file join $report_dir final_hold_paths.txt]
report_figures final
