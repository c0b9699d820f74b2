utl::set_metrics_stage "placerepair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 2_floorplan.sdc

set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# slew, capacitance and fanout on the scaled estimates
# The flow's constraints hold test_mode at 0, and the resizer leaves a net under case analysis
# alone, so in the first full pass test_mode reached the test enable of every clock gate
# unbuffered (2,018 pins, up to 24.28 ns at sign-off). The case analysis is lifted for this
# repair only, which then buffers test_mode like any other input.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
set test_mode_loads [llength [[[ord::get_db_block] findNet test_mode] getITerms]]
puts "test_mode drives $test_mode_loads pins after design repair"
if {$test_mode_loads > 8} {
  utl::error FLW 972 "test_mode still drives $test_mode_loads pins after design repair."
}

# setup only
# The clocks are still ideal, so hold is left to the repair after the tree. A hold repair here
# strings delay buffers onto paths whose skew the tree will change anyway.
repair_timing_helper -setup

# The rebuffer move can string dozens of single-load buffers in series on one path and then
# stop on it. Such chains are taken out (flow/rebuffer_chains.tcl), and the second pass may only
# size, swap, clone and split.
source $::env(FLOW_DIR)/rebuffer_chains.tcl
set chained [rebuffer_chains]
puts "rebuffer chains: [llength $chained] buffers"
if {$chained ne {}} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split
}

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
