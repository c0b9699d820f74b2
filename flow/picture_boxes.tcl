# Writes the outline of a placed database as one box a line, "kind x1 y1 x2 y2" in um, for
# picture.py. A standard cell's kind is its unit from the table of scripts/cell_classes.py.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_BOXES) w]

# unit of every cell
set table [open $::env(PICTURE_UNITS)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  set unit([lindex $fields 0]) [lindex $fields 1]
}
close $table

proc put_box {out kind box} {
  puts $out [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

put_box $out die [$block getDieArea]
put_box $out core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  put_box $out [expr {[$blockage isSoft] ? "soft_blockage" : "blockage"}] [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box $out sram [$inst getBBox]
  } elseif {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  } elseif {[$inst isPlaced]} {
    # the database escapes brackets in names, the table does not
    set name [string map {\\ ""} [$inst getName]]
    if {![info exists unit($name)]} {
      utl::error FLW 930 "$name has no unit in $::env(PICTURE_UNITS)."
    }
    put_box $out $unit($name) [$inst getBBox]
  }
}
close $out
