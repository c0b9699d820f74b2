# The rebuffer move of setup repair can string dozens of single-load buffers in series on one
# path and then stop on it. rebuffer_chains names the buffers of every such chain of four or
# more, for remove_buffers. An empty list must not reach remove_buffers, which then strips every
# buffer, the clock tree too. Sourced by place_repair.tcl and eco.tcl.
proc rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
      continue
    }
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      continue
    }
    set chain {}
    while {[string match rebuffer* [$inst getName]] && [llength [$output getITerms]] == 2 && [llength [$output getBTerms]] == 0} {
      lappend chain [$inst getName]
      set load NULL
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          set load [$iterm getInst]
        }
      }
      set next [$load findITerm X]
      if {$next eq "NULL" || [$next getNet] eq "NULL"} {
        break
      }
      set inst $load
      set output [$next getNet]
    }
    if {[llength $chain] >= 4} {
      lappend names {*}$chain
    }
  }
  return $names
}
