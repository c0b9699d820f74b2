# The SRAMs' abstracts hold none of the macro's own wire and gates, so check_antennas and
# repair_antennas judge a net across an SRAM's edge without them, and count an SRAM output's driver
# for metal that does not join it in the layout. Every SRAM input and every gate that an SRAM output
# drives gets a diode of its own beside it instead, on every such net, since each new route can move
# a fault to another of them.

# Diodes of earlier calls are reused: one beside its pin stays, one on a net whose gate moved is
# moved after it. A call makes new diodes only where a pin has none of its own.
proc place_block_diodes {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  # the macros' halo (MACRO_PLACE_HALO), which the later stages are not given
  set halo [expr {round(5.0 * $dbu)}]
  set near [expr {round(20.0 * $dbu)}]

  # diode sites wanted: net and location
  set wanted {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list \
          [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
          [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
        set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        switch $side {
          bottom { set y [expr {[$box yMin] - $halo - $row_height}] }
          top    { set y [expr {[$box yMax] + $halo}] }
          left   { set x [expr {[$box xMin] - $halo - [$master getWidth]}] }
          right  { set x [expr {[$box xMax] + $halo}] }
        }
        lappend wanted [list $net $x $y]
      } elseif {$direction eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {[$sink isOutputSignal] || [[$sink_inst getMaster] isBlock]
              || [[$sink_inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          lappend wanted [list $net {*}[$sink_inst getLocation]]
        }
      }
    }
  }

  # diodes of earlier calls, by net
  set existing [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL"} {
        dict lappend existing [$net getName] $inst
      }
      regexp "${prefix}(\\d+)" [$inst getName] -> number
      set count [expr {max($count, $number + 1)}]
    }
  }

  set kept 0
  set moved 0
  set made 0
  foreach site $wanted {
    lassign $site net x y
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]

    # nearest unused diode of this net
    set best ""
    set best_distance 0
    set name [$net getName]
    if {[dict exists $existing $name]} {
      foreach diode [dict get $existing $name] {
        lassign [$diode getLocation] diode_x diode_y
        set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $diode
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      set others [dict get $existing $name]
      set index [lsearch -exact $others $best]
      dict set existing $name [lreplace $others $index $index]
      if {$best_distance <= $near} {
        incr kept
        continue
      }
      $best setLocation $x $y
      incr moved
      continue
    }

    set diode [odb::dbInst_create $block $master "${prefix}${count}"]
    incr count
    [$diode findITerm A] connect $net
    $diode setOrient R0
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr made
  }
  puts "SRAM diodes: [llength $wanted] pins, $kept kept, $moved moved, $made new"
  return [expr {$moved + $made}]
}
