# Sizes the core from the synthesized netlist and hands DIE_AREA and CORE_AREA to the stock
# floorplan step. The area counts what the cells will be once placed: flops at the size of their
# scan twin, one tie cell for every eight tied pins, a buffer at each port, and the buffers that the
# fanout limit asks for. Synthesis buffers are left out, because the floorplan step removes them, so
# fanouts are counted through them. On a trial netlist the placer's repair put one buffer for about
# every four loads of a net over the limit.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set loads_per_buffer 4.0

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# loads of a net, through buffers; -1 for a clock net
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      return -1
    }
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set more [load_count [$output getNet]]
          if {$more < 0} {
            return -1
          }
          incr loads $more
        }
      }
    } else {
      incr loads
    }
  }
  return $loads
}

# netlist
set macro_area 0.0
set macro_count 0
set cell_area 0.0
set cell_count 0
set flop_count 0
set scan_growth 0.0
set synthesis_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
    continue
  }
  if {[is_buffer $inst]} {
    incr synthesis_buffers
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
  if {[$master isSequential] && [regexp {^sg13g2_(df\w+)$} $name -> flop]} {
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "No scan twin for $name."
    }
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}

# ties and fanout repair
set tie_area 0.0
set fanout_loads 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [is_buffer $driver]} {
    continue
  }
  set loads [load_count $net]
  if {$loads < 0} {
    continue
  }
  set driver_master [$driver getMaster]
  if {[string match sg13g2_tie* [$driver_master getName]]} {
    set ties [expr {int(ceil($loads / double($max_fanout)))}]
    set tie_area [expr {$tie_area + ($ties - 1) * [master_area $driver_master]}]
    continue
  }
  # the next flop of a scan chain
  if {[$driver_master isSequential] && [string match sg13g2_df* [$driver_master getName]]} {
    incr loads
  }
  if {$loads > $max_fanout} {
    incr fanout_loads $loads
  }
}

# the scan enable reaches every flop
incr fanout_loads $flop_count

set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr port_count
  }
}
set repair_buffers [expr {round($fanout_loads / $loads_per_buffer) + $port_count}]
set buffer_area [master_area [$db findMaster sg13g2_buf_1]]
set repair_area [expr {$repair_buffers * $buffer_area}]

set placed_area [expr {$cell_area + $scan_growth + $tie_area + $repair_area}]
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT_TARGET)
set core_area [expr {($placed_area + $macro_area) / $utilization}]

# rows and sites
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set core_width [expr {sqrt($core_area * $aspect)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# Margins are whole Metal2 and Metal1 track pitches, so the rows stay on the routing grid.
set margin_x 11.52
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

puts "floorplan sizing"
puts [format "  standard cells        %8d  %12.1f um2" $cell_count $cell_area]
puts [format "  synthesis buffers     %8d  (removed)" $synthesis_buffers]
puts [format "  flops to scan         %8d  %+12.1f um2" $flop_count $scan_growth]
puts [format "  extra tie cells                 %+12.1f um2" $tie_area]
puts [format "  repair buffers        %8d  %+12.1f um2" $repair_buffers $repair_area]
puts [format "  placed cell estimate            %12.1f um2" $placed_area]
puts [format "  macros                %8d  %12.1f um2" $macro_count $macro_area]
puts [format "  core at %.0f %%                   %12.1f um2" $::env(CORE_UTILIZATION_TARGET) $core_area]
puts [format "  core                  %.2f x %.2f um, aspect %.3f, utilization %.2f %%" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]
puts "  DIE_AREA  $::env(DIE_AREA)"
puts "  CORE_AREA $::env(CORE_AREA)"
