# Each rail enters at five TopMetal2 pins on the north edge. A pin sits over a TopMetal1 strap of
# its net, which runs out to the die edge, and drops onto it through one TopVia2 array.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set strap_layer [$tech findLayer TopMetal1]
set pin_layer [$tech findLayer TopMetal2]
set pin_count 5

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  set straps {}
  set pin_via NULL
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1"} {
          set pin_via $via
        }
      } elseif {[$sbox getTechLayer] eq $strap_layer && [$sbox yMax] == [$die yMax]} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  if {[llength $straps] < $pin_count || $pin_via eq "NULL"} {
    utl::error FLW 930 "$net_name has [llength $straps] TopMetal1 straps at the north edge, $pin_count needed."
  }
  set straps [lsort -integer -index 0 $straps]

  # pdngen pins every strap that reaches the die edge, and only the north pins are kept
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  set swire [odb::dbSWire_create $net ROUTED]
  set y_top [$die yMax]
  set y_bottom [$core yMax]
  for {set i 0} {$i < $pin_count} {incr i} {
    set index [expr {round($i * ([llength $straps] - 1) / double($pin_count - 1))}]
    lassign [lindex $straps $index] x_left x_right
    odb::dbSBox_create $swire $pin_layer $x_left $y_bottom $x_right $y_top STRIPE
    odb::dbSBox_create $swire $pin_via [expr {($x_left + $x_right) / 2}] [expr {($y_bottom + $y_top) / 2}] STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pin_layer $x_left $y_bottom $x_right $y_top
    $bpin setPlacementStatus FIRM
    puts [format "  %s pin %d at x %.2f to %.2f um" $net_name $i [expr {$x_left / double($dbu)}] [expr {$x_right / double($dbu)}]]
  }
}
