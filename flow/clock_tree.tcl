set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/clock_cells.tcl

proc sink_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# SRAM branches
set branch 0
set pins_by_net [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend pins_by_net $net_name [[$block findInst $inst_name] findITerm $pin_name]
}
dict for {net_name pins} $pins_by_net {
  add_buffer [$block findNet $net_name] $pins sram_clock_$branch sg13g2_buf_8
  incr branch
}
puts "SRAM clock branches: $branch"

# gate outputs
# The kit has one size of clock gate. A unit gate sits near its enable logic, and the tree below
# it can start a few hundred um away, which that gate drives with a slew of over 1 ns on routed
# wires. Such a gate gets a buffer beside it. A stage gate that drives its eight flops directly
# over 60 to 100 um read 249.7 ps of clock slew at the typical corner in the sign-off run of the
# first full pass (limit 150 ps), so the reach is 60 um.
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
# the constraints are read again before sizing and balancing.
set ::clock_tree_built 1
read_sdc $::env(ENSHI_SDC)
estimate_parasitics -placement

# clock roots
set ::clock_roots [dict create]
foreach {clock mux} {core_clk u_core_clock_mux.u_cell axi_clk u_axi_clock_mux.u_cell} {
  dict set ::clock_roots $clock [[[$block findInst $mux] findITerm X] getNet]
}

# Buffers of the clock network below a net, with the number of cells above each. Dummy loads,
# whose outputs drive nothing, are left out.
proc clock_buffers {net depth} {
  set found {}
  foreach iterm [sink_iterms $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found [list $inst $depth]
      }
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend found {*}[clock_buffers $output [expr {$depth + 1}]]
    }
  }
  return $found
}

proc load_slew {inst} {
  set slew 0.0
  set net [sta::find_net [[[$inst findITerm X] getNet] getName]]
  foreach pin [sta::net_load_pins $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# buffer sizes
# Every buffer of the tree gets the smallest size that keeps the transition at its loads within
# CLOCK_LEAF_SLEW where it drives registers alone, and within CLOCK_TRUNK_SLEW where it drives
# other buffers or gates, at the slow corner. The trunk's tighter limit keeps its stages fast,
# because every ps of latency below a gate is a ps of the gate's enable budget and of derated
# clock path. The deepest buffers are sized first, so that each buffer above sees the input
# capacitance of the sizes below it. A new size drops the estimate of the net at the buffer's
# input, so the wires are estimated again before each level.
proc is_leaf {inst} {
  foreach iterm [sink_iterms [[$inst findITerm X] getNet]] {
    set load [$iterm getInst]
    if {[is_clock_gate $load] || [is_buffer $load]} {
      return 0
    }
  }
  return 1
}

set sizes $::env(CLOCK_TREE_BUFFERS)
set levels [dict create]
dict for {clock root} $::clock_roots {
  foreach entry [clock_buffers $root 0] {
    dict lappend levels [lindex $entry 1] [lindex $entry 0]
  }
}
set resized [dict create]
foreach depth [lsort -integer -decreasing [dict keys $levels]] {
  estimate_parasitics -placement
  foreach inst [dict get $levels $depth] {
    set limit [expr {[is_leaf $inst] ? $::env(CLOCK_LEAF_SLEW) : $::env(CLOCK_TRUNK_SLEW)}]
    set cell [get_cells [$inst getName]]
    foreach size $sizes {
      if {[[$inst getMaster] getName] ne $size} {
        replace_cell $cell [lindex [get_lib_cells */$size] 0]
      }
      if {[load_slew $inst] <= $limit} {
        break
      }
    }
    dict incr resized [[$inst getMaster] getName]
  }
}
estimate_parasitics -placement
puts "clock tree buffers sized: [lsort -stride 2 -index 0 $resized]"

# branch delays
# Each gate's clock pin and each register branch's head is a branch of the tree. A branch whose
# registers arrive earlier than the clock's target by more than CLOCK_BALANCE_TOLERANCE at the
# slow corner gets a short chain of CLOCK_DELAY_CELLS ahead of its gate or head. The branches are
# taken from the root down, so that a unit's own branches are measured after its gate's delay.
# The target is the mean register arrival of core_clk, and axi_clk is brought to core_clk's mean
# at the end.
proc branch_sinks {net} {
  set found {}
  foreach iterm [sink_iterms $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      lappend found [$inst findITerm CLK]
    } elseif {[$inst getName] in $::clock_branches} {
      lappend found [$inst findITerm A]
    } elseif {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[branch_sinks [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc output_net {inst} {
  if {[is_clock_gate $inst]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm X] getNet]
}

proc registers_below {inst} {
  set found {}
  foreach iterm [sink_iterms [output_net $inst]] {
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      continue
    }
    if {[is_clock_gate $load] || ([is_buffer $load] && [output_net $load] ne "NULL")} {
      lappend found {*}[registers_below $load]
    } elseif {[[$load getMaster] isSequential]} {
      lappend found $iterm
    }
  }
  return $found
}

proc register_arrivals {} {
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrivals [sta::sta_to_db_pin $pin] [expr {1e9 * [dict get $corners slow]}]
    }
  }
  return $arrivals
}

proc mean_arrival {arrivals iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    if {[dict exists $arrivals $iterm]} {
      set sum [expr {$sum + [dict get $arrivals $iterm]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc insert_delay {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  set box [[$iterm getInst] getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
}

# Cells are chosen largest first by their delay at the slow corner with a light load and a
# transition of 0.1 ns, from the kit's Liberty. Each round measures the branches again, so that
# the next one makes up what the nominal delays missed.
set delay_cells $::env(CLOCK_DELAY_CELLS)
set ::cell_delay [dict create sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.31 sg13g2_dlygate4sd1_1 0.23]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set ::delay_count 0
proc delay_branches {nets target tolerance cells} {
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [register_arrivals]
    set added 0
    foreach net $nets {
      foreach iterm [branch_sinks $net] {
        set inst [$iterm getInst]
        set registers [registers_below $inst]
        if {$registers eq {}} {
          continue
        }
        set deficit [expr {$target - [mean_arrival $arrivals $registers]}]
        while {$deficit > $tolerance} {
          set chosen [lindex $cells end]
          foreach cell $cells {
            if {[dict get $::cell_delay $cell] <= $deficit + $tolerance} {
              set chosen $cell
              break
            }
          }
          insert_delay $iterm $chosen clock_delay_$::delay_count
          incr ::delay_count
          incr added
          set deficit [expr {$deficit - [dict get $::cell_delay $chosen]}]
        }
      }
    }
    if {$added == 0} {
      return
    }
  }
}

proc gate_nets {nets} {
  set below {}
  foreach net $nets {
    foreach iterm [branch_sinks $net] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        lappend below [output_net $inst]
      }
    }
  }
  return $below
}

proc clock_mean {clock} {
  return [expr {1e9 * [dict get [lindex [::clock_arrival::measure $clock] 2] slow]}]
}

# Delays raise the mean, which leaves the earliest branches short of it again, so core_clk is
# balanced again to its new mean, three times at most. Every pass moves the target towards the
# latest branches, which delay can't bring forward.
estimate_parasitics -placement
set target [clock_mean core_clk]
for {set pass 0} {$pass < 3} {incr pass} {
  set nets [list [dict get $::clock_roots core_clk]]
  while {$nets ne {}} {
    delay_branches $nets $target $tolerance $delay_cells
    set nets [gate_nets $nets]
  }
  set previous $target
  set target [clock_mean core_clk]
  puts [format "core_clk branches delayed to %.3f ns: %d cells, mean %.3f ns" $previous $::delay_count $target]
  if {$target - $previous < $tolerance / 2} {
    break
  }
}
set nets [list [dict get $::clock_roots axi_clk]]
while {$nets ne {}} {
  delay_branches $nets $target $tolerance $delay_cells
  set nets [gate_nets $nets]
}
puts [format "axi_clk branches delayed to %.3f ns: %d cells" $target $::delay_count]
estimate_parasitics -placement
puts [format "mean register clock arrival at the slow corner: core_clk %.3f, axi_clk %.3f ns" \
  [clock_mean core_clk] [clock_mean axi_clk]]
