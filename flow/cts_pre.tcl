# Clock nets are estimated on M5 and M6, where the tree is routed (global
# routing keeps clock nets on M5 to M7, flow/grt_pre.tcl). The platform's
# default clock RC is M2's, which more than doubles the estimated insertion.
set_wire_rc -clock -layers {M5 M6}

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
  if {!$count} { utl::error FLW 938 "Macro [$inst getName] has no connected clock pin." }
}
utl::info FLW 939 "Disconnected [llength $::sram_clock_pins] macro clock pins for clock tree synthesis."

# Clock gates sized for the tree
# A gate's clock pin stands earlier than its registers by the gate and its
# subtree, and its enable is timed to that earlier edge. The RTL's
# ICGx1_ASAP7_75t_R takes about 50 ps at SS into its subtree's first buffer,
# the LVT gate of four times the drive about 30 ps.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} { utl::error FLW 948 "No master $::env(CLOCK_GATE_CELL)." }
set resized 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr resized
  }
}
utl::info FLW 949 "Clock gates to $::env(CLOCK_GATE_CELL): $resized."

# Clock gates at the centre of their registers
# The tree builder roots each gate's subtree at the gate. Placement puts a
# gate beside its enable logic, a median 22 um and up to 137 um from the
# centre of its registers (run a3), so the subtree began with a long wire.
# Each gate moves to the centre of its gated clock's sinks; the legalizer
# after the tree puts it on the nearest free site.
set moved 0
set total 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} continue
  set box [$inst getBBox]
  set x [expr {$sx / $count - [$box getDX] / 2}]
  set y [expr {$sy / $count - [$box getDY] / 2}]
  lassign [$inst getLocation] old_x old_y
  set total [expr {$total + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 945 [format "Moved %d clock gates to the centre of their registers, %.1f um on average." \
  $moved [expr {$moved ? double($total) / $moved / [$block getDbUnitsPerMicron] : 0}]]

# Ungated registers in groups, each behind a clock buffer
# About 80% of the clk_core registers sit behind a clock gate and its
# subtree. The ungated ones are split by location into groups of at most
# CLOCK_GROUP_SIZE, the clock gates' own size, each driven by a buffer at
# its centre, so that every register sits at the same depth below a
# gate-level cell and the tree needs no delay chain to balance the two.
proc register_groups {members limit} {
  if {[llength $members] <= $limit} { return [list $members] }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [register_groups [lrange $sorted $half end] $limit]]
}

set group_master [[ord::get_db] findMaster $::env(CLOCK_GROUP_BUFFER)]
if {$group_master eq "NULL"} { utl::error FLW 946 "No master $::env(CLOCK_GROUP_BUFFER)." }
foreach port {clk_core clk_fabric clk_csr} {
  set net [[$block findBTerm $port] getNet]
  set members {}
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set box [$inst getBBox]
      lappend members [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {!$gates || [llength $members] < $::env(CLOCK_GROUP_SIZE)} continue
  set index 0
  foreach group [register_groups $members $::env(CLOCK_GROUP_SIZE)] {
    set buffer [odb::dbInst_create $block $group_master "clkgroup_${index}_$port"]
    set group_net [odb::dbNet_create $block "${port}_group_$index"]
    $group_net setSigType CLOCK
    set sx 0
    set sy 0
    foreach member $group {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $group_net
      incr sx $x
      incr sy $y
    }
    set count [llength $group]
    $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
      if {[$iterm isOutputSignal]} { $iterm connect $group_net }
    }
    incr index
  }
  utl::info FLW 947 "$port: [llength $members] ungated registers in $index groups behind $::env(CLOCK_GROUP_BUFFER)."
}
