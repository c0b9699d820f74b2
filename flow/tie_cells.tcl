# Every tied pin is regrouped here, so that one tie cell drives at most ::tie_max_loads pins. The
# stock repair_tie_fanout gives each pin its own cell, even with -max_fanout.
#
# After the floorplan nothing is placed, so nearness is taken from the netlist: the pins of one
# SRAM in their order along its edge, and cell pins in the dictionary order of their instance
# names within one unit, which keeps neighbouring bits of one register together. Once the cells
# are placed, the same script cuts the pins of each SRAM, and those of all cells, by location
# instead until each group fits, and puts each new tie cell at the middle of its group, so that
# the detailed placer finds every cell placed. A port keeps a tie cell of its own, because scan
# stitching replaces the ties on the scan outputs.

set ::tie_max_loads 8

proc tie_unit {name} {
  return [lindex [split $name .] 0]
}

# Entries are {x y iterm}. Each cut goes across x or y, after a multiple of ::tie_max_loads
# entries in the middle half, at the point that leaves the smallest spans. Every group but the
# last of a set is then full.
proc tie_spans {sorted} {
  set spans {}
  lassign [lindex $sorted 0] x_low y_low
  lassign [lindex $sorted 0] x_high y_high
  foreach entry $sorted {
    lassign $entry x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
    lappend spans [expr {$x_high - $x_low + $y_high - $y_low}]
  }
  return $spans
}

proc tie_split {entries} {
  set groups {}
  set work [list $entries]
  while {$work ne {}} {
    set entries [lindex $work end]
    set work [lrange $work 0 end-1]
    set count [llength $entries]
    if {$count <= $::tie_max_loads} {
      lappend groups $entries
      continue
    }
    set step $::tie_max_loads
    set first [expr {max($step, $step * int(round($count / (4.0 * $step))))}]
    set last [expr {max($first, $step * int(round(3 * $count / (4.0 * $step))))}]
    set best ""
    foreach axis {0 1} {
      set sorted [lsort -integer -index $axis $entries]
      set low [tie_spans $sorted]
      set high [lreverse [tie_spans [lreverse $sorted]]]
      for {set cut $first} {$cut <= $last && $cut < $count} {incr cut $step} {
        set cost [expr {[lindex $low [expr {$cut - 1}]] + [lindex $high $cut]}]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set best_axis $axis
          set best_cut $cut
        }
      }
    }
    set sorted [lsort -integer -index $best_axis $entries]
    lappend work [lrange $sorted 0 [expr {$best_cut - 1}]] [lrange $sorted $best_cut end]
  }
  return $groups
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set before 0
set after 0
set loads_before 0
set loads_after 0
set max_seen 0
foreach {kind cell_name port_name} {hi sg13g2_tiehi L_HI lo sg13g2_tielo L_LO} {
  set master [$db findMaster $cell_name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "Tie cell $cell_name is not in the libraries."
  }

  # loads
  set ports {}
  set pins {}
  set placed 1
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    incr before
    set net [[$inst findITerm $port_name] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
          continue
        }
        if {[[$load getMaster] isBlock]} {
          set owner [$load getName]
          set key [format "%s %012d" $owner [[[$iterm getMTerm] getBBox] xMin]]
        } else {
          set owner [tie_unit [$load getName]]
          set key "$owner [$load getName]/[[$iterm getMTerm] getName]"
        }
        set placed [expr {$placed && [$load isPlaced]}]
        lappend pins [list $owner $key $iterm]
      }
      foreach bterm [$net getBTerms] {
        lappend ports $bterm
      }
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  incr loads_before [expr {[llength $pins] + [llength $ports]}]

  # groups
  set groups {}
  if {$placed} {
    set sets [dict create]
    foreach entry $pins {
      lassign $entry owner key iterm
      lassign [$iterm getAvgXY] found x y
      dict lappend sets [expr {[[[$iterm getInst] getMaster] isBlock] ? $owner : "cells"}] [list $x $y $iterm]
    }
    dict for {owner entries} $sets {
      foreach group [tie_split $entries] {
        lappend groups [lmap entry $group {lindex $entry 2}]
      }
    }
  } else {
    set group {}
    set group_owner ""
    foreach entry [lsort -dictionary -index 1 $pins] {
      lassign $entry owner key iterm
      if {[llength $group] == $::tie_max_loads || ($group ne {} && $owner ne $group_owner)} {
        lappend groups $group
        set group {}
      }
      lappend group $iterm
      set group_owner $owner
    }
    if {$group ne {}} {
      lappend groups $group
    }
  }
  foreach bterm $ports {
    lappend groups [list $bterm]
  }

  # new ties
  # A net never takes its cell's name, because a written netlist then declares one name twice.
  set index 0
  foreach group $groups {
    while {[$block findInst tie_${kind}_$index] ne "NULL" || [$block findNet tie_${kind}_${index}_out] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master tie_${kind}_$index]
    set net [odb::dbNet_create $block tie_${kind}_${index}_out]
    [$inst findITerm $port_name] connect $net
    set x 0
    set y 0
    foreach load $group {
      $load connect $net
      if {$placed && [string match *dbITerm $load]} {
        lassign [$load getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
      }
    }
    if {$placed} {
      if {[string match *dbITerm [lindex $group 0]]} {
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
      } elseif {[[lindex $group 0] getFirstPinPlacementStatus] ne "NONE"} {
        set box [[lindex $group 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set x [expr {([$core xMin] + [$core xMax]) / 2}]
        set y [expr {([$core yMin] + [$core yMax]) / 2}]
      }
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr index
  }
  puts [format "tie %s: %d pins and %d ports on %d cells, grouped by %s" $kind [llength $pins] [llength $ports] \
    [llength $groups] [expr {$placed ? "location" : "name"}]]
}

# count again from the database
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  incr after
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  incr loads_after $loads
  set max_seen [expr {max($max_seen, $loads)}]
}
puts "tie cells: $before before, $after after, largest fanout $max_seen"
if {$loads_after != $loads_before || $max_seen > $::tie_max_loads} {
  utl::error FLW 951 "Tie regrouping lost pins or broke the fanout limit: $loads_before pins before, $loads_after after, largest fanout $max_seen."
}

# new tie cells join the supply nets
global_connect
