# Layout picture from a DEF, for the open viewer

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells, macros and pins, without the grid and the tracks
set options {}
foreach control {Nets/Power Nets/Ground Tracks/Pref {Tracks/Non Pref} Misc/Instances/Names {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
set width 1600
if {[info exists ::env(LAYOUT_IMAGE_WIDTH)]} {
  set width $::env(LAYOUT_IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(LAYOUT_IMAGE)
