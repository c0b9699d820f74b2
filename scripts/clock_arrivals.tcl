# openroad -no_init -exit scripts/clock_arrivals.tcl with ARRIVAL_LIBS (one corner), ARRIVAL_ODB,
# ARRIVAL_SPEF and ARRIVAL_SDC set

set root [file normalize [file join [file dirname [info script]] ..]]

foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_ODB)

# The SPEF names hierarchy with its own divider, and the instance names hold dots.
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ARRIVAL_SPEF)] 1]
  read_spef $::env(ARRIVAL_SPEF)
  sta::set_path_divider /
}
read_parasitics

# constraints
# The port budgets count from the built tree only once clock_tree_built is set. The SPEF is read
# again, because a load set after it is timed wrongly until then.
set ::clock_tree_built 1
cd $root
source $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# both searches
report_worst_slack -max
report_worst_slack -min

# Arrival of the rising edge midway between early and late, which is the arrival without the
# 5 % derate. SRAM clock pins are listed apart, because the port budgets count flops only.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    lappend times [$path arrival]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e9}]
}

proc summary {clock kind times names} {
  set count [llength $times]
  if {$count == 0} {
    puts [format "%-9s %-6s none" $clock $kind]
    return
  }
  set order [lsort -real -indices $times]
  set low [lindex $order 0]
  set high [lindex $order end]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  puts [format "%-9s %-6s %5d pins  mean %.3f  min %.3f (%s)  max %.3f (%s)  spread %.3f ns" \
    $clock $kind $count $mean [lindex $times $low] [lindex $names $low] \
    [lindex $times $high] [lindex $names $high] [expr {[lindex $times $high] - [lindex $times $low]}]]
}

# arrivals
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set flop_times {}
  set flop_names {}
  set sram_times {}
  set sram_names {}
  set missing 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set time [arrival $pin]
    if {$time eq ""} {
      incr missing
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend sram_times $time
      lappend sram_names [get_full_name $pin]
    } else {
      lappend flop_times $time
      lappend flop_names [get_full_name $pin]
    }
  }
  summary $clock flops $flop_times $flop_names
  summary $clock srams $sram_times $sram_names
  puts "$clock: $missing clock pins without an arrival"
}

# crossings between the two trees
if {[llength [get_clocks -quiet core_clk]] && [llength [get_clocks -quiet axi_clk]]} {
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach side {max min} {
      report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -format end \
        -group_path_count 1
    }
  }
}
