# Subtrees of the clock tree whose port registers all arrive early take a
# delay buffer at their root, ahead of the leaf moves (A0 only: B0 keeps the
# clock tree).
#
# Sign-off's clocks check holds each clock's port registers within 5% of the
# period of the mean clock arrival of all that clock's registers, the mean
# that the SDC's at_mean_arrival counts the port budgets from. In the
# sign-off of d2_eco3 at the B0 period, 287 clk_core port registers stood
# more than 50.0 ps before that mean at SS, none more than 60.9 ps: nearly
# all of them under one branch of the tree, clkbuf_3_5_0_clk_core, whose
# 2,662 registers arrived 62.6 to 5.3 ps before the mean (706 of them port
# registers, 60.9 to 25.1 ps before it). Whole subtrees early by the same
# few picoseconds call for a delay at their root, not for a buffer on every
# leaf; the leaf moves and taps that follow take the registers that no
# subtree shift can serve.
#
# The tree is walked from the port down. A buffer or clock gate whose port
# registers span lo to hi about the mean, with lo below -aim, takes a
# buffer of ECO_SHIFT_CELL ahead of its input when the whole span fits
# inside the aim once shifted by that buffer's delay (its estimate at
# first, ECO_SHIFT_DELAY ps, then its measured delay); otherwise its
# children are tried. Each pass is measured with the routed parasitics read
# again (new nets on placement estimates), up to ECO_SHIFT_PASSES passes, so
# that a subtree still early after one buffer takes a second in series.
#
# Sourced by eco/clock_ports.tcl once it has traced the port registers
# (port_regs) and the leaves (leaf_regs, source_of_leaf), ahead of its
# moves. New nets are added to ::clock_port_nets for routing.

set shift_cell [expr {[info exists ::env(ECO_SHIFT_CELL)] ? $::env(ECO_SHIFT_CELL) : "BUFx2_ASAP7_75t_L"}]
set shift_delay [expr {[info exists ::env(ECO_SHIFT_DELAY)] ? $::env(ECO_SHIFT_DELAY) : 14.0}]
set shift_passes [expr {[info exists ::env(ECO_SHIFT_PASSES)] ? $::env(ECO_SHIFT_PASSES) : 3}]
# the span kept free of the aim's edges, for the estimate's error
set shift_guard [expr {[info exists ::env(ECO_SHIFT_GUARD)] ? $::env(ECO_SHIFT_GUARD) : 3.0}]
set shift_limit [expr {[info exists ::env(ECO_SHIFT_LIMIT)] ? $::env(ECO_SHIFT_LIMIT) : 48}]
set shift_index 0
set shift_tag [file tail $round_out]

# the tree node above a clock pin's net: the buffer or clock gate driving it
proc tree_parent {net} {
  set driver [net_driver $net]
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [list $inst CLK] }
  if {[string match BUF* $master]} { return [list $inst A] }
  return ""
}

# node -> its children nodes and its port registers, from the port registers up
proc build_shift_tree {registers} {
  set ::shift_children [dict create]
  set ::shift_regs [dict create]
  set ::shift_tops {}
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    set below ""
    while {1} {
      set parent [tree_parent $net]
      if {$parent eq ""} {
        if {$below ne "" && [lsearch -exact $::shift_tops $below] < 0} { lappend ::shift_tops $below }
        break
      }
      lassign $parent node pin
      set name [$node getName]
      dict lappend ::shift_regs $name $inst
      if {$below ne ""} {
        if {![dict exists $::shift_children $name] || [lsearch -exact [dict get $::shift_children $name] $below] < 0} {
          dict lappend ::shift_children $name $below
        }
      }
      set below $name
      set net [[$node findITerm $pin] getNet]
      if {$net eq "NULL"} break
    }
  }
}

# a buffer ahead of a node's clock input, at the node
proc add_shift {node_name} {
  set block [ord::get_db_block]
  set node [$block findInst $node_name]
  set master [[$node getMaster] getName]
  set in [$node findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  set from [$in getNet]
  incr ::shift_index
  set name eco_shift_${::shift_tag}_$::shift_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::shift_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  $in disconnect
  $in connect $net
  set ::parasitics_stale 1
  lassign [$node getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::clock_port_nets $from $net
  return $buffer
}

# the port-register span of a node about the mean, in ps
proc node_span {name devs} {
  set lo ""
  set hi ""
  foreach inst [dict get $::shift_regs $name] {
    if {![dict exists $devs [$inst getName]]} continue
    set d [dict get $devs [$inst getName]]
    if {$lo eq "" || $d < $lo} { set lo $d }
    if {$hi eq "" || $d > $hi} { set hi $d }
  }
  return [list $lo $hi]
}

proc choose_shifts {name devs aim delay guard} {
  lassign [node_span $name $devs] lo hi
  if {$lo eq "" || $lo >= -$aim} { return {} }
  # the delay that takes lo inside the aim must keep hi inside it too, and
  # be worth a buffer
  if {$hi + $delay <= $aim - $guard && -$aim - $lo >= $delay / 3.0} {
    return [list [list $name $lo $hi]]
  }
  set chosen {}
  if {[dict exists $::shift_children $name]} {
    foreach child [dict get $::shift_children $name] {
      lappend chosen {*}[choose_shifts $child $devs $aim $delay $guard]
    }
  }
  return $chosen
}

utl::info FLW 1011 "eco: clock shift: $shift_cell, about $shift_delay ps at the slow corner, aim [expr {$aim_fraction * 100}]% of the period"

# each clock port's port registers and their deviations from the mean
proc shift_deviations {clock_port} {
  set mean [register_mean $clock_port]
  set devs [dict create]
  if {$mean eq ""} { return [list "" {} $devs] }
  set registers {}
  dict for {name inst} $::port_regs {
    if {![dict exists $::register_port $name] || [dict get $::register_port $name] ne $clock_port} continue
    set t [clock_arrival $inst]
    if {$t eq ""} continue
    lappend registers $inst
    dict set devs $name [expr {$t - $mean}]
  }
  return [list $mean $registers $devs]
}

set shift_delay_of [dict create]
refresh_parasitics
for {set pass 1} {$pass <= $shift_passes && $shift_index < $shift_limit} {incr pass} {
  set added [dict create]
  foreach clock_port [dict keys $register_port_members] {
    set clock [get_clocks -quiet $clock_port]
    if {$clock eq ""} continue
    set aim [expr {$aim_fraction * [get_property $clock period]}]
    lassign [shift_deviations $clock_port] mean registers devs
    if {![llength $registers]} continue
    build_shift_tree $registers
    set early 0
    dict for {name d} $devs { if {$d < -$aim} { incr early } }
    set delay $shift_delay
    if {[dict exists $shift_delay_of $clock_port]} { set delay [dict get $shift_delay_of $clock_port] }
    utl::info FLW 1012 [format "eco: clock shift pass %d: %s: %d of %d port registers more than %.1f ps before the mean %.1f ps" \
      $pass $clock_port $early [llength $registers] $aim $mean]
    # a node above every port register of its clock is not shifted: the
    # walk starts below it
    set starts {}
    set queue $::shift_tops
    while {[llength $queue]} {
      set name [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[llength [dict get $::shift_regs $name]] == [llength $registers] && [dict exists $::shift_children $name]} {
        lappend queue {*}[dict get $::shift_children $name]
      } else {
        lappend starts $name
      }
    }
    set chosen {}
    foreach start $starts {
      lappend chosen {*}[choose_shifts $start $devs $aim $delay $shift_guard]
    }
    foreach entry $chosen {
      lassign $entry name lo hi
      if {$shift_index >= $shift_limit} {
        utl::warn FLW 1013 "eco: clock shift: $shift_limit buffers added, $name left"
        continue
      }
      set buffer [add_shift $name]
      dict lappend added $clock_port [list $name $lo [$buffer getName]]
      utl::info FLW 1014 [format "eco: clock shift: %s ahead of %s, %d port registers from %.1f to %.1f ps about the mean" \
        [$buffer getName] $name [llength [dict get $::shift_regs $name]] $lo $hi]
    }
  }
  if {![dict size $added]} break
  # what each buffer moved its subtree's earliest port register by, against
  # the new mean, for the next pass's choice
  refresh_parasitics
  dict for {clock_port entries} $added {
    lassign [shift_deviations $clock_port] mean registers devs
    build_shift_tree $registers
    set moved {}
    foreach entry $entries {
      lassign $entry name lo buffer_name
      lassign [node_span $name $devs] new_lo new_hi
      if {$new_lo ne ""} { lappend moved [expr {$new_lo - $lo}] }
    }
    if {[llength $moved]} {
      set measured [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]
      dict set shift_delay_of $clock_port $measured
      utl::info FLW 1015 [format "eco: clock shift pass %d: %s: %d buffers moved their subtrees by %.1f ps on average at the slow corner (estimate)" \
        $pass $clock_port [llength $moved] $measured]
    }
  }
}
foreach clock_port [dict keys $register_port_members] {
  set clock [get_clocks -quiet $clock_port]
  if {$clock eq ""} continue
  set aim [expr {$aim_fraction * [get_property $clock period]}]
  lassign [shift_deviations $clock_port] mean registers devs
  set early 0
  set late 0
  dict for {name d} $devs {
    if {$d < -$aim} { incr early }
    if {$d > $aim} { incr late }
  }
  utl::info FLW 1016 [format "eco: clock shift: %s: %d early and %d late of %d port registers beyond %.1f ps of the mean %.1f ps after the shifts (estimate)" \
    $clock_port $early $late [llength $registers] $aim $mean]
}
utl::info FLW 1017 "eco: clock shift: $shift_index buffers added."
