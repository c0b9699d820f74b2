source $::env(FLOW_DIR)/wire_rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# New buffers are made in the database and placed beside the driver of their net. The resizer's
# insert_buffer stops here on the parasitics of the tree builder's session (EST-0104).
proc add_buffer {net loads name {master_name ""}} {
  set block [ord::get_db_block]
  if {$master_name eq ""} {
    set master_name $::clock_branch_buffer
  }
  set master [[ord::get_db] findMaster $master_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [$driver getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc sink_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set ::clock_branch_buffer sg13g2_buf_8

# SRAM branches
set branch 0
set pins_by_net [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend pins_by_net $net_name [[$block findInst $inst_name] findITerm $pin_name]
}
dict for {net_name pins} $pins_by_net {
  add_buffer [$block findNet $net_name] $pins sram_clock_$branch
  incr branch
}
puts "SRAM clock branches: $branch"

# gate outputs
# The kit has one size of clock gate. A unit gate sits near its enable logic, and the tree below
# it can start a few hundred um away, which that gate drives with a slew of over 1 ns on routed
# wires. Such a gate gets a strong buffer beside it. A stage gate that drives its eight flops
# directly over 60 to 100 um read 249.7 ps of clock slew at the typical corner in the sign-off
# run of the first full pass (limit 150 ps), so the reach is 60 um.
set gate_reach [expr {round(60.0 * $dbu)}]
set gate_buffers 0
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
    continue
  }
  lassign [$gclk getAvgXY] found gate_x gate_y
  set farthest 0
  foreach load [sink_iterms [$gclk getNet]] {
    lassign [$load getAvgXY] found load_x load_y
    set farthest [expr {max($farthest, abs($load_x - $gate_x) + abs($load_y - $gate_y))}]
  }
  if {$farthest > $gate_reach} {
    add_buffer [$gclk getNet] [sink_iterms [$gclk getNet]] clock_gate_drive_$gate_buffers sg13g2_buf_16
    incr gate_buffers
  }
}
puts "clock gates given a drive buffer: $gate_buffers"

# Port budgets count from the mean clock arrival, which exists only once the tree is built, so
# the constraints are read again before balancing and timing repair.
set ::clock_tree_built 1
read_sdc $::env(ENSHI_SDC)

# axi_clk against core_clk
# The axi tree has fewer sinks and comes out earlier, so a chain of clock buffers is added at
# its root until the mean register arrivals at the slow corner lie within balance_target. The
# crossings are timed as synchronous paths, so this keeps their hold repair small. Each round
# adds as many buffers as the delay of the last round's buffers suggests.
set balance_target 0.1
set balance_step 0.09
set axi_root [[[$block findInst u_axi_clock_mux.u_cell] findITerm X] getNet]
set core_root [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]
proc clock_means {corners} {
  estimate_parasitics -placement
  set means {}
  foreach clock {core_clk axi_clk} {
    foreach corner $corners {
      dict set means $clock $corner [mean_clock_arrival $clock $corner]
    }
  }
  return $means
}
proc report_means {means} {
  puts [format "mean register clock arrival: core_clk %.3f, axi_clk %.3f ns slow; core_clk %.3f, axi_clk %.3f ns fast" \
    [dict get $means core_clk slow] [dict get $means axi_clk slow] \
    [dict get $means core_clk fast] [dict get $means axi_clk fast]]
}
set means [clock_means {slow fast}]
report_means $means
set added 0
while {1} {
  set difference [expr {[dict get $means core_clk slow] - [dict get $means axi_clk slow]}]
  if {abs($difference) <= $balance_target} {
    break
  }
  if {$added >= 40} {
    utl::error FLW 971 "axi_clk is still [format %.3f $difference] ns off core_clk after $added buffers."
  }
  set root [expr {$difference > 0 ? $axi_root : $core_root}]
  set count [expr {max(1, int(abs($difference) / $balance_step))}]
  for {set index 0} {$index < $count} {incr index} {
    add_buffer $root [sink_iterms $root] clock_balance_$added
    incr added
  }
  set previous $difference
  set means [clock_means slow]
  set moved [expr {abs($previous - ([dict get $means core_clk slow] - [dict get $means axi_clk slow]))}]
  if {$moved > 0.02 * $count} {
    set balance_step [expr {$moved / $count}]
  }
  puts [format "balance: %d buffers, %.3f ns apart at the slow corner" $added \
    [expr {[dict get $means core_clk slow] - [dict get $means axi_clk slow]}]]
}
set means [clock_means {slow fast}]
report_means $means

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# setup at the slow corner, hold at the fast one
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# tree, balance and repair buffers join the supply nets
global_connect
