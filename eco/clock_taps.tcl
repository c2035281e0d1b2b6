# Clock pins that the leaf moves of eco/clock_ports.tcl leave outside the
# aim, and clock pins over the slew aim, each get a clock buffer of their own
# (A0 only: B0 keeps the clock tree).
#
# - Slew: register clock pins over ECO_CLOCK_PIN_SLEW ps at the slow corner
#   (58 ps by default; the sign-off limit is 60 ps at TT, and run d1_eco's
#   worst pins read 1.07 times their TT slew at SS) take a buffer at their
#   centre, fed from their own net. In run d1_eco, clk_fabric's reset
#   synchronizer and valid registers hung on 110 um branch nets of the tree
#   (107.2 ps and 74.1 ps at TT) and six prefetch registers on a 38 um leaf
#   (67.1 ps).
# - Late port registers, which no leaf within reach serves near the mean,
#   take a buffer near them fed from an earlier net of the same clock and
#   gating, whose arrival plus the buffer's delay comes nearest the mean. In
#   run d1_eco, 48 clk_core port registers, the read-data registers of
#   fetch the most, stood up to 70.6 ps after the mean at SS.
# - Early port registers take buffers in series on their clock pin, one at a
#   time, each measured, until they are within the aim (clk_fabric's
#   tx.east_valid stood 87.0 ps before its mean in run d1_eco, against 47.6).
#
# Sourced by eco/round.tcl after eco/clock_ports.tcl, whose procedures
# (net_source, pin_arrival, clock_arrival) and port-register list it uses. The new nets are added to ::clock_port_nets
# for routing. Arrivals of the new nets are placement estimates, with the
# routed parasitics read again for every other net.

set tap_master [expr {[info exists ::env(ECO_TAP_BUFFER)] ? $::env(ECO_TAP_BUFFER) : "BUFx4f_ASAP7_75t_L"}]
set slew_aim [expr {[info exists ::env(ECO_CLOCK_PIN_SLEW)] ? $::env(ECO_CLOCK_PIN_SLEW) : 58}]
# estimated delay of a tap buffer and its short net, at the slow corner
set tap_delay [expr {[info exists ::env(ECO_TAP_DELAY)] ? $::env(ECO_TAP_DELAY) : 22}]
set tap_reach [expr {([info exists ::env(ECO_TAP_REACH)] ? $::env(ECO_TAP_REACH) : 40) * $dbu}]
set tap_cluster [expr {([info exists ::env(ECO_TAP_CLUSTER)] ? $::env(ECO_TAP_CLUSTER) : 20) * $dbu}]
set tap_fanout [expr {[info exists ::env(ECO_TAP_FANOUT)] ? $::env(ECO_TAP_FANOUT) : 12}]
set tap_limit [expr {[info exists ::env(ECO_TAP_LIMIT)] ? $::env(ECO_TAP_LIMIT) : 24}]
# a tree net feeds at most this many new buffers, so that its own load and
# arrival stay about as they were
set tap_net_fanout [expr {[info exists ::env(ECO_TAP_NET_FANOUT)] ? $::env(ECO_TAP_NET_FANOUT) : 2}]
set chain_limit [expr {[info exists ::env(ECO_TAP_CHAIN)] ? $::env(ECO_TAP_CHAIN) : 4}]
set tap_index 0
set tag [file tail $round_out]

# a buffer at (x, y) fed from net "from", driving the clock pins "sinks"
proc add_tap {from sinks x y} {
  set block [ord::get_db_block]
  incr ::tap_index
  set name eco_clock_${::tag}_$::tap_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tap_master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  set ::parasitics_stale 1
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::clock_port_nets $from $net
  return $buffer
}

proc centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# 1. clock pins over the slew aim, by net
refresh_parasitics
set slew_nets [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_aim} continue
  set iterm [$inst findITerm CLK]
  dict lappend slew_nets [[$iterm getNet] getName] $iterm
  utl::info FLW 985 [format "eco: clock pin %s/CLK at %.1f ps at the slow corner" [$inst getName] $slew]
}
dict for {name iterms} $slew_nets {
  set net [[lindex $iterms 0] getNet]
  lassign [centre $iterms] x y
  set buffer [add_tap $net $iterms $x $y]
  utl::info FLW 986 "eco: [llength $iterms] clock pins of $name behind [$buffer getName] for slew"
}

# tree nets with their sources and driver arrivals: every net from a
# register's clock pin up to its port through buffers and gates; nets of
# macro clock buffers, and nets whose driver is an inverter, are left out
set tree_nets [dict create]
proc walk_tree {net} {
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::tree_nets $name]} return
    set driver [net_driver $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master] || [string match sram_clock* $name]} return
    dict set ::tree_nets $name [list $net $inst [net_source $net {^BUF}]]
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
}

# port registers outside the aim, by clock, measured at the slow corner
proc port_outliers {} {
  set result [dict create]
  dict for {clock_port entries} $::by_clock {
    set clock [get_clocks -quiet $clock_port]
    if {$clock eq ""} continue
    set aim [expr {$::aim_fraction * [get_property $clock period]}]
    set times {}
    foreach entry $entries {
      set time [clock_arrival [lindex $entry 0]]
      if {$time ne ""} { lappend times [list [lindex $entry 0] $time [lindex $entry 2]] }
    }
    if {![llength $times]} continue
    # the mean of all the clock's registers, as sign-off counts it
    set mean [register_mean $clock_port]
    if {$mean eq ""} continue
    set out {}
    foreach t $times {
      if {abs([lindex $t 1] - $mean) > $aim} { lappend out $t }
    }
    dict set result $clock_port [list $mean $aim $out [llength $times]]
  }
  return $result
}

# 2. late port registers: a tap from an earlier tree net
refresh_parasitics
dict for {name members} $leaf_regs {
  walk_tree [[[lindex $members 0] findITerm CLK] getNet]
}
set outliers [port_outliers]
set net_arrival [dict create]
set net_taps [dict create]
dict for {clock_port record} $outliers {
  lassign $record mean aim out count
  utl::info FLW 987 [format "eco: %s: %d of %d port registers beyond %.1f ps of the mean %.1f ps before the taps" \
    $clock_port [llength $out] $count $aim $mean]
  set late {}
  foreach t $out {
    if {[lindex $t 1] > $mean} { lappend late $t }
  }
  set late [lsort -real -decreasing -index 1 $late]
  set taps 0
  set taken [dict create]
  foreach seed $late {
    lassign $seed inst time source
    if {[dict exists $taken [$inst getName]] || $taps >= $tap_limit} continue
    lassign [$inst getLocation] x0 y0
    # registers of the same source and leaf near the seed
    set leaf [[$inst findITerm CLK] getNet]
    set group {}
    foreach other $late {
      lassign $other oinst otime osource
      if {[dict exists $taken [$oinst getName]] || $osource ne $source} continue
      if {[[$oinst findITerm CLK] getNet] ne $leaf} continue
      lassign [$oinst getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) > $tap_cluster} continue
      lappend group [$oinst findITerm CLK]
      if {[llength $group] >= $tap_fanout} break
    }
    lassign [centre $group] cx cy
    # the tree net of the same source nearest the mean once tapped
    set best ""
    set best_estimate $time
    dict for {net_name entry} $tree_nets {
      lassign $entry net driver net_src
      if {$net_src ne $source || $net eq $leaf} continue
      if {[dict exists $net_taps $net_name] && [dict get $net_taps $net_name] >= $tap_net_fanout} continue
      if {![dict exists $net_arrival $net_name]} {
        dict set net_arrival $net_name \
          [pin_arrival $driver [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
      }
      set arrival [dict get $net_arrival $net_name]
      if {$arrival eq ""} continue
      set estimate [expr {$arrival + $tap_delay}]
      if {abs($estimate - $mean) >= abs($best_estimate - $mean)} continue
      set near 0
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $cx) + abs($y - $cy) <= $tap_reach} {
          set near 1
          break
        }
      }
      if {$near} {
        set best $net
        set best_estimate $estimate
      }
    }
    if {$best eq "" || abs($best_estimate - $mean) > abs($time - $mean) - $aim / 5} {
      utl::warn FLW 988 [format "eco: %s port register %s at %.1f ps, mean %.1f: no tree net within reach to tap" \
        $clock_port [$inst getName] $time $mean]
      continue
    }
    set buffer [add_tap $best $group $cx $cy]
    dict incr net_taps [$best getName]
    foreach iterm $group { dict set taken [[$iterm getInst] getName] 1 }
    incr taps
    utl::info FLW 989 [format "eco: %s: %d port registers from %s (%.1f ps) behind %s on %s (about %.1f ps), mean %.1f" \
      $clock_port [llength $group] [$leaf getName] $time [$buffer getName] [$best getName] $best_estimate $mean]
  }
}

# 3. early port registers: buffers in series, each measured
for {set pass 1} {$pass <= $chain_limit} {incr pass} {
  refresh_parasitics
  set outliers [port_outliers]
  set added 0
  dict for {clock_port record} $outliers {
    lassign $record mean aim out count
    # earliest first, at most half the tap limit of new buffers a pass
    set early [dict create]
    foreach t [lsort -real -increasing -index 1 $out] {
      if {[lindex $t 1] < $mean} { dict lappend early [[[lindex $t 0] findITerm CLK] getNet] [lindex $t 0] }
    }
    set buffers 0
    dict for {net insts} $early {
      if {[incr buffers] > $tap_limit / 2} break
      set iterms [lmap inst $insts {$inst findITerm CLK}]
      lassign [centre $iterms] x y
      set buffer [add_tap $net $iterms $x $y]
      incr added
      utl::info FLW 990 [format "eco: %s: %d early port registers (%s at %.1f ps, mean %.1f) behind %s, pass %d" \
        $clock_port [llength $insts] [[lindex $insts 0] getName] [clock_arrival [lindex $insts 0]] $mean \
        [$buffer getName] $pass]
    }
  }
  if {!$added} break
}

refresh_parasitics
dict for {clock_port record} [port_outliers] {
  lassign $record mean aim out count
  set worst 0.0
  foreach t $out {
    if {abs([lindex $t 1] - $mean) > $worst} { set worst [expr {abs([lindex $t 1] - $mean)}] }
  }
  utl::info FLW 991 [format "eco: %s: %d of %d port registers beyond %.1f ps of the mean %.1f ps after the taps, worst %.1f ps (estimate)" \
    $clock_port [llength $out] $count $aim $mean $worst]
}
utl::info FLW 992 "eco: $tap_index clock buffers added."
