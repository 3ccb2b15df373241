# Scan flops in place of plain flops

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $settings::scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $settings::scan_enable_port]
  [$block findBTerm $settings::scan_enable_port] connect $enable_net
}

set swapped 0
set kept {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp $settings::scan_flop_pattern [$master getName]]} {
    if {[$master isSequential] && ![$master isBlock]} {
      lappend others "$name [$master getName]"
    }
    continue
  }
  if {[glob_match_any $settings::scan_exclude $name]} {
    lappend kept "$name [$master getName]"
    continue
  }

  set scan_name [regsub $settings::scan_flop_pattern [$master getName] $settings::scan_flop_replacement]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan flop $scan_name for $name is not in the libraries"
  }

  # The scan flop has two pins more than the plain one, so the instance is
  # rebuilt under its own name. SI stays open until the chains are stitched.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan flop $scan_name has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
global_connect

set report [open [file join $report_dir scan_swap.txt] w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach line $kept {
  puts $report "  kept $line"
}
puts $report "other_sequential [llength $others]"
foreach line $others {
  puts $report "  other $line"
}
close $report
puts "scan flops: $swapped swapped, [llength $kept] kept, [llength $others] other sequential cells"
