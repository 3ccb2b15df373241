# Floorplan of one level

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $level
read_constraints
source $::env(LAYOUT_PLAN)

# outline
initialize_floorplan -die_area $plan(die) -core_area $plan(core) -site $settings::site
source [file join $platform openRoad make_tracks.tcl]

# macros
foreach macro $plan(macros) {
  lassign $macro name orient x y
  set inst [find_instance $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# keep-outs around macros
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [block_instances] {
  set halo $settings::macro_halo
  if {[info exists settings::partition_master] && [[$inst getMaster] getName] eq $settings::partition_master} {
    set halo $settings::partition_halo
  }
  set box [$inst getBBox]
  set region [list \
    [expr {max([$box xMin] / double($units) - $halo, [$core xMin] / double($units))}] \
    [expr {max([$box yMin] / double($units) - $halo, [$core yMin] / double($units))}] \
    [expr {min([$box xMax] / double($units) + $halo, [$core xMax] / double($units))}] \
    [expr {min([$box yMax] / double($units) + $halo, [$core yMax] / double($units))}]]
  create_blockage -region $region
}

# taps, from the library that most cells come from
set library_use [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr library_use [[[$inst getMaster] getLib] getName]
}
set main_library [lindex [lsort -stride 2 -index 1 -integer -decreasing $library_use] 0]
set tap_master ""
foreach master [[[ord::get_db] findLib $main_library] getMasters] {
  if {[$master getType] ne "CORE_WELLTAP"} {
    continue
  }
  if {$tap_master eq "" || [$master getWidth] < [$tap_master getWidth]} {
    set tap_master $master
  }
}
tapcell -distance $settings::tap_distance \
  -tapcell_master [$tap_master getName] \
  -endcap_master [$tap_master getName] \
  -halo_width_x $settings::macro_halo \
  -halo_width_y $settings::macro_halo

# power grid
source [file join $flow_dir pdn_$level.tcl]

# pins
# A drop-in variant copies the released pins; otherwise the pin placer places
# them within their edge regions.
if {[info exists settings::pins_from_def]} {
  source [file join $flow_dir pins_from_def.tcl]
  copy_pins_from_def $settings::pins_from_def
} else {
  set clock_port [lindex $plan(clock_pin) 0]
  foreach region $plan(pin_regions) {
    lassign $region edge begin end patterns
    set ports {}
    foreach port [get_ports $patterns] {
      if {[get_name $port] ne $clock_port} {
        lappend ports $port
      }
    }
    set side [dict get {west left east right south bottom north top} $edge]
    set_io_pin_constraint -pin_names $ports -region $side:$begin-$end
  }
  lassign $plan(clock_pin) port layer x y
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  place_pins -hor_layers $settings::pin_layers_horizontal -ver_layers $settings::pin_layers_vertical
}

# routing layers
set_routing_layers -signal $settings::signal_layers -clock $settings::clock_layers

# scan flops
source [file join $flow_dir scan_swap.tcl]

report_figures floorplan
write_stage floorplan
