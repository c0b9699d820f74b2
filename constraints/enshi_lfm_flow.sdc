# The flow reads a copy of this file from its results folder, so the mission file is found from
# the project root.

# Implementation times the functional clocks through the multiplexers, as in mission mode.
set_case_analysis 0 [get_ports test_mode]

# scan_en and bist_en stay free here, so the flow also repairs the paths between chained scan
# flops and the bist request path, which only the shift and bist modes time at sign-off.
source $::env(PROJECT_ROOT)/constraints/enshi_lfm_mission.sdc

# bist request, register bus budget
set_input_delay {*}$axi_outside -max 8.7 [get_ports bist_en]
set_input_delay {*}$axi_outside -min 0.0 [get_ports bist_en]

# Implementation holds every transition to half the kit's table limit. On extracted wires of the
# routed block of the first full pass, a small gate that drives the line stream to the window
# read 2.85 ns at the slow corner against the estimates of placement, above the 2.5 ns that its
# tables reach. The margin makes placement and global route buffer such nets.
set_max_transition 1.25 [current_design]
