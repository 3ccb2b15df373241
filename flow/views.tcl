# Hand-off views of one level from its final database, one step a session

source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set step $::env(VIEWS_STEP)
set rules [file join $platform rcx_patterns.rules]

# libraries
# The constraints session loads all three corners, so that at_mean_arrival
# picks a reference register that sits near the mean at every corner.
if {$step eq "constraints"} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  define_corners slow typical fast
  foreach corner {slow typical fast} {
    foreach liberty $::env(VIEWS_LIBS_$corner) {
      read_liberty -corner $corner $liberty
    }
  }
  read_db [file join $stage_dir final $level.odb]
} else {
  read_stage [file join final $level]
}
set ::clock_tree_built 1

switch $step {
  liberty {
    # The model must not count a driver at its ports, since the chip's own
    # buffers drive them. The top's SDC sets the drivers in every mode, so we
    # skip those lines while it is read, as TIMING_VIEW does in the
    # partition's SDC.
    set corner $::env(VIEWS_CORNER)
    set skipped_drivers 0
    rename set_driving_cell ::views_set_driving_cell
    proc set_driving_cell {args} {
      incr ::skipped_drivers
    }
    read_constraints
    rename set_driving_cell {}
    rename ::views_set_driving_cell set_driving_cell
    puts "views: $skipped_drivers set_driving_cell lines skipped"

    source [file join $platform setRC.tcl]
    extract_parasitics -for_timing -ext_model_file $rules
    write_timing_model -library_name ${level}_$corner -cell_name $level \
      [file join $views_dir ${level}_$corner.lib]
  }
  parasitics {
    # The platform has one rules file with one model (DensityModel 0) and one
    # set of layer values in setRC.tcl, and extraction scales with neither
    # temperature nor process. The three corners therefore share one
    # extraction, and only the cells' Liberty differs between them.
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $rules
    foreach corner {slow typical fast} {
      write_spef [file join $views_dir ${level}_$corner.spef]
    }
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $level.lef]
  }
  constraints {
    read_constraints
    set sdc_file [file join $views_dir ${level}_$::env(SIGNOFF_MODE).sdc]
    write_sdc $sdc_file

    # write_sdc names the slow library on every driving cell, and a session
    # at another corner lacks it. We drop the name, as the source SDC does,
    # so that each session finds the cell among its own libraries.
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle
    set renamed [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
    set handle [open $sdc_file w]
    puts -nonewline $handle $text
    close $handle
    puts "views: library name dropped from $renamed driving cells"
  }
  default {
    error "VIEWS_STEP is $step, expected liberty, parasitics, abstract or constraints"
  }
}
