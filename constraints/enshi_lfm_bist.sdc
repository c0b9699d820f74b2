# The memory test runs on the functional clocks, so the clock multiplexers are held as in mission mode.
set_case_analysis 0 [get_ports test_mode]

# The memory test keeps every scan flop on its functional data input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] enshi_lfm_mission.sdc]

# bist request, register bus budget
set_input_delay {*}$axi_outside -max 8.7 [get_ports bist_en]
set_input_delay {*}$axi_outside -min 0.0 [get_ports bist_en]
