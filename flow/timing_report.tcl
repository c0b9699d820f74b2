# Timing of one database in one mode, in a session of its own: setup at the slow corner, hold at
# the fast one, and the worst path of each register pair. A bus is named once, with its bit
# indices replaced by *, so that one line stands for every bit that fails the same way.

set path_count 10
set search_count 5000

# corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(TIMING_ODB)
set ::clock_tree_built $::env(TIMING_CLOCKS_BUILT)
read_sdc $::env(TIMING_SDC)
# extracted wires from TIMING_SPEF where it is given, else the placement estimate
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TIMING_SPEF)
  }
  set wires "extracted, [file tail $::env(TIMING_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc bus_name {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {/[A-Z_0-9]+$} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return [box_centre [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [box_centre [[$iterm getInst] getBBox]]
  }
  return [list $x $y]
}

proc distance {a b} {
  lassign $a x1 y1
  lassign $b x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}

puts "timing of $::env(TIMING_ODB)"
puts "mode [file rootname [file tail $::env(TIMING_SDC)]], clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], wires $wires"
proc failing {delay scene} {
  return [llength [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}
foreach {label scene delay} {"setup slow" slow max "hold fast " fast min} {
  set handle [sta::find_scene $scene]
  puts [format "%s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $label \
    [expr {1e9 * [sta::worst_slack_scene $handle $delay]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $handle $delay]}] [failing $delay $scene]]
}

# cells by origin
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    continue
  }
  set kind logic
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|sram_clock|clock_balance|hold|tie)_} [$inst getName] -> prefix]} {
    set kind $prefix
  } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    set kind buffer
  }
  dict incr counts $kind
}
puts "cells: [lsort -stride 2 -index 0 $counts]"

# clock arrival at registers and SRAM clock pins
if {$::clock_tree_built} {
  set srams [::clock_arrival::macros]
  dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner {slow fast} {
      set registers {}
      set macros {}
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} {
          continue
        }
        set time [expr {1e9 * [dict get $corners $corner]}]
        if {[[[$pin instance] cell] name] in $srams} {
          lappend macros $time
        } else {
          lappend registers $time
        }
      }
      if {$registers eq {}} {
        continue
      }
      set line [format "clock %-8s %-4s registers %5d: mean %.3f, min %.3f, max %.3f ns" $clock $corner [llength $registers] \
        [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
      if {$macros ne {}} {
        append line [format "; SRAM pins %d: %.3f to %.3f ns" [llength $macros] \
          [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
      }
      puts $line
    }
  }
}

# worst setup path of each register pair
set seen {}
set rows {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $search_count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[bus_name [get_full_name $start]] [bus_name [get_full_name $end]]"
  set slack [get_property $path slack]
  set known [dict exists $seen $key]
  if {!$known} {
    dict set seen $key 0
  }
  if {$slack < 0} {
    dict incr seen $key
  }
  if {$known || [llength $rows] == $path_count} {
    continue
  }

  set logic 0
  set buffers 0
  set wire 0.0
  set previous ""
  set previous_inst ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set xy [pin_xy $pin]
    if {$previous ne ""} {
      set wire [expr {$wire + [distance $previous $xy]}]
    }
    set previous $xy
    set inst [get_cells -quiet -of_objects $pin]
    if {[sta::sta_to_db_pin $pin] eq "NULL" || $inst eq $previous_inst || $pin eq $start || $pin eq $end} {
      continue
    }
    set previous_inst $inst
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property [get_lib_cells -of_objects $inst] name]]} {
      incr buffers
    } else {
      incr logic
    }
  }
  lappend rows [list $key $slack $logic $buffers [distance [pin_xy $start] [pin_xy $end]] $wire \
    [get_full_name $start] [get_full_name $end]]
}

puts ""
puts "worst setup path of each register pair, slow corner"
puts [format "%3s %8s %5s %5s %8s %8s %6s  %s" "" "slack" "logic" "bufs" "span" "wire" "ends" "start -> end"]
set index 0
foreach row $rows {
  lassign $row key slack logic buffers span wire start end
  incr index
  puts [format "%3d %8.3f %5d %5d %8.0f %8.0f %6d  %s" $index $slack $logic $buffers $span $wire [dict get $seen $key] $start]
  puts [format "%48s -> %s" "" $end]
}
puts ""
puts "slack in ns; logic and buffer cells between the registers; span (start to end) and wire (pin to pin along"
puts "the path) in um, Manhattan; ends: failing endpoints of the same register pair"

if {[info exists ::env(TIMING_FULL)] && $::env(TIMING_FULL)} {
  report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 3
}
