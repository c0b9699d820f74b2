set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set core [$::block getCoreArea]
set ::core_left [$core xMin]
set ::core_bottom [$core yMin]
set ::core_right [$core xMax]
set ::core_top [$core yMax]

set site [[lindex [$::block getRows] 0] getSite]
set ::site_width [$site getWidth]
set ::row_height [$site getHeight]

set band [expr {round(100.0 * $::dbu)}]
# The statistics pair's band also carries the east-west buses of the units on both sides of it
# (statistics read data to the register file, front end to the statistics unit) through its two
# ends. At 100 um its global route overflowed by up to 4 tracks a gcell at both ends.
set stats_band [expr {round(120.0 * $::dbu)}]
set spine [expr {round(280.0 * $::dbu)}]
set back_gap [expr {2 * $::row_height}]
set south_gap [expr {8 * $::row_height}]
set band_density 50

# The channel between the statistics pair and the line stacks holds no SRAM pins, so it may be
# narrower than a band.
set channel [expr {round(60.0 * $::dbu)}]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc grid_x {x} {
  return [expr {$::core_left + round(double($x - $::core_left) / $::site_width) * $::site_width}]
}

proc grid_y_below {y} {
  return [expr {$::core_bottom + int(floor(double($y - $::core_bottom) / $::row_height)) * $::row_height}]
}

proc grid_y_above {y} {
  return [expr {$::core_bottom + int(ceil(double($y - $::core_bottom) / $::row_height)) * $::row_height}]
}

proc find_sram {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "Expected one SRAM $name, found [llength $found]."
  }
  return [lindex $found 0]
}

# Which long edge carries the signal pins decides the orientation of each SRAM in a facing pair.
proc pin_edge {master} {
  set low 0
  set high 0
  set half [expr {[$master getHeight] / 2}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$mterm getBBox] yMax] < $half} {
      incr low
    } else {
      incr high
    }
  }
  if {$low > 0 && $high == 0} {
    return bottom
  }
  if {$high > 0 && $low == 0} {
    return top
  }
  utl::error FLW 911 "[$master getName] has signal pins on both long edges."
}

# The upper SRAM of a pair faces down and the lower one up, so the pins of both open onto the band.
proc place_pair {upper lower x upper_y lower_y} {
  foreach {inst y facing} [list $upper $upper_y down $lower $lower_y up] {
    set edge [pin_edge [$inst getMaster]]
    if {($facing eq "down") == ($edge eq "bottom")} {
      set orient R0
    } else {
      set orient MX
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-40s %-2s  %10s %10s  %10s %10s" [$inst getName] [expr {$orient eq "R0" ? "N" : "FS"}] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

set line_master [[find_sram u_lb0a] getMaster]
set line_width [$line_master getWidth]
set line_height [$line_master getHeight]
set stats_master [[find_sram u_ts0] getMaster]
set stats_height [$stats_master getHeight]

# North stacks, flush with the top edge. The core holds whole rows, so the top SRAMs stand less
# than one row below the edge.
set stacks_width [expr {2 * $line_width + $spine}]
set west_x [grid_x [expr {$::core_left + ($::core_right - $::core_left - $stacks_width) / 2}]]
set east_x [grid_x [expr {$west_x + $line_width + $spine}]]
set line0_upper [grid_y_below [expr {$::core_top - $line_height}]]
set line0_lower [grid_y_below [expr {$line0_upper - $band - $line_height}]]
set line1_upper [grid_y_below [expr {$line0_lower - $back_gap - $line_height}]]
set line1_lower [grid_y_below [expr {$line1_upper - $band - $line_height}]]

# statistics pair in the south-west
set stats_lower [grid_y_above [expr {$::core_bottom + $south_gap}]]
set stats_upper [grid_y_above [expr {$stats_lower + $stats_height + $stats_band}]]
set stats_top [expr {$stats_upper + $stats_height}]

if {$west_x < $::core_left || $stats_top + $channel > $line1_lower} {
  utl::error FLW 913 "The SRAM plan does not fit the core: grow the core or narrow the bands."
}

puts "SRAM placement"
place_pair [find_sram u_lb0a] [find_sram u_lb0b] $west_x $line0_upper $line0_lower
place_pair [find_sram u_lb1a] [find_sram u_lb1b] $west_x $line1_upper $line1_lower
place_pair [find_sram u_lb2a] [find_sram u_lb2b] $east_x $line0_upper $line0_lower
place_pair [find_sram u_lb3a] [find_sram u_lb3b] $east_x $line1_upper $line1_lower
place_pair [find_sram u_ts0] [find_sram u_ts1] $west_x $stats_upper $stats_lower
puts "  spine [um [expr {$east_x - $west_x - $line_width}]] um, channel above statistics [um [expr {$line1_lower - $stats_top}]] um"

# blockages
proc blockage {x1 y1 x2 y2 {density ""}} {
  if {$x1 >= $x2 || $y1 >= $y2} {
    return
  }
  set blockage [odb::dbBlockage_create $::block $x1 $y1 $x2 $y2]
  if {$density ne ""} {
    $blockage setMaxDensity $density
    $blockage setSoft
  }
}

# A thin hard halo keeps cells off the SRAM edges, where they would take the pin access. The stock
# macro placer runs after this script with the same halo and finds every SRAM placed.
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $::dbu)}]
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {max([$box xMin] - $halo, $::core_left)}]
  set right [expr {min([$box xMax] + $halo, $::core_right)}]
  set bottom [expr {max([$box yMin] - $halo, $::core_bottom)}]
  set top [expr {min([$box yMax] + $halo, $::core_top)}]
  blockage $left $bottom [$box xMin] $top
  blockage [$box xMax] $bottom $right $top
  blockage [$box xMin] $bottom [$box xMax] [$box yMin]
  blockage [$box xMin] [$box yMax] [$box xMax] $top
}

# The bands between facing SRAMs are capped below the placement density, so the wrapper and unpacking
# logic that belongs there keeps routing room at the 700 pin mouths. These blockages are soft,
# because the detailed placer takes a partial blockage as a hard one and then cannot legalize the
# band logic. The gaps between the backs of two pairs are closed.
foreach x [list $west_x $east_x] {
  blockage $x [expr {$line0_lower + $line_height}] [expr {$x + $line_width}] $line0_upper $band_density
  blockage $x [expr {$line1_lower + $line_height}] [expr {$x + $line_width}] $line1_upper $band_density
  blockage $x [expr {$line1_upper + $line_height}] [expr {$x + $line_width}] $line0_lower
}
blockage $west_x [expr {$stats_lower + $stats_height}] [expr {$west_x + [$stats_master getWidth]}] $stats_upper $band_density
