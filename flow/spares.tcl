# Spare-cell islands, placed by the globally placed registers that they serve

source [file join $flow_dir spares_common.tcl]

# Sites that fixed objects hold, row by row: taps, macros and partitions with
# their halos, and placement blockages. Islands are legal against these;
# movable logic makes room for them in the placements that follow.
set spare_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$spare_block getRows]]
set spare_row_y {}
foreach row $spare_rows {
  lappend spare_row_y [[$row getBBox] yMin]
}
set spare_row_height [[[lindex $spare_rows 0] getBBox] dy]
array set spare_taken {}

proc spare_take {x0 y0 x1 y1} {
  set index 0
  foreach row $::spare_rows {
    set box [$row getBBox]
    if {[$box yMax] > $y0 && [$box yMin] < $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend ::spare_taken($index) [list $x0 $x1]
    }
    incr index
  }
}

foreach inst [$spare_block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set halo 0
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {int(1.0 * $spare_units)}]
  }
  spare_take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_free {index x0 x1} {
  if {![info exists ::spare_taken($index)]} {
    return 1
  }
  foreach span $::spare_taken($index) {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}

# The nearest free place of a cell to the island's target, on the site grid
# of rows within a few rows of it.
proc spare_place {inst tx ty} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  set index 0
  foreach row $::spare_rows {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $ty)}]
    if {$dy > 8 * $::spare_row_height} {
      incr index
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    set sites [expr {([$box xMax] - $origin) / $site_width}]
    set first [expr {int(($tx - $origin) / $site_width)}]
    for {set step 0} {$step < 400} {incr step} {
      foreach site [list [expr {$first + $step}] [expr {$first - $step}]] {
        set x0 [expr {$origin + $site * $site_width}]
        set x1 [expr {$x0 + $width}]
        if {$site < 0 || $x1 > [$box xMax]} {
          continue
        }
        set cost [expr {abs($x0 + $width / 2 - $tx) + $dy}]
        if {$best_cost ne "" && $cost >= $best_cost} {
          continue
        }
        if {[spare_free $index $x0 $x1]} {
          set best [list $index $x0 [$box yMin] [$row getOrient]]
          set best_cost $cost
        }
      }
      if {$best_cost ne "" && $step * $site_width > $best_cost} {
        break
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free place near [expr {$tx / $::spare_units}] [expr {$ty / $::spare_units}]"
  }
  lassign $best index x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::spare_taken($index) [list $x [expr {$x + $width}]]
}

# islands
set clock_net [[$spare_block findBTerm $settings::clock_port] getNet]
set tie_master [spare_master $settings::spare_tie]
set report [open [file join $report_dir spares.txt] w]
puts $report [format "%-10s %9s %8s %8s %8s %8s %7s %7s %7s %6s" island registers target_x target_y center_x center_y \
  offset median max cells]
set spare_total 0

foreach island $settings::spare_islands {
  lassign $island name include exclude modules slice between
  set registers [spare_island_registers $name $include $exclude $slice]
  set xs {}
  set ys {}
  foreach inst $registers {
    lassign [spare_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set tx [spare_median $xs]
  set ty [spare_median $ys]

  # or the middle of the channel between two macros
  if {$between ne ""} {
    lassign [lmap pattern $between {spare_macro_box $pattern}] first second
    if {[lindex $first 2] > [lindex $second 0]} {
      lassign [list $second $first] first second
    }
    set tx [expr {([lindex $first 2] + [lindex $second 0]) / 2}]
    set ty [expr {(max([lindex $first 1], [lindex $second 1]) + min([lindex $first 3], [lindex $second 3])) / 2}]
  }

  # cells of the island, largest first, then its tie cells
  set cells {}
  set index 0
  for {set module 0} {$module < $modules} {incr module} {
    foreach {kind count} $settings::spare_module {
      for {set copy 0} {$copy < $count} {incr copy} {
        lappend cells [list [format "spare_%s_%02d" $name $index] ${kind}_ASAP7_75t_$settings::spare_vt]
        incr index
      }
    }
  }
  set cells [lsort -decreasing -command {apply {{a b} {
    expr {[[spare_master [lindex $a 1]] getWidth] - [[spare_master [lindex $b 1]] getWidth]}
  }}} $cells]

  set instances {}
  set inputs 0
  foreach cell $cells {
    lassign $cell instance_name master_name
    set inst [odb::dbInst_create $spare_block [spare_master $master_name] $instance_name]
    spare_place $inst $tx $ty
    lappend instances $inst
  }

  # Every input on a tie-low net, at most tie_fanout pins a tie cell; outputs
  # stay open. A flop's clock goes on the clock net where the settings say
  # so, and is otherwise left for the clock tree stage, which gives each
  # spare flop a leaf buffer of its own.
  set ties {}
  set tie_net ""
  set tie_load 0
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        if {$settings::spare_flops_on_clock_net} {
          $iterm connect $clock_net
        }
        continue
      }
      if {$tie_net eq "" || $tie_load >= $settings::spare_tie_fanout} {
        set tie_name [format "spare_%s_tie%d" $name [llength $ties]]
        set tie [odb::dbInst_create $spare_block $tie_master $tie_name]
        spare_place $tie $tx $ty
        set tie_net [odb::dbNet_create $spare_block ${tie_name}_net]
        foreach tie_iterm [$tie getITerms] {
          if {[[$tie_iterm getMTerm] getIoType] eq "OUTPUT"} {
            $tie_iterm connect $tie_net
          }
        }
        lappend ties $tie
        set tie_load 0
      }
      $iterm connect $tie_net
      incr tie_load
    }
  }

  # Spare gates and ties are kept from repair. Flops stay free, because the
  # tree builder stops on a flop that it may not touch.
  foreach inst [concat $instances $ties] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }

  # distance from the island to the registers that it serves
  set xs {}
  set ys {}
  foreach inst [concat $instances $ties] {
    lassign [spare_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set distances [spare_distances $registers $cx $cy]
  set offset [expr {(abs($cx - $tx) + abs($cy - $ty)) / double($spare_units)}]

  # An island pushed off its aim, or spread round a macro, is out of reach of
  # the logic it serves.
  set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($spare_units)}]
  if {$offset > $settings::spare_offset_limit || $extent > $settings::spare_extent_limit} {
    error [format "spares: island %s lies %.2f um from its aim and spans %.2f um" $name $offset $extent]
  }
  puts $report [format "%-10s %9d %8.2f %8.2f %8.2f %8.2f %7.2f %7.2f %7.2f %6d" $name [llength $registers] \
    [expr {$tx / double($spare_units)}] [expr {$ty / double($spare_units)}] \
    [expr {$cx / double($spare_units)}] [expr {$cy / double($spare_units)}] \
    $offset [spare_median $distances] [tcl::mathfunc::max {*}$distances] [llength $instances]]
  incr spare_total [llength $instances]
}
puts $report "distances in um, Manhattan, from the island's center; offset from the registers' median"
puts $report "spares $spare_total"
close $report
global_connect
puts "spares: $spare_total cells in [llength $settings::spare_islands] islands"
