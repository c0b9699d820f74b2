# globally placed design: legal macros and connected supplies
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

# macros inside the core, fixed, and apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  puts "FAIL macros: [llength $macros] found, 10 expected"
  incr failures
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "FAIL macro $name: placement status [$inst getPlacementStatus]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name: outside the core"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "FAIL macros $name and [$other getName] overlap"
      incr failures
    }
  }
}

# every supply pin on its net, and the grid in one piece (cells are not legalized yet)
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL power grid $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "CHECK FAIL: $failures problems"
  exit 1
}
puts "CHECK PASS: [llength $macros] macros legal, supplies connected"
