# Failing setup endpoints of one level in one mode, for scripts/path_classes.py
#
# Reads a level's netlist, parasitics and constraints as the sign-off command
# leaves them (its run folder's layout/final.v, parasitics/CORNER.spef and
# timing/MODE/CORNER/effective.sdc, written in ns and fF), with the hardened
# partition as its Liberty view, and writes one line per endpoint whose worst
# setup slack is below CLASS_SLACK_PS:
#   slack_ps startpoint endpoint launch_ps required_ps
# launch_ps is the arrival at the path's first point: the clock latency of a
# launching register, or the input delay of a port.

set mode $::env(CLASS_MODE)
suppress_msg 1212
foreach liberty $::env(CLASS_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(CLASS_NETLIST)
link_design $::env(CLASS_TOP)
read_spef $::env(CLASS_SPEF)

# the constraints as the sign-off command applied them, in its units
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(CLASS_SDC)

set limit $::env(CLASS_SLACK_PS)
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {$limit / 1000.0}]]

set out [open $::env(CLASS_OUT) w]
puts $out "# mode $mode, setup endpoints with slack below $limit ps"
foreach path $paths {
  set slack [expr {1000 * [sta::time_sta_ui [$path slack]]}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  # the clock arrival at the launch point is the data arrival of its first point
  set points [get_property $path points]
  set launch [expr {1000 * [sta::time_sta_ui [[lindex $points 0] arrival]]}]
  set required [expr {1000 * [sta::time_sta_ui [$path data_required_time]]}]
  puts $out [format "%.1f %s %s %.1f %.1f" $slack $start $end $launch $required]
}
close $out
puts "path classes: [llength $paths] endpoints below $limit ps in $mode"
