# Power grid of the top level

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5, M6 straps where cells stand, M7 and M8 straps over the whole block
define_pdn_grid -name core -voltage_domains CORE -pins $settings::supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $settings::rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $settings::rail_width -followpins
add_pdn_stripe -grid core -layer M5 \
  -width $settings::m5_strap_width -spacing $settings::m5_strap_spacing \
  -pitch $settings::m5_strap_pitch -offset $settings::m5_strap_offset
add_pdn_stripe -grid core -layer M6 \
  -width $settings::m6_strap_width -spacing $settings::m6_strap_spacing \
  -pitch $settings::m6_strap_pitch -offset $settings::m6_strap_offset

# The drop analysis joins each partition's supply current to its M6 pins on
# the partition's centre line, so the M7 pairs are phased to put a VDD and a
# VSS strap on either side of that line. The partitions share one column.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq $settings::partition_master} {
    set partition $inst
  }
}
set box [$partition getBBox]
set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
set first_vdd [expr {$centre - $settings::m7_strap_pitch / 4.0 - [$core xMin] / double($units)}]
set m7_offset [expr {$first_vdd - floor($first_vdd / $settings::m7_strap_pitch) * $settings::m7_strap_pitch}]
add_pdn_stripe -grid core -layer M7 \
  -width $settings::m7_strap_width -pitch $settings::m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 \
  -width $settings::m8_strap_width -pitch $settings::m8_strap_pitch -offset $settings::m8_strap_offset

# Bump columns stand on the bump pitch, centred on the die, and alternate
# between VDD and VSS by column. Each column gets a bundle of M9 straps,
# because the kit allows no M9 wire wider than 2 um. The router's grid
# builder drops straps of a bundle that stand closer than about 4 um.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
set pitch $settings::bump_pitch
set margin $settings::bump_edge_margin
set columns [expr {int(($die_width - 2 * $margin) / $pitch) + 1}]
set rows [expr {int(($die_height - 2 * $margin) / $pitch) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set first_row [expr {($die_height - ($rows - 1) * $pitch) / 2}]
set width $settings::m9_strap_width
set step [expr {$width + $settings::m9_strap_spacing}]
set bundle [expr {$settings::m9_straps_per_bump * $step - $settings::m9_strap_spacing}]
for {set column 0} {$column < $columns} {incr column} {
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  set centre [expr {$first_column + $column * $pitch}]
  for {set strap 0} {$strap < $settings::m9_straps_per_bump} {incr strap} {
    set offset [expr {$centre - ($bundle - $width) / 2 + $strap * $step - [$core xMin] / double($units)}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $width -pitch $die_width -offset $offset -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $settings::m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $settings::m8_m9_cut_pitch

# partitions, whose M6 straps are their supply pins
set halo $settings::partition_halo
define_pdn_grid -name partitions -macro -cells $settings::partition_master -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $settings::m6_m7_cut_pitch

# shadow macros, reached from the M5 straps over them
set halo $settings::macro_halo
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report [file join $report_dir pdn_failed_vias.txt]

# bump places for the drop analysis
set file [open [file join $report_dir bumps.txt] w]
puts $file "# net x_um y_um"
for {set column 0} {$column < $columns} {incr column} {
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  for {set row 0} {$row < $rows} {incr row} {
    puts $file [format "%s %.3f %.3f" $net [expr {$first_column + $column * $pitch}] [expr {$first_row + $row * $pitch}]]
  }
}
close $file
