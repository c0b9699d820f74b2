source $::env(FLOW_DIR)/scan_replace.tcl
source $::env(FLOW_DIR)/tie_cells.tcl
