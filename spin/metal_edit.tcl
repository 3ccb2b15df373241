# Netlist edit of the metal spin on the routed base: the rewire's pins are
# moved and every wire is kept as it is. The routing stage then cuts and
# joins the touched nets (spin/metal_wiring.py).

source [file join [file dirname [info script]] .. flow common.tcl]

read_libraries
read_db $::env(METAL_START)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc metal_object {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "metal edit: no [string tolower $kind] $name in the base"
}

# pins that each net loses and gains, with their boxes in database units
set changes {}

proc metal_note {kind net iterm} {
  if {[$net getSigType] in {POWER GROUND}} {
    error "metal edit: a supply net ([$net getName]) may not change"
  }
  set box [$iterm getBBox]
  lappend ::changes [list $kind [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc metal_create_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "metal edit: net $name exists already"
  }
  odb::dbNet_create $::block $name
  lappend ::changes [list created $name]
}

# Spares and their tie nets are kept from repair in the base; each edit lifts
# that for its moment and puts it back.
proc metal_edit {inst net script} {
  set inst_kept [$inst isDoNotTouch]
  set net_kept [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$net_kept} {
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  $inst setDoNotTouch $inst_kept
  if {$net_kept} {
    $net setDoNotTouch 1
  }
}

proc metal_iterm {inst_name pin} {
  set inst [metal_object Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal edit: no pin $inst_name/$pin"
  }
  return $iterm
}

proc metal_disconnect {inst_name pin} {
  set iterm [metal_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    metal_note removed $net $iterm
    metal_edit [$iterm getInst] $net {$iterm disconnect}
  }
}

proc metal_connect {inst_name pin net_name} {
  set iterm [metal_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "metal edit: $inst_name/$pin is still on [[$iterm getNet] getName]"
  }
  set net [metal_object Net $net_name]
  metal_edit [$iterm getInst] $net {$iterm connect $net}
  metal_note added $net $iterm
}

source $::env(METAL_PATCH)

# every pin of each touched net after the edit, with its box
set touched {}
foreach change $changes {
  dict set touched [lindex $change 1] 1
}
foreach name [dict keys $touched] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    lappend changes [list pin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set file [open [file join $::env(METAL_EDIT_DIR) changes.txt] w]
foreach change $changes {
  puts $file $change
}
close $file
write_def [file join $::env(METAL_EDIT_DIR) edited.def]
puts "metal edit: [llength $changes] changes written"
