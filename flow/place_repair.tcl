utl::set_metrics_stage "placerepair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 2_floorplan.sdc

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# setup only
# The clocks are still ideal, so hold is left to the repair after the tree. A hold repair here
# strings delay buffers onto paths whose skew the tree will change anyway.
repair_timing_helper -setup

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
utl::info FLW 960 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_metrics 3 "place repair" true false

# repair buffers join the supply nets
global_connect

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
