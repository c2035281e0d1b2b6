# Detailed-route stage, before the router: buffers that drive nothing
# In run c6 ten BUFx6f/BUFx12f "wire" repeaters reached the router with
# loadless output nets (RSZ-0104 at global routing), and the router stopped
# on their output pins, which no guide reaches (DRT-0222). They were the
# scan-link buffers that the scan reorder of the clock-tree stage left when
# it moved their links (19 with their chains); the reorder now removes them
# itself (FLW-0952, run d1). This stage stays as a guard: such buffers are
# removed, and the buffer before them in turn, until none is left, and the
# count is reported (0 expected).
set block [ord::get_db_block]
set removed 0
while {1} {
  set dangling {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        lappend dangling [list $inst $net]
      }
    }
  }
  if {![llength $dangling]} break
  foreach pair $dangling {
    lassign $pair inst net
    utl::info FLW 962 "Removing [$inst getName] ([[$inst getMaster] getName]), which drives nothing on [$net getName]."
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 963 "Removed $removed buffers that drove nothing."
