source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# A net that takes the name of a cell makes a written netlist declare one name twice, and its
# SPEF nodes read as pins of that cell. Databases from before the post-tree hook named its nets
# apart have such nets.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_out
    incr renamed
  }
}
puts "ECO: $renamed nets renamed apart from their cells"

# Global-route estimates read setup worse than the extracted wires, so setup is repaired here, on
# the routed database, with the constraints read again for the built tree.
set ::clock_tree_built 1
read_sdc $::env(ENSHI_SDC)
set_propagated_clock [all_clocks]

# The kit's extraction rules are nominal. Without a sign-off run's parasitics, the slow corner
# is timed with 12 % more capacitance and the fast one with 12 % less, the spread of the kit's
# other rule sets, by the capacitance unit of each corner's copy of the SPEF. (adjust_rc left
# OpenRCX's capacitances unchanged in a trial on the routed database.)
proc extract_wires {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/$name.spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/${name}_$corner.spef
    set handle [open $spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
    read_spef -corner $corner $spef
  }
}

# parasitics of a sign-off run where ECO_SPEF_DIR names its folder, else own extraction
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner {slow fast} {
    set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $spef] != 1} {
      utl::error FLW 973 "ECO: no single $corner SPEF in $::env(ECO_SPEF_DIR)."
    }
    read_spef -corner $corner [lindex $spef 0]
  }
  puts "ECO: parasitics of $::env(ECO_SPEF_DIR)"
} else {
  extract_wires 5_4_eco_before
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# cells as routed: master, location and the net on each pin, since pin swapping moves a net
# to another pin of the same cell
proc cell_state {inst} {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental
# Design repair is left out here. It counts antenna diodes as fanout, and in the first ECO run
# of 67e36e2 it buffered ten such nets with buf_1 cells. One of them, routed, drove 0.304 pF at
# 1.9 ns into a path of the statistics unit that went from +0.28 to -0.71 ns. Lifting the SDC's
# fanout limit did not stop it, since the kit's Liberty sets its own.
# Setup is repaired by sizing and pin swaps only. On the routed database of 96b457a buffer
# removal stopped OpenROAD with signal 11 (Resizer::stitchTrees under UnbufferMove), and on that
# of 67e36e2 every buffering move failed (RSZ-0075) until one stopped the run with RSZ-0074
# (no tree from the global routes of a net).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Only new and changed cells may move: the rest are locked while the placer legalizes, so that
# no routed net loses a pin position without losing its wires too.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router keeps the wires of a net whose pins did not move, so every net of a new, resized,
# moved or pin-swapped cell loses its wires here and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set state [cell_state $inst]
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# A removed cell leaves wires to its old pins on the nets that it had.
dict for {name state} $routed {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  foreach net_name [lrange $state 3 end] {
    set net [$block findNet $net_name]
    if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net_name $net
    }
  }
}
# The first route's wires into SRAM pins end off the routing grid, and the router stops on them
# with DRT-1010 (non-orthogonal wire) when it reads them back (runs/clock_tree_route.rst), so
# every net with an SRAM pin is routed again too.
set sram_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr sram_nets
    }
  }
}
puts "ECO: $sram_nets nets with an SRAM pin routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 64]
detailed_route {*}$route_args

# rerouted long nets can break the antenna rule again
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

extract_wires 5_4_eco_after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
