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

# The south pins stay clear of the statistics SRAMs in the south-west corner.
set south_start [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < ([$die yMin] + [$die yMax]) / 2} {
    set south_start [expr {max($south_start, [[$inst getBBox] xMax])}]
  }
}
set south_start [expr {($south_start + 20 * $dbu) / double($dbu)}]
set south_end [expr {([$die xMax] - 20 * $dbu) / double($dbu)}]

# The stream pins face the lower line pairs, so that the front end and the output stage are drawn
# into the strips beside the line stacks.
proc pair_span {pattern} {
  set block [ord::get_db_block]
  set low ""
  set high ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
  }
  if {$low eq ""} {
    utl::error FLW 920 "No SRAM matches $pattern."
  }
  set dbu [$block getDbUnitsPerMicron]
  return [format "%.3f-%.3f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

set west_span [pair_span {u_lb1[ab]\.u_macro$}]
set east_span [pair_span {u_lb3[ab]\.u_macro$}]

puts "pins: [llength $west_pins] west at $west_span um, [llength $east_pins] east at $east_span um,\
  [llength $south_pins] south from [format %.1f $south_start] um"
set_io_pin_constraint -pin_names $west_pins -region left:$west_span
set_io_pin_constraint -pin_names $east_pins -region right:$east_span
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_start-$south_end
