# Routing of the metal spin's new wiring in a scratch session: every other
# wire is a fixed special wire, and the new nets and joins stay on M2 to M4.

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_SCRATCH)

set_routing_layers -signal M2-M4
global_route -guide_file $::env(METAL_ROUTE_DIR)/route.guide -congestion_report_file $::env(METAL_ROUTE_DIR)/congestion.rpt

detailed_route -output_drc $::env(METAL_ROUTE_DIR)/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def $::env(METAL_ROUTE_DIR)/routed.def

# Violations between fixed wires are the base's and lie outside the spin's
# masks; the spin owns those that name one of its nets.
set routed_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] 1
  }
}
set violations 0
set fixed 0
set file [open $::env(METAL_ROUTE_DIR)/route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "*srcs:*" $line]} {
    set own 0
    foreach source [regexp -all -inline {net:\S+} $line] {
      if {[dict exists $routed_nets [string range $source 4 end]]} {
        set own 1
      }
    }
    if {$own} {
      incr violations
      puts "metal route: $line"
    } else {
      incr fixed
    }
  }
}
close $file
puts "metal route: detailed route leaves $violations violations on the spin's nets, $fixed between fixed wires"
if {$violations > 0} {
  error "the metal spin's detailed route leaves $violations violations on its nets"
}
