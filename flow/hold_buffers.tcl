# Hold buffers of a final database by the endpoint class that they serve

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc hold_buffer {inst} {
  return [string match "hold*" [$inst getName]]
}

# pins behind a chain of hold buffers
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[hold_buffer $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[sinks [$output getNet]]
      }
    } else {
      lappend found [list [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}

# where the chain starts, past hold and port buffers
proc source_class {net} {
  foreach bterm [$net getBTerms] {
    return "port [regsub {\[.*} [$bterm getName] {}]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[hold_buffer $inst] || [string match "input*" [$inst getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [source_class [$input getNet]]
        }
      }
    }
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
      return "SRAM output"
    }
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return "register"
    }
    return "logic"
  }
  return "undriven"
}

proc sink_class {master pin} {
  if {$master eq "port"} {
    return "output port"
  }
  if {[string match fakeram* $master]} {
    return "SRAM [regsub {_in.*} $pin {}]"
  }
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    return "partition pin"
  }
  if {[string match ICG* $master]} {
    return "clock gate $pin"
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return [expr {$pin eq "SI" ? "register scan input" : "register $pin"}]
  }
  return "logic"
}

# Each chain counts once, under its first buffer.
array set count {}
set total 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  incr total
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
    }
  }
  set classes {}
  foreach sink [sinks [[$inst getFirstOutput] getNet]] {
    lappend classes [sink_class {*}$sink]
  }
  incr count([list [source_class $input] [join [lsort -unique $classes] ", "]])
}

set report [open $::env(LAYOUT_REPORT) w]
puts $report [format "%d hold buffers in %s" $total $::env(LAYOUT_DB)]
puts $report [format "%7s  %-28s  %s" buffers from to]
foreach key [lsort -command {apply {{a b} {expr {$::count($b) - $::count($a)}}}} [array names count]] {
  lassign $key from to
  puts $report [format "%7d  %-28s  %s" $count($key) $from $to]
}
close $report
puts [exec cat $::env(LAYOUT_REPORT)]
