# Global route repairs slew, capacitance and hold, and leaves setup to the extracted database,
# because setup reads worse on global-route estimates than on extracted wires. The stock step calls
# this procedure for its timing repair.
proc repair_timing_helper {args} {
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$args -verbose
}

source $::env(FLOW_DIR)/wire_rc.tcl
