# One ECO round on the routed database: ECO_INPUT (a stage name in the results folder) with the
# parasitics ECO_SPEF_SLOW and ECO_SPEF_FAST is repaired in ECO_MODE and written as ECO_OUTPUT.
# The parasitics come from files, a sign-off run's or flow/extract.tcl's, because OpenRCX in this
# session would drop the router's minimum-area patches from the database written here: in the
# sign-off run of 9c71163, whose ECO extracted before it wrote, routing found 9,884 minimum-area
# misses on Metal2 to Metal4 and DRC 51,890 (M2.d, M3.d, M4.d).
#   func: rebuffer chains out, the two clock trees balanced at their roots, far clock sinks on a copy of their leaf buffer, repeaters of
#         heavily loaded SRAM outputs moved towards them, weak drivers of slow transitions sized
#         up, then setup by sizing and pin swaps, and hold, in the flow's constraints (func, with
#         scan_en and bist_en free), at the slow and fast corners
#   shift: hold only, in the shift mode's constraints, whose register ports count from the
#         core_clk tree's mean arrival (the func rounds time them from the axi_clk tree's), at
#         the fast corner alone
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/rebuffer_chains.tcl
source $::env(FLOW_DIR)/block_diodes.tcl
source $::env(FLOW_DIR)/clock_cells.tcl
set mode $::env(ECO_MODE)
set round $::env(ECO_OUTPUT)
if {$mode ni {func shift}} {
  utl::error FLW 974 "ECO: mode $mode is neither func nor shift."
}

# The mode's constraints are read alone: a port's input delay with a reference pin can't be
# replaced, so the routed stage's SDC is not read first.
set stub $::env(RESULTS_DIR)/eco_constraints_later.sdc
set handle [open $stub w]
puts $handle "# flow/eco.tcl reads the constraints of its mode after the database"
close $handle
load_design $::env(ECO_INPUT).odb [file tail $stub]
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

# The shift round loads the fast corner alone (CORNERS=fast from the Makefile), as sign-off times
# one corner in each session. The parasitics are read before the constraints as well as after
# them, because at_mean_arrival picks the ports' reference register from the arrivals at the time
# it is sourced. Sourced on bare wires in the shift round of the fifth pass (8b70099), it gave
# hold +0.071 ns where sign-off found -0.036 ns on s_axil_wdata[14]; read this way, the next
# shift round started from -0.036 ns.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    set spef $::env(ECO_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
      utl::error FLW 973 "ECO: no $corner SPEF $spef."
    }
    read_spef -corner $corner $spef
  }
}
read_parasitics
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(ENSHI_SDC)
} else {
  read_sdc $::env(PROJECT_ROOT)/constraints/enshi_lfm_shift.sdc
}
set_propagated_clock [all_clocks]
read_parasitics
puts "ECO $round ($mode): corners $::env(CORNERS), parasitics of [lmap corner $::env(CORNERS) {set ::env(ECO_SPEF_[string toupper $corner])}]"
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
# Nets of new, resized, moved or pin-swapped cells, and the nets that removed cells had.
proc touched_nets {routed} {
  set block [ord::get_db_block]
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
  return $touched
}

proc destroy_wires {touched} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [cell_state $inst]
}

# Register clock pins slower than the limit at either corner are relieved on their leaf net. The
# leaf's sinks farther than reach from its driver are grouped around the farthest one (each group
# within reach of its seed), and each group gets a copy of the leaf's buffer at its centre, driven
# from the same net as that buffer, so that the sinks keep their level of the tree and their
# latency stays near the tree's mean. Where the net above has no room for another load under the
# fanout limit, or the leaf's driver is no buffer, the group gets a new buffer below the leaf
# instead, one level deeper. The tree stage's clustering leaves leaves of a few registers that span
# up to 1,100 um of the die (up to 0.93 ns at slow on the fill stage's extraction of 855bcd3). In
# the fourth pass (0abf621) every group had a buffer one level deeper, and the second round split
# such a buffer's net again: u_window.slot_pointer then sat 0.85 ns after the tree's mean at slow,
# over sign-off's port-skew limit of 0.5 ns. Copies placed midway between the buffer above and
# the sinks (5330cc9) left four register clock pins at 197 ps at typical, over the 150 ps limit.
proc relieve_slow_clock_sinks {limit reach fanout_limit prefix} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set copies 0
  set deeper 0
  dict for {net_name net} $nets {
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    lassign [$driver getAvgXY] found driver_x driver_y
    # The tree's dummy loads (clkload cells, whose outputs drive nothing) stay with the leaf's
    # buffer and are not sinks. In the fifth pass (8b70099) three leaf buffers kept only their
    # dummy loads after their registers went to copies.
    set remaining {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set driven 0
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set driven 1
        }
      }
      if {$driven || [[[$iterm getInst] getMaster] isBlock]} {
        lappend remaining $iterm
      } else {
        lappend dummies [$iterm getInst]
      }
    }
    # groups of sinks beyond reach, each around the farthest sink left
    set groups {}
    while 1 {
      set seed {}
      set far $reach
      foreach iterm $remaining {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
        if {$distance > $far} {
          set far $distance
          set seed $iterm
        }
      }
      if {$seed eq {}} {
        break
      }
      lassign [$seed getAvgXY] found seed_x seed_y
      set group {}
      set left {}
      foreach iterm $remaining {
        lassign [$iterm getAvgXY] found x y
        if {(abs($x - $seed_x) + abs($y - $seed_y)) / 1000.0 <= $reach} {
          lappend group $iterm
        } else {
          lappend left $iterm
        }
      }
      lappend groups $group
      set remaining $left
    }
    set master [$driver_inst getMaster]
    set input [$driver_inst findITerm A]
    set parent [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set is_buffer [expr {$parent ne "NULL" && [regexp {^sg13g2_buf_[0-9]+$} [$master getName]]}]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      set centre_x [expr {round($sum_x / $count)}]
      set centre_y [expr {round($sum_y / $count)}]
      if {$is_buffer && $remaining eq {} && $group eq [lindex $groups end]} {
        # Every sink is far: the leaf's own buffer moves to the last group, and its dummy loads
        # move with it. Destroyed instead, after the incremental global route had started, they
        # stopped repair_antennas with signal 11 in a trial of this round (dbInst::getBBox).
        $driver_inst setLocation $centre_x $centre_y
        foreach dummy $dummies {
          $dummy setLocation $centre_x $centre_y
        }
        puts "ECO: [$driver_inst getName] moved to its $count far sinks of $net_name with [llength $dummies] dummy loads"
        continue
      }
      set name ${prefix}_clock_[expr {$copies + $deeper}]
      set loads 0
      if {$is_buffer} {
        foreach iterm [$parent getITerms] {
          if {![$iterm isOutputSignal]} {
            incr loads
          }
        }
      }
      if {$is_buffer && $loads < $fanout_limit} {
        set buffer [odb::dbInst_create $block $master $name]
        [$buffer findITerm A] connect $parent
        incr copies
        set kind "a copy of [$driver_inst getName]"
      } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        [$buffer findITerm A] connect $net
        set centre_x [expr {round(($driver_x + $centre_x) / 2)}]
        set centre_y [expr {round(($driver_y + $centre_y) / 2)}]
        incr deeper
        set kind "a new buffer one level deeper"
      }
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      $buffer setLocation $centre_x $centre_y
      $buffer setPlacementStatus PLACED
      puts "ECO: $count sinks of $net_name on $kind, $name"
    }
  }
  puts "ECO: $copies leaf buffers copied, $deeper buffers one level deeper"
  return [expr {$copies + $deeper}]
}

# A buffer or gate whose output net carries a transition over the limit at either corner is
# replaced by the next drive strength of its kind. The ECO runs no design repair (see below), and
# in the sign-off run of 9c71163 the test-enable net of one clock gate read 2.657 ns against the
# kit's 2.507 ns behind a single-drive buffer.
proc larger_master {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> kind size]} {
    return {}
  }
  set larger {}
  foreach lib_cell [get_lib_cells */${kind}_*] {
    set other [get_property $lib_cell name]
    if {[regexp "^${kind}_(\[0-9\]+)\$" $other -> other_size] && $other_size > $size
        && ($larger eq {} || $other_size < [lindex $larger 1])} {
      set larger [list $other $other_size]
    }
  }
  return [lindex $larger 0]
}

proc size_up {cell reason} {
  set larger [larger_master $cell]
  if {$larger eq {}} {
    return 0
  }
  set master [get_property $cell ref_name]
  replace_cell $cell [lindex [get_lib_cells */$larger] 0]
  puts "ECO: [get_full_name $cell] $master to $larger for $reason"
  return 1
}

proc upsize_slow_drivers {limit} {
  set sized 0
  set seen [dict create]
  foreach pin [get_pins */*] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    foreach driver $drivers {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_property $cell full_name]
      if {[dict exists $seen $cell_name]} {
        continue
      }
      dict set seen $cell_name 1
      incr sized [size_up $cell "[format %.3f $slew] ns at [get_full_name $pin]"]
    }
  }
  return $sized
}

# A signal net that carries more than the given share of its driver's capacitance limit at either
# corner has its driver sized up. The limits are the smallest max_capacitance of each cell in the
# slow Liberty, or the library's default for a cell that gives none. In the fifth pass (8b70099) one sg13g2_inv_1 on the register
# file's event flags drove 322.9 fF at sign-off against its 300 fF.
proc capacitance_limits {} {
  set limits [dict create]
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match *stdcell* [file tail $file]]} {
      continue
    }
    set channel [open $file]
    set default Inf
    set cell {}
    while {[gets $channel line] >= 0} {
      if {[regexp {default_max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        dict set limits $cell Inf
      } elseif {$cell ne {} && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
        dict set limits $cell [expr {min($value, [dict get $limits $cell])}]
      }
    }
    close $channel
    dict for {cell limit} $limits {
      if {$limit == Inf} {
        dict set limits $cell $default
      }
    }
  }
  if {[dict size $limits] == 0} {
    utl::error FLW 976 "ECO: no capacitance limits read from $::env(SLOW_LIB_FILES)."
  }
  return $limits
}

proc upsize_loaded_drivers {share} {
  set limits [capacitance_limits]
  set sized 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL}} {
      continue
    }
    set load 0
    foreach scene [sta::scenes] {
      set load [expr {max($load, [$net capacitance $scene max] * 1e12)}]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[dict exists $limits $master] && $load > $share * [dict get $limits $master]} {
        incr sized [size_up $cell "[format %.1f [expr {$load * 1000}]] fF on [get_full_name $net]"]
      }
    }
  }
  return $sized
}

# An SRAM output whose net carries more than the given capacitance at either corner has its one
# repeater moved halfway towards the pin. In the sign-off run of 9c71163 one SRAM output drove a
# repeater 189 um away over 60.6 fF of wire, 64.25 fF in all against the macro's limit of 64 fF.
proc relieve_macro_outputs {limit} {
  set moved 0
  foreach cell [get_cells -quiet -filter "ref_name=~RM_IHPSG13_*" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      sta::redirect_string_begin
      report_net -digits 5 [get_full_name $net]
      set text [sta::redirect_string_end]
      # one figure, or the least and the most over the corners, in fixed point
      if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?\s} $text -> least - most]} {
        utl::error FLW 975 "ECO: no total capacitance in the report of [get_full_name $net]."
      }
      set total [expr {$most eq "" ? $least : $most}]
      if {$total <= $limit} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        puts "ECO: [get_full_name $pin] carries [format %.4f $total] pF and has no single repeater to move"
        continue
      }
      set repeater [[lindex $loads 0] getInst]
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [[lindex $loads 0] getAvgXY] found load_x load_y
      lassign [$repeater getLocation] x y
      $repeater setLocation [expr {$x + round(($pin_x - $load_x) / 2)}] [expr {$y + round(($pin_y - $load_y) / 2)}]
      puts "ECO: [get_full_name $pin] carries [format %.4f $total] pF, [$repeater getName] moved halfway to it"
      incr moved
    }
  }
  return $moved
}

# Port registers whose clock arrives more than the target after their clock's mean at slow lose
# buffers from the delay chain that the tree stage put above them, as many as the excess needs and
# as the earliest port register below the chain allows. The chain's buffers with the least load are
# taken, so that no long wire joins the net before it. In the sixth pass (5330cc9) the 107
# registers of the register file's gate sat 0.33 to 0.58 ns after the core_clk mean at slow, behind
# a chain of 22 buffers of about 0.09 ns each, and 25 port registers among them were over
# sign-off's port-skew limit of 0.5 ns.
proc shorten_delay_chains {target} {
  set ports [dict create]
  foreach port [get_ports -filter "direction==input"] {
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      if {![get_property $end is_port]} {
        dict set ports [get_full_name [get_cells -of_objects $end]] 1
      }
    }
  }
  foreach port [get_ports -filter "direction==output"] {
    if {[catch {get_fanin -to $port -startpoints_only -flat} starts]} {
      continue
    }
    foreach start $starts {
      if {![get_property $start is_port]} {
        dict set ports [get_full_name [get_cells -of_objects $start]] 1
      }
    }
  }

  # chains above late port registers, with the arrivals of the port registers below them
  set chains [dict create]
  foreach clock {core_clk axi_clk} {
    set sum 0.0
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      set sum [expr {$sum + $arrival}]
      lappend arrivals $pin $arrival
    }
    set mean [expr {$sum / ([llength $arrivals] / 2)}]
    foreach {pin arrival} $arrivals {
      if {![dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      set chain {}
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          break
        }
        if {[string match delaybuf_* [$driver getName]]} {
          lappend chain $driver
        } elseif {$chain ne {}} {
          break
        }
        set net [$input getNet]
      }
      if {$chain ne {}} {
        dict lappend chains $chain [expr {$arrival - $mean}]
      }
    }
  }

  set removed {}
  dict for {chain offsets} $chains {
    set latest [tcl::mathfunc::max {*}$offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    if {$latest <= $target} {
      continue
    }
    set buffers {}
    set delay 0.0
    foreach buffer $chain {
      set name [$buffer getName]
      set own [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      set delay [expr {$delay + $own}]
      set output [$buffer findITerm X]
      lassign [$output getAvgXY] found out_x out_y
      set span 0
      foreach iterm [[$output getNet] getITerms] {
        lassign [$iterm getAvgXY] found x y
        set span [expr {max($span, abs($x - $out_x) + abs($y - $out_y))}]
      }
      lappend buffers [list $buffer $span]
    }
    set step [expr {$delay / [llength $chain]}]
    set count [expr {min(int(ceil(($latest - $target) / $step)), int(floor(($earliest + $target) / $step)), [llength $chain] - 1)}]
    puts [format "ECO: %d port registers %.3f to %.3f ns after their mean below %d delay buffers of %.3f ns, %d removed" \
      [llength $offsets] $earliest $latest [llength $chain] $step $count]
    foreach buffer [lrange [lsort -integer -index 1 $buffers] 0 [expr {$count - 1}]] {
      lappend removed [lindex $buffer 0]
    }
  }

  # the loads of each removed buffer move to the net before it
  set block [ord::get_db_block]
  foreach buffer $removed {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  return [llength $removed]
}

# A gate of the only size of its kind that drives a transition over the limit on a path still
# failing setup after sizing gets a buffer on its output net, placed at the gate. In the second
# round of the release 1.3 layout the kit's one nand3 (sg13g2_nand3_1) drove 61 fF at 0.86 ns
# into the register file's core unit gate, and sizing left that path at -0.309 ns.
proc buffer_slow_stages {margin limit prefix} {
  set block [ord::get_db_block]
  set seen [dict create]
  set inserted 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set slew [get_property $pin slew_max]
      set cell [get_cells -of_objects $pin]
      set net [get_full_name [get_nets -of_objects $pin]]
      if {$slew <= $limit || [larger_master $cell] ne {} || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set location [[$block findInst [get_full_name $cell]] getLocation]
      set x [ord::dbu_to_microns [lindex $location 0]]
      set y [ord::dbu_to_microns [lindex $location 1]]
      insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list $x $y] \
        -buffer_name ${prefix}_stage_$inserted -net_name ${prefix}_stage_net_$inserted
      puts "ECO: [get_full_name $cell] ([get_property $cell ref_name]) drives [format %.3f $slew] ns, buffered at $x $y"
      incr inserted
    }
  }
  return $inserted
}

# clock roots
# The tree stage balances the two trees on estimated wires, and the clock port nets from the south
# pins to the clock multiplexers, several hundred um long and driven from outside the block, are
# routed freely, so another route anywhere can move one tree against the other. Each func round
# therefore takes the mean register clock arrival of both clocks on the round's extracted wires at
# the slow corner and, where one tree's mean lies more than ECO_CLOCK_BALANCE before the other's,
# delays that tree at its root, between its multiplexer and the first buffer, by cells chosen
# largest first from their nominal delays at the slow corner that leave it at most
# ECO_CLOCK_BALANCE after the other. SRAM clock pins are left out, as in the tree stage's balance.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 968 "ECO: no clock arrival at [get_full_name $pin]."
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 967 "ECO: no registers on $clock."
  }
  return [expr {$sum / $count}]
}

proc balance_clock_roots {tolerance} {
  set block [ord::get_db_block]
  set muxes [dict create core_clk u_core_clock_mux.u_cell axi_clk u_axi_clock_mux.u_cell]
  set cells [dict create sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.31 sg13g2_dlygate4sd1_1 0.23]
  set core [mean_register_arrival core_clk]
  set axi [mean_register_arrival axi_clk]
  puts [format "ECO: mean register clock arrival at slow, core_clk %.3f ns, axi_clk %.3f ns" $core $axi]
  if {$axi > $core} {
    set early core_clk
  } else {
    set early axi_clk
  }
  set deficit [expr {abs($axi - $core)}]
  set added 0
  while {$deficit > $tolerance} {
    set chosen {}
    dict for {cell delay} $cells {
      if {$delay <= $deficit + $tolerance} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq {}} {
      break
    }
    set mux [$block findInst [dict get $muxes $early]]
    set net [[$mux findITerm X] getNet]
    set name clock_root_delay_[string map {_clk {}} $early]_$added
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $mux} {
        lappend loads $iterm
      }
    }
    add_buffer $net $loads $name $chosen
    puts [format "ECO: %s delayed at its root by %s (%.2f ns nominal)" $early $chosen [dict get $cells $chosen]]
    set deficit [expr {$deficit - [dict get $cells $chosen]}]
    incr added
  }
  return $added
}

remove_fillers
# Buffer removal stops the incremental global router (GRT-0703, no route segment at a pin, in a
# trial of this stage), so it comes first and its nets lose their wires before that starts. New
# cells and nets come after the start, so that the router routes them at its end: made before it,
# in the ECO of 40c1f62, two new clock nets were never given a global route and stayed open.
if {$mode eq "func"} {
  set chained [rebuffer_chains]
  puts "ECO: [llength $chained] buffers in rebuffer chains"
  if {$chained ne {}} {
    remove_buffers {*}$chained
  }
  puts "ECO: [shorten_delay_chains $::env(ECO_PORT_SKEW)] delay buffers removed"
  destroy_wires [touched_nets $routed]
}
global_route -start_incremental
if {$mode eq "func"} {
  puts "ECO: [balance_clock_roots $::env(ECO_CLOCK_BALANCE)] clock root delay cells"
  puts "ECO: [relieve_slow_clock_sinks $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_REACH) 8 eco[regsub -all {[^0-9]} $round {}]] clock groups relieved"
  puts "ECO: [relieve_macro_outputs $::env(ECO_MACRO_CAP)] SRAM output repeaters moved"
  # test_mode is held by case analysis here, and its transitions count at sign-off all the same
  unset_case_analysis [get_ports test_mode]
  puts "ECO: [upsize_slow_drivers $::env(ECO_SLEW)] drivers sized up"
  puts "ECO: [upsize_loaded_drivers $::env(ECO_CAP_SHARE)] loaded drivers sized up"
  set_case_analysis 0 [get_ports test_mode]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  # Design repair is left out here. It counts antenna diodes as fanout, and in the first ECO
  # run of 67e36e2 it buffered ten such nets with buf_1 cells. One of them, routed, drove
  # 0.304 pF at 1.9 ns into a path of the statistics unit that went from +0.28 to -0.71 ns.
  # Lifting the SDC's fanout limit did not stop it, since the kit's Liberty sets its own.
  # Setup is repaired by sizing and pin swaps only. On the routed database of 96b457a buffer
  # removal stopped OpenROAD with signal 11 (Resizer::stitchTrees under UnbufferMove), and on
  # that of 67e36e2 every buffering move failed (RSZ-0075) until one stopped the run with
  # RSZ-0074 (no tree from the global routes of a net).
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap -verbose
  puts "ECO: [buffer_slow_stages $::env(ECO_SETUP_MARGIN) 0.5 eco[regsub -all {[^0-9]} $round {}]] slow stages buffered"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# gates that the repairs put on SRAM nets, or moved, get their diodes
puts "ECO: [place_block_diodes block_diode_] SRAM diodes placed or moved"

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
set touched [touched_nets $routed]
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
destroy_wires $touched
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$round.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/${round}_drc.rpt -verbose 1 -droute_end_iter 64]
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
check_antennas -report_file $::env(REPORTS_DIR)/${round}_antennas.log

orfs_write_db $::env(RESULTS_DIR)/$round.odb
if {$mode eq "func"} {
  orfs_write_sdc $::env(RESULTS_DIR)/$round.sdc
}
