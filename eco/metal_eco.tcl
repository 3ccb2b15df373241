# Metal-only ECO on the routed spare top: spares rewired to the patch, and
# only the nets whose pins changed routed again

source [file join [file dirname [info script]] .. flow common.tcl]

read_libraries
read_db $::env(METAL_START)
set ::clock_tree_built 1
read_constraints
source [file join $platform setRC.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Cells, places and masters of the base, to prove afterwards that none changed
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc metal_object {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "metal eco: no [string tolower $kind] $name in the base"
}

# nets whose pins change, routed again below
set touched_nets [dict create]

proc metal_touch {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    error "metal eco: a supply net ([$net getName]) may not change"
  }
  dict set ::touched_nets [$net getName] 1
}

proc metal_create_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "metal eco: net $name exists already"
  }
  metal_touch [odb::dbNet_create $::block $name]
}

# Spares and their tie nets are kept from repair in the base; each edit lifts
# that for its moment and puts it back.
proc metal_edit {inst net script} {
  set inst_kept [$inst isDoNotTouch]
  set net_kept [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$net_kept} {
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  $inst setDoNotTouch $inst_kept
  if {$net_kept} {
    $net setDoNotTouch 1
  }
}

proc metal_disconnect {inst_name pin} {
  set inst [metal_object Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $inst_name/$pin"
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    metal_touch $net
    metal_edit $inst $net {$iterm disconnect}
  }
}

proc metal_connect {inst_name pin net_name} {
  set inst [metal_object Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $inst_name/$pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "metal eco: $inst_name/$pin is still on [[$iterm getNet] getName]"
  }
  set net [metal_object Net $net_name]
  metal_edit $inst $net {$iterm connect $net}
  metal_touch $net
}

# The touched nets lose their wires and are routed again. Every other net
# keeps its wires. The global router holds the touched nets to the ECO's
# layers: the layers above them are closed to it.
lassign [split $::env(METAL_LAYERS) -] metal_bottom metal_top
lassign [split $settings::signal_layers -] signal_bottom signal_top
set tech [[ord::get_db] getTech]
set above [expr {[[$tech findLayer $metal_top] getRoutingLevel] + 1}]
set highest [[$tech findLayer $signal_top] getRoutingLevel]
for {set routing_level $above} {$routing_level <= $highest} {incr routing_level} {
  set_global_routing_layer_adjustment [[$tech findRoutingLayer $routing_level] getName] 1.0
}
global_route -start_incremental

# the rewire, mapped onto the spares, seen by the global router as changes
source $::env(METAL_PATCH)

set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "metal eco: [llength [dict keys $touched_nets]] nets touched"
set file [open [file join $report_dir metal_nets.txt] w]
puts $file [join [lsort [dict keys $touched_nets]] \n]
close $file

# The detailed router keeps the base's layer range: a lower top layer would
# take up every net with wire above it. The global routes hold the ECO's
# nets to their layers.
detailed_route -output_drc [file join $report_dir metal_route_drc.rpt] \
  -bottom_routing_layer [lindex [split $settings::signal_layers -] 0] \
  -top_routing_layer [lindex [split $settings::signal_layers -] 1]
set violations [router_violations metal_route]
puts "metal eco: detailed route leaves $violations violations"
if {$violations > 0} {
  error "the metal ECO's detailed route leaves $violations violations"
}

# no cell added, removed, moved, turned or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne $now} {
    puts "metal eco: cell $name differs from the base"
    incr changed
  }
  dict unset base_cells $name
}
incr changed [dict size $base_cells]
if {$changed > 0} {
  error "metal eco: $changed cells differ from the base"
}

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
