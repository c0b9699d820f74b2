# Wire parasitics for the estimates of placement, tree and global route: the platform's values
# with resistance and capacitance of every routing layer and of the default wire scaled by
# WIRE_RC_SCALE. Vias keep the platform's resistance.
# In the first full pass (runs/clock_tree_route.rst) the worst path met setup on these estimates
# after the tree (+0.005 ns) and read -0.947 ns on extracted nominal wires and -1.549 ns in the
# sign-off run, which extracts the slow corner with maximum RC, about 11 % above nominal.
# Scaled estimates make repair buffer and size for long wires that the platform's values read
# as short.
source $::env(PLATFORM_DIR)/setRC.tcl
set wire_rc_scale $::env(WIRE_RC_SCALE)
set wire_rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $wire_rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance [expr {$r * $wire_rc_scale}] -capacitance [expr {$c * $wire_rc_scale}]
  } elseif {[regexp {^\s*set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
    set_wire_rc -$kind -resistance [expr {$r * $wire_rc_scale}] -capacitance [expr {$c * $wire_rc_scale}]
  }
}
close $wire_rc_file
puts "wire parasitics of the estimates scaled by $wire_rc_scale"
