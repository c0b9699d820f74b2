# The SRAM clock pins are taken off their gate nets before the tree is built. The post-tree hook
# hangs them back on the gate outputs through one buffer, so that every SRAM is clocked from a
# short early branch. The SRAM read takes 6.5 ns at the slow corner, and its inputs need 0.7 to
# 1.0 ns of hold at the fast corner.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^[AB]_(BIST_)?CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] == 0} {
  utl::error FLW 970 "No SRAM clock pins found."
}

# register branches
# A clock net that feeds clock gates and registers alike has its registers moved behind a buffer
# of their own, so that the tree builder gives them a tree apart from the gates. The registers
# below a gate are clocked later by the gate and its own tree, so the post-tree hook delays each
# of these branches at its head, where a fanout of one makes the delay cheap.
set block [ord::get_db_block]
set ::clock_branches {}
set clock_nets {}
foreach mux {u_core_clock_mux.u_cell u_axi_clock_mux.u_cell} {
  lappend clock_nets [[[$block findInst $mux] findITerm X] getNet]
}
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
    lappend clock_nets [$gclk getNet]
  }
}
foreach net $clock_nets {
  set gates 0
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
      incr gates
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {$gates == 0 || $registers eq {}} {
    continue
  }
  set name clock_branch_[llength $::clock_branches]
  set head [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $output
  }
  [$head findITerm A] connect $net
  [$head findITerm X] connect $output
  $head setLocation [expr {round($sum_x / [llength $registers])}] [expr {round($sum_y / [llength $registers])}]
  $head setPlacementStatus PLACED
  lappend ::clock_branches $name
}
puts "register branches apart from the gates: [llength $::clock_branches]"
