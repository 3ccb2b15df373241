# Macro clock gates, each placed at the clock pins that it drives

set gate_report [open [file join $report_dir macro_gates.txt] w]
puts $gate_report [format "%-40s %8s %8s %8s %8s %7s %s" gate target_x target_y x y offset macros]
set gate_count 0

foreach inst [$spare_block getInsts] {
  if {![string match $settings::macro_gate_master [[$inst getMaster] getName]]
      || ![string match $settings::macro_gate_pattern [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set net [[$inst findITerm $settings::macro_gate_output] getNet]
  set xs {}
  set ys {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend macros [[$iterm getInst] getName]
  }
  if {[llength $macros] == 0} {
    error "macro gates: [$inst getName] drives no macro clock pin"
  }

  # The pins face each other across the way's channel, so the middle of
  # the pins is a free place in the channel.
  set tx [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set ty [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  spare_place $inst $tx $ty
  lassign [$inst getLocation] x y
  set offset [expr {(abs($x - $tx) + abs($y - $ty)) / double($spare_units)}]
  puts $gate_report [format "%-40s %8.3f %8.3f %8.3f %8.3f %7.3f %s" [$inst getName] \
    [expr {$tx / double($spare_units)}] [expr {$ty / double($spare_units)}] \
    [expr {$x / double($spare_units)}] [expr {$y / double($spare_units)}] $offset [join $macros " "]]
  if {$offset > $settings::macro_gate_offset_limit} {
    error "macro gates: [$inst getName] lies $offset um from its pins"
  }
  incr gate_count
}
close $gate_report

if {$gate_count != $settings::macro_gate_count} {
  error "macro gates: $gate_count placed, $settings::macro_gate_count expected"
}
puts "macro gates: $gate_count placed at their macros' clock pins"
