# Clock nets are estimated on M5, where the tree is routed. The platform's
# default clock RC is M2's, which more than doubles the estimated insertion.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart
# from their flops. They are hung on the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
    incr count
  }
  if {!$count} { utl::error FLW 940 "Macro [$inst getName] has no connected clock pin." }
}
utl::info FLW 941 "Disconnected [llength $::sram_clock_pins] macro clock pins for clock tree synthesis."
