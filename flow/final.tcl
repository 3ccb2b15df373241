# Fill and the final database, DEF and netlist of one level

source [file join [file dirname [info script]] common.tcl]

read_stage route
set ::clock_tree_built 1
read_constraints
source [file join $platform setRC.tcl]

# fill
filler_placement $settings::fill_cells
global_connect
check_placement -verbose -report_file_name [file join $report_dir final_illegal.txt]
set violations [router_violations final]
puts "final: $violations router violations after fill"
if {$violations > 0} {
  error "fill leaves $violations router violations"
}

# Database, DEF and netlist come before extraction, which drops the
# router's patches. The netlist leaves out the fill cells, which have no logic.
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

# figures on the extracted wires
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > [file join $report_dir final_setup_paths.txt]
report_checks -path_delay min -group_path_count 5 \
  > [file join $report_dir final_hold_paths.txt]
report_figures final
