source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/tie_cells.tcl
