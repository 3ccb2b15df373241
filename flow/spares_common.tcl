# Queries that the spare islands share between placement and the final report

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_units [$spare_block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc spare_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# registers of an island: names that match, flops only
proc spare_registers {include exclude} {
  set found {}
  foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[glob_match_any $include $name] && ![glob_match_any $exclude $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_macro_box {pattern} {
  foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "spares: no macro $pattern"
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers of an island: its group's, or one slice of them by x, as k/n,
# where a group has n islands
proc spare_island_registers {name include exclude slice} {
  set registers [spare_registers $include $exclude]
  if {[llength $registers] == 0} {
    error "spares: island $name serves no register"
  }
  if {$slice eq ""} {
    return $registers
  }
  lassign [split $slice /] part parts
  set ordered [lsort -integer -index 0 [lmap inst $registers {list [lindex [spare_center $inst] 0] $inst}]]
  set first [expr {($part - 1) * [llength $ordered] / $parts}]
  set last [expr {$part * [llength $ordered] / $parts - 1}]
  return [lmap entry [lrange $ordered $first $last] {lindex $entry 1}]
}

# Manhattan distances in um from a point to each register
proc spare_distances {registers x y} {
  set distances {}
  foreach inst $registers {
    lassign [spare_center $inst] rx ry
    lappend distances [expr {(abs($rx - $x) + abs($ry - $y)) / double($::spare_units)}]
  }
  return $distances
}
