# ECO on the released routed top: the functional patch, placement of the new
# cells, repair on the changed nets, and routing of those nets

source [file join [file dirname [info script]] .. flow common.tcl]

read_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(LAYOUT_DONT_USE)
source [file join $platform setRC.tcl]
set_routing_layers -signal $settings::signal_layers -clock $settings::clock_layers
foreach {layers share} $settings::route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
set block [ord::get_db_block]
set db [ord::get_db]
set released_cells {}
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] 1
}

# The router keeps the released routes and takes up only the nets that
# the patch touches.
global_route -start_incremental

proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] $name in the released database"
}

# Each net whose pins change loses its wires here and is routed again later.
set touched_nets {}
proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [find_object Net $name]
  }
  return $net
}

set tie_count 0
proc eco_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin kind value} $pins {
    if {$kind eq "constant"} {
      incr ::tie_count
      set tie_master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $::block $tie_master eco_tie_$::tie_count]
      set net [odb::dbNet_create $::block eco_tie_net_$::tie_count]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    } else {
      set net [eco_net $value]
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

proc eco_endpoint {inst_name pin net_name} {
  set iterm [[find_object Inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
}

set removed_cells 0
proc eco_remove {inst_name} {
  set inst [find_object Inst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      touch $net
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed_cells
}

# fill goes back in at the end, as in the released flow
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict unset released_cells [$inst getName]
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells taken out"

source $::env(ECO_PATCH)

# wires of every touched net, and nets left with no pins
set rerouted 0
set dropped 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_connect
puts "eco: [llength [dict keys $touched_nets]] nets touched, $rerouted to route again, $dropped dropped, $removed_cells cells removed, $tie_count tie cells"

set file [open [file join $report_dir eco_nets.txt] w]
puts $file [join [lsort [dict keys $touched_nets]] \n]
close $file
write_stage patch

# start each new cell at the middle of the placed pins on its nets
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [lsearch {PLACED FIRM LOCKED FIXED COVER} [$other_inst getPlacementStatus]] < 0} {
        continue
      }
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $released_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}

# Cells of the patch that feed one another take their places in a few rounds.
set waiting $new_cells
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
  set still {}
  foreach inst $waiting {
    set centre [pin_centre $inst]
    if {$centre eq {}} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "[llength $waiting] new cells have no placed neighbour"
}

# Released cells stay where they are while the new ones are legalized.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name [file join $report_dir eco_place_illegal.txt]

puts "eco: [llength $new_cells] new cells placed, [llength $held] released cells held"
write_stage place

# repair on the changed nets
# Everything released is held, so that repair can size and buffer only the
# new cells and the nets whose pins changed.
estimate_parasitics -placement
set touched [dict create]
foreach name [dict keys $touched_nets] {
  dict set touched $name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
    set_dont_touch [get_nets -quiet [$net getName]]
  }
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > [file join $report_dir eco_place_setup_paths.txt]

# Repair legalizes what it inserts and would shift released neighbours, so
# they stay locked until the new cells are legal.
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_design
repair_timing -setup -setup_margin $settings::setup_margin
unset_dont_use $settings::hold_buffers
repair_timing -hold -hold_margin $settings::hold_margin
set_dont_use $settings::hold_buffers
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name [file join $report_dir eco_repair_illegal.txt]
report_figures eco_repair
write_stage repair

# routing of the changed nets
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > [file join $report_dir eco_global_route_setup_paths.txt]
report_checks -path_delay min -group_path_count 5 \
  > [file join $report_dir eco_global_route_hold_paths.txt]
report_figures eco_global_route
detailed_route -output_drc [file join $report_dir eco_route_drc.rpt] \
  -bottom_routing_layer [lindex [split $settings::signal_layers -] 0] \
  -top_routing_layer [lindex [split $settings::signal_layers -] 1]
set violations [router_violations eco_route]
puts "eco: detailed route leaves $violations violations"
if {$violations > 0} {
  error "the ECO's detailed route leaves $violations violations"
}
write_stage route

extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > [file join $report_dir eco_route_setup_paths.txt]
report_checks -path_delay min -group_path_count 5 \
  > [file join $report_dir eco_route_hold_paths.txt]
report_figures eco_route
