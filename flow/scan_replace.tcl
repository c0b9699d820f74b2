# scan_replace runs ahead of the power grid, because on this kit it crashes once the grid is built.
scan_replace

set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr plain_flops
  }
}
puts "scan replacement: $scan_flops scan flops, $plain_flops plain flops left"
if {$plain_flops > 0} {
  utl::error FLW 920 "$plain_flops flops have no scan twin."
}
