# Times a final database with one SDC at one corner and writes its figures, one per line:
# openroad -no_init -exit scripts/sdc_timing.tcl with TIMING_LIBS, TIMING_ODB, TIMING_SPEF,
# TIMING_SDC and TIMING_FIGURES set.

set root [file normalize [file join [file dirname [info script]] ..]]

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)

# constraints
# The project's files count their port budgets from the clock tree, which they measure only once
# clock_tree_built is set.
set ::clock_tree_built 1
cd $root
source $::env(TIMING_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SPEF is read again, because a load set after it is timed wrongly until then.
read_spef $::env(TIMING_SPEF)

# figures
proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

set channel [open $::env(TIMING_FIGURES).tmp w]
puts $channel "setup_slack [ns [sta::worst_slack_cmd max]]"
puts $channel "hold_slack [ns [sta::worst_slack_cmd min]]"
puts $channel "endpoints [sta::endpoint_count]"
puts $channel "setup_failing [sta::endpoint_violation_count max]"
puts $channel "hold_failing [sta::endpoint_violation_count min]"
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
  puts $channel "period_$clock [get_property [get_clocks $clock] period]"
}

# Every port's worst slack makes a changed port delay visible even off the worst path. A port
# that no check reaches reads INF.
set constrained {max 0 min 0}
foreach port [get_ports *] {
  set name [get_full_name $port]
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      set slack INF
    } else {
      set slack [format %.4f $slack]
      dict incr constrained $side
    }
    puts $channel "port_${side}_$name $slack"
  }
}
puts $channel "ports_timed_setup [dict get $constrained max]"
puts $channel "ports_timed_hold [dict get $constrained min]"
close $channel
file rename -force $::env(TIMING_FIGURES).tmp $::env(TIMING_FIGURES)
