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
save_image -width 1600 {*}$options $::env(LAYOUT_IMAGE)
