# Writes a stand-alone SDC of one mode at one corner from the project's constraints, timed on a
# final database: openroad -no_init -exit scripts/write_sdc.tcl with SDC_MODE, SDC_CORNER,
# SDC_LIBS, SDC_ODB, SDC_SPEF and SDC_OUTPUT set.

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set source_sdc constraints/enshi_lfm_$mode.sdc

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# recording
# Every SDC command called from a project file is recorded with its arguments as evaluated, so
# that values derived at run time reach the output as numbers. A statement of another kind in a
# project file stops the run, because it could set a constraint that is not recorded. The wrapper
# hands over by tailcall, because the timer reads the calling frame to place its warnings.
set sdc_commands {
  create_clock create_generated_clock set_propagated_clock set_clock_latency set_clock_uncertainty
  set_clock_transition set_clock_groups set_clock_sense set_sense set_timing_derate set_units
  set_driving_cell set_input_transition set_load set_max_fanout set_max_transition set_max_capacitance
  set_input_delay set_output_delay set_case_analysis set_logic_zero set_logic_one set_false_path
  set_multicycle_path set_max_delay set_min_delay set_disable_timing set_max_time_borrow
  set_min_pulse_width set_clock_gating_check set_ideal_network set_ideal_latency
}
set recorded {}
set recording 0
set sourced {}

namespace eval sdc_real {}
foreach command $sdc_commands {
  rename ::$command ::sdc_real::$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    if {$::recording && [dict get $frame type] eq "source" && [string match $::root/* [dict get $frame file]]} {
      lappend ::recorded [list %1$s [dict get $frame file] [dict get $frame line] $args]
    }
    tailcall ::sdc_real::%1$s {*}$args
  } $command]
}
trace add execution source enter {apply {{call operation} {
  if {$::recording} {
    lappend ::sourced [file normalize [lindex $call end]]
  }
}}}

set ::clock_tree_built 1
cd $root
set recording 1
source $source_sdc
set recording 0
foreach clock [all_clocks] {
  sdc_real::set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# The SPEF is read again, because a load set after it is timed wrongly until then.
read_spef $::env(SDC_SPEF)

# statements of the project files
proc statements {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  set text ""
  set first 0
  for {set number 1} {$number <= [llength $lines]} {incr number} {
    set line [lindex $lines $number-1]
    if {$text eq ""} {
      if {[regexp {^\s*(#|$)} $line]} continue
      set first $number
      set text $line
    } else {
      append text \n $line
    }
    if {[info complete $text] && ![regexp {\\$} $text]} {
      lappend found $first [string trim $text]
      set text ""
    }
  }
  return [list $lines $found]
}

set project_files [lsort -unique [lmap file [concat [list [file normalize $source_sdc]] $sourced] {
  if {![string match $root/* $file]} continue
  set file
}]]
set file_lines [dict create]
set recorded_at [dict create]
foreach entry $recorded {
  dict set recorded_at [lindex $entry 1]:[lindex $entry 2] 1
}
foreach file $project_files {
  lassign [statements $file] lines found
  dict set file_lines $file $lines
  foreach {line text} $found {
    set word [lindex [regexp -inline {^\S+} $text] 0]
    if {$word in {set source}} continue
    if {$word ni $sdc_commands} {
      error "[string map [list $root/ {}] $file]:$line: '$word' is not an SDC command that this script records"
    }
    if {![dict exists $recorded_at $file:$line]} {
      error "[string map [list $root/ {}] $file]:$line: $word was not recorded"
    }
  }
}

# object names
set design [current_design]
set all_input_names [lsort [lmap port [all_inputs] { get_full_name $port }]]
set all_output_names [lsort [lmap port [all_outputs] { get_full_name $port }]]
set bus_width [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}

proc port_patterns {names} {
  set bits [dict create]
  set singles {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict lappend bits $base $name
    } else {
      lappend singles $name
    }
  }
  set patterns {}
  dict for {base members} $bits {
    if {[llength [lsort -unique $members]] == [dict get $::bus_width $base]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}[lsort -dictionary $members]
    }
  }
  return [lsort -dictionary [concat $patterns $singles]]
}

# Names go in braces, where brackets and dollar signs are literal.
proc name_list {names} {
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      error "no SDC form for the name '$name'"
    }
  }
  if {[llength $names] == 1 && [regexp {^[\w.]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names]}"
}

proc object_text {value} {
  if {![llength $value]} {
    return ""
  }
  set kinds [lsort -unique [lmap item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      return ""
    }
    set kind
  }]]
  if {[llength $kinds] != 1} {
    error "mixed objects in one argument: $kinds"
  }
  set names [lsort -unique [lmap item $value { get_full_name $item }]]
  switch [lindex $kinds 0] {
    Port {
      if {$names eq $::all_input_names} { return {[all_inputs]} }
      if {$names eq $::all_output_names} { return {[all_outputs]} }
      return "\[get_ports [name_list [port_patterns $names]]\]"
    }
    Pin { return "\[get_pins [name_list $names]\]" }
    Clock { return "\[get_clocks [name_list $names]\]" }
    Instance { return "\[get_cells [name_list $names]\]" }
    Net { return "\[get_nets [name_list $names]\]" }
    LibertyCell { return "\[get_lib_cells [name_list $names]\]" }
    default { error "no SDC form for [lindex $kinds 0] objects" }
  }
}

proc argument_text {value} {
  set text [object_text $value]
  if {$text ne ""} {
    return $text
  }
  if {$value eq $::design} {
    return {[current_design]}
  }
  return [list $value]
}

# port delays
# A delay against a reference pin counts from the clock arrival at that register, which is
# corner dependent. Its -max value takes the late arrival and its -min value the early one, as
# the timer does, so every delay is written against the clock's ideal edge.
set references [dict create]
proc port_delay {command arguments} {
  set flags {}
  set clock ""
  set reference ""
  set positional {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr at]] }
      -reference_pin { set reference [lindex $arguments [incr at]] }
      -max - -min { lappend sides [string range $word 1 end] }
      default {
        if {[string match -* $word] && ![string is double $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  lassign $positional delay objects
  if {$reference eq ""} {
    return [list [join [list $command {*}[lmap word $arguments { argument_text $word }]]]]
  }
  if {"-clock_fall" in $flags || $clock eq ""} {
    error "$command with -reference_pin needs -clock and a rising edge"
  }
  if {![info exists sides]} {
    set sides {max min}
  }
  set pin [get_full_name $reference]
  set clock_name [expr {[regexp {^_[0-9a-f]+_p_Clock$} $clock] ? [get_full_name $clock] : $clock}]
  set pin_clocks [lmap item [get_property $reference clocks] { get_full_name $item }]
  if {$pin_clocks ne [list $clock_name]} {
    error "$pin is reached by clocks {$pin_clocks}, $clock_name expected"
  }
  set lines {}
  foreach side $sides {
    set arrival [get_property $reference arrival_${side}_rise]
    dict set ::references $clock_name $pin $side $arrival
    set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend lines [join [list $command -clock [list $clock_name] {*}$flags -$side \
      [format %.4f $value] [argument_text $objects]]]
  }
  return $lines
}

# output
# A comment block goes with the statement right below it. The blocks of the statements between
# two recorded commands are written ahead of the second, so labels above a port list survive.
proc comment_blocks {file} {
  set lines [dict get $::file_lines $file]
  set blocks {}
  set block {}
  set number 0
  foreach text $lines {
    incr number
    if {[regexp {^\s*#} $text]} {
      lappend block [string trim $text]
    } else {
      if {[llength $block] && [string trim $text] ne ""} {
        lappend blocks $number $block
      }
      set block {}
    }
  }
  return $blocks
}

set body {}
set last_line [dict create]
foreach entry $recorded {
  lassign $entry command file line arguments
  if {![dict exists $last_line $file]} {
    dict set last_line $file 0
  }
  foreach {statement block} [comment_blocks $file] {
    if {$statement > [dict get $last_line $file] && $statement <= $line} {
      lappend body "" {*}$block
    }
  }
  dict set last_line $file $line
  if {$command in {set_input_delay set_output_delay}} {
    lappend body {*}[port_delay $command $arguments]
  } else {
    lappend body [join [list $command {*}[lmap word $arguments { argument_text $word }]]]
  }
  if {$command in {create_clock create_generated_clock} && [object_text [lindex $arguments end]] ne ""} {
    set at [lsearch -exact $arguments -name]
    set name [expr {$at >= 0 ? [lindex $arguments $at+1] : [get_full_name [lindex $arguments end 0]]}]
    lappend body "set_propagated_clock \[get_clocks [name_list [list $name]]\]"
  }
}

set spef [file tail $::env(SDC_SPEF)]
set odb [file tail $::env(SDC_ODB)]
set header [list \
  "# Generated by scripts/write_sdc.tcl from $source_sdc, $mode mode, $corner corner," \
  "# on $odb with $spef. Regenerate it rather than edit it." \
  "#" \
  "# Port delays are written against the ideal clock edge. Each budget of the source counts from" \
  "# the clock arrival at a register near the mean arrival of its clock, at this corner in ns" \
  "# (late for -max, early for -min):"]
dict for {clock pins} $references {
  dict for {pin sides} $pins {
    set times [lmap side {max min} {
      if {![dict exists $sides $side]} continue
      format "%s %.4f" [expr {$side eq "max" ? "late" : "early"}] [dict get $sides $side]
    }]
    lappend header "#   $clock at $pin, [join $times {, }]"
  }
}
lappend header "" "set sdc_version 2.1" "set_units -time ns -capacitance pF"

set channel [open $::env(SDC_OUTPUT).tmp w]
puts $channel [join [concat $header $body] \n]
close $channel
file rename -force $::env(SDC_OUTPUT).tmp $::env(SDC_OUTPUT)
puts "wrote $::env(SDC_OUTPUT): [llength $recorded] commands from [llength $project_files] files"
