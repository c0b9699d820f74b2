# Stitches the scan flops by location into one chain for the axi_clk domain and the rest for
# core_clk, so no chain crosses between the two clock trees. Chain 0 is the axi chain. The core
# flops are cut into vertical slices of equal count, and each slice is walked in rows of
# alternating direction.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set ::scan_row_pitch [expr {round(40.0 * $dbu)}]

proc scan_flops_of {clock_name} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -cells -clock [get_clocks $clock_name]] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    if {[$master findMTerm SCD] eq "NULL"} {
      utl::error FLW 940 "[$inst getName] is not a scan flop."
    }
    lappend flops $inst
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows bottom to top, west to east and back
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $::scan_row_pitch}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The RTL ties each scan output low. Its tie cell goes, and the port joins the last flop's output.
proc drive_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        utl::error FLW 942 "$name is driven by [$inst getName], not by a tie cell."
      }
      odb::dbInst_destroy $inst
    }
    $bterm disconnect
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

# domains
set axi_flops [scan_flops_of axi_clk]
set core_flops [scan_flops_of core_clk]
set all_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr all_flops
  }
}
if {[llength $axi_flops] + [llength $core_flops] != $all_flops} {
  utl::error FLW 943 "[llength $axi_flops] axi and [llength $core_flops] core flops of $all_flops scan flops."
}

# chains
set chains [list [serpentine $axi_flops]]
set keyed {}
foreach inst $core_flops {
  lappend keyed [list [lindex [centre $inst] 0] $inst]
}
set by_x {}
foreach entry [lsort -integer -index 0 $keyed] {
  lappend by_x [lindex $entry 1]
}
set slices [expr {$chain_count - 1}]
for {set slice 0} {$slice < $slices} {incr slice} {
  set first [expr {$slice * [llength $by_x] / $slices}]
  set last [expr {($slice + 1) * [llength $by_x] / $slices - 1}]
  lappend chains [serpentine [lrange $by_x $first $last]]
}

# stitch
set scan_enable [port_net scan_en]
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    attach $inst SCE $scan_enable
    attach $inst SCD $previous
    set previous [output_net $inst Q]
  }
  drive_scan_out "scan_out\[$index\]" $previous
  puts [format "scan chain %d: %5d flops, %s" $index [llength $chain] [expr {$index == 0 ? "axi_clk" : "core_clk"}]]
  incr index
}

# ties that fed SCD or SCE before stitching
set unused {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          lappend unused $inst $net
        }
      }
    }
  }
}
foreach {inst net} $unused {
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "removed [expr {[llength $unused] / 2}] unused tie cells"
