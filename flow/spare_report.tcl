# Spare islands of a final layout: where each stands, how far its registers
# are, and how many of its spares are still free

source [file join [file dirname [info script]] common.tcl]

read_stage [file join final $level]
source [file join $flow_dir spares_common.tcl]

set report [open [file join $report_dir spares_final.txt] w]
puts $report [format "%-10s %9s %8s %8s %7s %7s %7s %6s %6s" island registers center_x center_y median p90 max spares free]
set total 0
set free_total 0
foreach island $settings::spare_islands {
  lassign $island name include exclude modules slice
  set registers [spare_island_registers $name $include $exclude $slice]

  # island cells by name; a spare is free while every input is on a tie net
  set xs {}
  set ys {}
  set spares 0
  set free 0
  foreach inst [$spare_block getInsts] {
    if {![string match "spare_${name}_*" [$inst getName]]} {
      continue
    }
    lassign [spare_center $inst] x y
    lappend xs $x
    lappend ys $y
    if {[string match "spare_${name}_tie*" [$inst getName]]} {
      continue
    }
    incr spares
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      if {![string match "spare_${name}_tie*_net" [$net getName]]} {
        set used 1
      }
    }
    if {!$used} {
      incr free
    }
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set distances [lsort -real [spare_distances $registers $cx $cy]]
  set count [llength $distances]
  puts $report [format "%-10s %9d %8.2f %8.2f %7.2f %7.2f %7.2f %6d %6d" $name $count \
    [expr {$cx / double($spare_units)}] [expr {$cy / double($spare_units)}] \
    [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {$count * 9 / 10}]] \
    [lindex $distances end] $spares $free]
  incr total $spares
  incr free_total $free
}
puts $report "distances in um, Manhattan, from the island's centre to the registers it serves, in the final layout"
puts $report "spares $total, free $free_total"
close $report
