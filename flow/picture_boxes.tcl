# Writes the outline of a placed database as one box a line, "kind x1 y1 x2 y2" in um, for
# picture.py. A standard cell's kind is its unit, the first part of its name.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_BOXES) w]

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
    set kind other
    regexp {^(u_[a-z_]+)\.} [$inst getName] -> kind
    put_box $out $kind [$inst getBBox]
  }
}
close $out
