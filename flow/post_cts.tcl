source $::env(FLOW_DIR)/wire_rc.tcl

source $::env(FLOW_DIR)/clock_tree.tcl

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# setup at the slow corner, hold at the fast one
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# tree, balance and repair buffers join the supply nets
global_connect
