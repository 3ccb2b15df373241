# Shared set-up of the layout stages

set level $::env(LAYOUT_LEVEL)
set stage_dir $::env(LAYOUT_DIR)
set report_dir [file join $stage_dir reports]
file mkdir $report_dir
set platform $::env(LAYOUT_PLATFORM)
set flow_dir [file dirname [file normalize [info script]]]

namespace eval settings {
  source $::env(LAYOUT_SETTINGS)
}

# With LAYOUT_FAST_LIBS the session times the slow and the fast corner together.
proc read_libraries {} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(LAYOUT_FAST_LIBS)] && $::env(LAYOUT_FAST_LIBS) ne ""} {
    define_corners slow fast
    foreach liberty $::env(LAYOUT_LIBS) {
      read_liberty -corner slow $liberty
    }
    foreach liberty $::env(LAYOUT_FAST_LIBS) {
      read_liberty -corner fast $liberty
    }
    return
  }
  foreach liberty $::env(LAYOUT_LIBS) {
    read_liberty $liberty
  }
}

proc read_stage {name} {
  read_libraries
  read_db [file join $::stage_dir $name.odb]
}

proc write_stage {name} {
  write_db [file join $::stage_dir $name.odb]
  write_def [file join $::stage_dir $name.def]
}

# Constraints are read with the object queries watched, so that a pattern
# that matches nothing is counted rather than lost among the warnings.
set unmatched_queries {}

proc read_constraints {} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::watched_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::watched_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $::env(LAYOUT_SDC)
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ::watched_$query $query
  }
  foreach query $::unmatched_queries {
    puts "constraint matches nothing: $query"
  }
}

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc glob_match_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Router violations of the design as it stands, counted in the router's own
# report, since the check returns no count when it finds nothing.
proc router_violations {name} {
  set file [file join $::report_dir $name.drc]
  file delete $file
  detailed_route -check_only -output_drc $file
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# Figures that the run records take from each stage
proc report_figures {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set file [open [file join $::report_dir $name.figures] w]
  puts $file [format "cells %d" $cells]
  puts $file [format "cell_area_um2 %.1f" $cell_area]
  puts $file [format "macro_area_um2 %.1f" $macro_area]
  puts $file [format "core_area_um2 %.1f" $core_area]
  puts $file [format "utilization_pct %.2f" $utilization]
  if {[llength [sta::all_clocks]] > 0} {
    puts $file [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
    puts $file [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
    puts $file [format "hold_worst_ps %.1f" [sta::worst_slack -min]]
  }
  close $file
  puts [exec cat [file join $::report_dir $name.figures]]
}
