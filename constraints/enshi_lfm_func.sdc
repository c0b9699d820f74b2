# Mission mode holds the clock multiplexers on the functional clocks, so scan_clk reaches no register.
set_case_analysis 0 [get_ports test_mode]

# Mission mode keeps every scan flop on its functional data input.
set_case_analysis 0 [get_ports scan_en]

# Mission mode runs with the memory test off, so the bist request flop holds its value.
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] enshi_lfm_mission.sdc]
