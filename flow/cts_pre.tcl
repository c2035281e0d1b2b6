# Clock nets are estimated on M5 and M6, where most of the tree runs. The
# platform's clock estimate (51 ohm/um) is 2.7 times M5's resistance.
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

# Clock gates cloned by location and placed at their registers' centre
# A gate clocks one slice of a register, but 62 of the 294 gates have their
# registers spread over more than 100 um (a lane's select register, the key
# queue across the array, the pass-through's stage of 576 flip-flops). Each
# gate's registers are split by location until every part holds at most
# CLOCK_GATE_SIZE registers within CLOCK_GATE_SPAN um, and each further part
# gets a clone of the gate on the same clock, enable and test enable. Every
# gate then stands at the centre of its registers, a median 22 um from where
# placement left it beside its enable logic.
proc register_parts {members limit span} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $limit && $span_x + $span_y <= $span} { return [list $members] }
  if {[llength $members] < 2} { return [list $members] }
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_parts [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [register_parts [lrange $sorted $half end] $limit $span]]
}

proc place_at_centre {inst part} {
  set sx 0
  set sy 0
  foreach member $part {
    incr sx [lindex $member 1]
    incr sy [lindex $member 2]
  }
  set box [$inst getBBox]
  set count [llength $part]
  $inst setLocation [expr {$sx / $count - [$box getDX] / 2}] [expr {$sy / $count - [$box getDY] / 2}]
}

set dbu [$block getDbUnitsPerMicron]
set gate_span [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set members {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend members [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $members]} continue
  set parts [register_parts $members $::env(CLOCK_GATE_SIZE) $gate_span]
  place_at_centre $gate [lindex $parts 0]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
    set clone_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
    $clone_net setSigType CLOCK
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "GCLK"} {
        [$clone findITerm GCLK] connect $clone_net
      } elseif {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    foreach member $part {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at_centre $clone $part
    $clone setPlacementStatus PLACED
    incr clones
  }
}
utl::info FLW 945 "[llength $gates] clock gates at the centre of their registers, $clones clones for gates spread over more than $::env(CLOCK_GATE_SPAN) um or $::env(CLOCK_GATE_SIZE) registers."

# Ungated registers in groups, each behind a clock buffer
# About 80% of the clk_core registers sit behind a clock gate and its
# subtree. The ungated ones are split by location as the gates' registers
# are, and each group is driven by a buffer at its centre, so that every
# register sits at the same depth below a gate-level cell and the tree needs
# no delay chain to balance the two.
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
  foreach group [register_parts $members $::env(CLOCK_GROUP_SIZE) $gate_span] {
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
