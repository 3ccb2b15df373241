# Signal pins copied from another layout's DEF, shape for shape
#
# A drop-in variant of a level keeps the released pins. The pin placer would
# place them anew from the netlist, so the variant takes each signal pin's
# layer, box, placement status and place from the released DEF instead.
# Supply pins are left to the power grid. Every signal port of the design must
# be found in the DEF, and every pin of the DEF in the design.

proc copy_pins_from_def {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set handle [open $path]
  set text [read $handle]
  close $handle

  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
    error "pins from $path: no UNITS line"
  }
  set scale [expr {double($units) / $def_units}]
  set begin [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$begin < 0 || $end < 0} {
    error "pins from $path: no PINS section"
  }
  # one statement a pin, from '- NAME' to ';'
  set copied 0
  set seen [dict create]
  foreach statement [split [string range $text [string first ";" $text $begin]+1 $end] ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {![regexp {^- (\S+) } $statement -> name]} {
      error "pins from $path: cannot read '$statement'"
    }
    if {[regexp {\+ USE (POWER|GROUND)} $statement]} {
      continue
    }
    set name [string map {\\ ""} $name]
    set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement]
    if {![regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> status x y orient]} {
      error "pins from $path: pin $name has no place"
    }
    if {$orient ne "N" || [llength $shapes] == 0} {
      error "pins from $path: pin $name is not one or more shapes in orientation N"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins from $path: the design has no port $name"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach {- layer_name x1 y1 x2 y2} $shapes {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "pins from $path: pin $name is on an unknown layer $layer_name"
      }
      odb::dbBox_create $bpin $layer \
        [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
        [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    }
    # The database keeps a fixed pin as FIRM and writes it to DEF as FIXED.
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM COVER COVER} $status]
    dict set seen $name 1
    incr copied
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $seen [$bterm getName]]} {
      error "pins from $path: port [$bterm getName] has no pin there"
    }
  }
  puts "pins: $copied signal pins copied from $path"
}
