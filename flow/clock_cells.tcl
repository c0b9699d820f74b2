# Clock cells made in the database, for the tree stage (flow/clock_tree.tcl) and the ECO rounds
# (flow/eco.tcl).

# A new buffer or delay cell is made in the database and placed beside the driver of its net. The
# resizer's insert_buffer stops on the parasitics of the tree builder's session (EST-0104).
proc add_buffer {net loads name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [$driver getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}
