# Global route repairs slew, capacitance and hold, and leaves setup to the extracted database,
# because setup reads worse on global-route estimates than on extracted wires. The stock step calls
# this procedure for its timing repair.
proc repair_timing_helper {args} {
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$args -verbose
}

source $::env(FLOW_DIR)/wire_rc.tcl

# The tree's nets carry a double-spacing rule. With it, the incremental route after the repairs
# gave up the rule one clock net at a time for over 30 minutes to remove overflow, so the rule is
# taken off every net before the first route.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rule taken off $ndr_nets nets"

source $::env(FLOW_DIR)/block_diodes.tcl
place_block_diodes block_diode_
global_connect
detailed_placement
check_placement -verbose
