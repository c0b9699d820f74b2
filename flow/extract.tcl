# Extraction of one stage's database in a session of its own: OpenRCX drops the wire patches that
# the router adds for the minimum-area rule, so no database is written after it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_STAGE).odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(ENSHI_SDC)
set_propagated_clock [all_clocks]

# The kit's extraction rules are nominal. The slow corner is timed with 12 % more capacitance and
# the fast one with 12 % less, the spread of the kit's other rule sets, by the capacitance unit
# of each corner's copy of the SPEF. (adjust_rc left OpenRCX's capacitances unchanged in a trial
# on the routed database.) In the ECO of 9c71163 this read -0.294 ns of setup, as sign-off did.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).spef
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE)_$corner.spef
  set handle [open $spef w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $handle
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
