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
