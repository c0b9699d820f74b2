# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Straps of 6 um every 90 um cover 6.7 % of the core for each rail on both top metals.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -spacing 39.0 -pitch 90.0 -offset 20.0 \
  -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -spacing 39.0 -pitch 90.0 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAM supplies are upright Metal4 bars at one short edge. Metal5 stripes across the whole
# macro pick them up and meet the TopMetal1 straps above.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $srams] -voltage_domains CORE \
  -halo {5 5 5 5}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.4 -spacing 7.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
