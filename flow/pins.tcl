set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match s_axis_* $name]} {
    lappend west_pins $name
  } elseif {[string match m_axis_* $name]} {
    lappend east_pins $name
  } else {
    lappend south_pins $name
  }
}

# The south pins start east of the statistics pair in the south-west corner.
set south_start [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_ts[01][./]u_macro$} [$inst getName]]} {
    set south_start [expr {max($south_start, [[$inst getBBox] xMax])}]
  }
}
set south_start [expr {($south_start + 20 * $dbu) / double($dbu)}]
set south_end [expr {([$die xMax] - 20 * $dbu) / double($dbu)}]
set east_end [expr {([$die yMax] - [$die yMin]) / 2.0 / $dbu}]

puts "pins: [llength $west_pins] west, [llength $east_pins] east below [format %.1f $east_end] um,\
  [llength $south_pins] south from [format %.1f $south_start] um"
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:0-$east_end
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_start-$south_end
