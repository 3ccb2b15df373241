# Checks that stop the flow

source [file join [file dirname [info script]] common.tcl]

set stage $::env(LAYOUT_CHECK_STAGE)
set mode $::env(SIGNOFF_MODE)
read_stage $stage
read_constraints
set failures {}

# timing constraints
foreach query $unmatched_queries {
  lappend failures "constraint matches nothing: $query"
}
set unconstrained_file [file join $report_dir ${stage}_${mode}_unconstrained.txt]
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set handle [open $unconstrained_file]
set unconstrained [read $handle]
close $handle
if {[regexp {There (is|are) (\d+) unconstrained endpoints?} $unconstrained -> verb count]} {
  lappend failures "$count unconstrained endpoints, see $unconstrained_file"
} elseif {[string match -nocase *unconstrained* $unconstrained]} {
  lappend failures "unread report of unconstrained endpoints, see $unconstrained_file"
}

# macros: fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [block_instances]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid at $x $y"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# supplies: every supply pin on a net, and each grid in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_supplies > 20} {
  lappend failures "and [expr {$open_supplies - 20}] more open supply pins"
}
# Cells stand on the rails only once they are legally placed.
set grid_options [expr {$stage eq "global_place" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file [file join $report_dir ${stage}_$net.grid]} message]} {
    lappend failures "supply $net is not one connected grid: $message"
  }
}

set report [open [file join $report_dir ${stage}_${mode}_checks.txt] w]
foreach failure $failures {
  puts $report $failure
}
puts $report "[llength $failures] failures"
close $report
puts [exec cat [file join $report_dir ${stage}_${mode}_checks.txt]]
if {[llength $failures] > 0} {
  exit 1
}
