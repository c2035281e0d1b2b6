# Detailed-route stage, before the router: buffers that drive nothing
# Repair at global routing can leave a chain of repeaters whose last net has
# lost its loads (ten BUFx6f/BUFx12f "wire" repeaters in run c6, on nets the
# repair reported with RSZ-0104). The router stops on their output pins,
# which no guide reaches (DRT-0222). Such buffers are removed, and the buffer
# before them in turn, until none is left.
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
