# Nets that the extraction of the last ECO round splits are routed again: WIRES_INPUT (a stage
# name in the results folder) with the nets named in the file WIRES_NETS, one a line, is written
# as WIRES_OUTPUT. Their wires are taken off and the incremental global and detailed routers route
# them again, with no cell moved and the fill placed again; a net over the antenna ratio stops it.
# With no net named, the database is written unchanged. In release 1.5's last ECO round the router
# left tie_hi_82_out, a tie net to eight mask pins of an SRAM and their diodes, with a via inside a
# straight Metal2 segment of the net: the metal is joined, but the extraction split the net in two
# (scripts/spef_nets.py), and sign-off's parasitics check failed on it.
source $::env(SCRIPTS_DIR)/load.tcl
set stub $::env(RESULTS_DIR)/eco_constraints_later.sdc
set handle [open $stub w]
puts $handle "# flow/reroute_nets.tcl times nothing"
close $handle
load_design $::env(WIRES_INPUT).odb [file tail $stub]
set block [ord::get_db_block]

set handle [open $::env(WIRES_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
puts "nets to route again: [llength $names]"

if {$names ne {}} {
  remove_fillers
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 966 "No net $name to route again."
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "wires of $name taken off"
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(WIRES_OUTPUT).rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(WIRES_OUTPUT)_drc.rpt -verbose 1 -droute_end_iter 64
  filler_placement $::env(FILL_CELLS)
  global_connect
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/$::env(WIRES_OUTPUT)_antennas.log]
  if {$violations} {
    utl::error FLW 965 "$violations nets over the antenna ratio after routing again."
  }
}
orfs_write_db $::env(RESULTS_DIR)/$::env(WIRES_OUTPUT).odb
