# Port registers whose clock arrives far from their clock's port-register
# mean, at the slow corner with the routed parasitics, move their clock pin
# to a nearby leaf net of the same clock and the same gating whose registers
# arrive nearer that mean. The sign-off clocks check allows 5% of the period
# (run c6: three clk_fabric port registers, tx.east_valid the worst at
# 92.9 ps before the mean against 47.6 ps, at SS). A register behind a clock
# gate moves only to another leaf of the same gate, and an ungated register
# only to an ungated leaf, so that no register changes its enable.
#
# Sourced by eco/round.tcl with the design, constraints and parasitics read.
# Sets ::clock_port_nets to the nets whose pins changed, for rerouting.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set aim_fraction [expr {[info exists ::env(ECO_PORT_SKEW_AIM)] ? $::env(ECO_PORT_SKEW_AIM) : 0.045}]
set reach [expr {([info exists ::env(ECO_PORT_REACH)] ? $::env(ECO_PORT_REACH) : 30) * $dbu}]
# a leaf takes at most this many moved pins, so that its own load and
# arrival stay as they were, and a round moves at most ECO_PORT_MOVES pins a
# clock: more outliers than that call for a change of the tree, not of its
# leaves. The limit is a clock's own, since in run d1's first finishing round
# a shared one went to 40 clk_core registers and left clk_fabric's three.
set leaf_fanout [expr {[info exists ::env(ECO_PORT_FANOUT)] ? $::env(ECO_PORT_FANOUT) : 2}]
set move_limit [expr {[info exists ::env(ECO_PORT_MOVES)] ? $::env(ECO_PORT_MOVES) : 40}]
# a register moves only to a leaf whose driver is within this many um of it
# (30.8 um is the 99th percentile of the register-to-leaf-driver distance in
# run d2_eco3): d2_eco3's pass moved csr.counters[5].event_count[0] 55 um
# from its new leaf's driver, and sign-off read 87.5 ps of clock-pin slew
# on that leaf at TT, against 60
set driver_reach [expr {([info exists ::env(ECO_PORT_DRIVER_REACH)] ? $::env(ECO_PORT_DRIVER_REACH) : 30) * $dbu}]
set ::clock_port_nets {}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc is_comb {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the clock port and the gate above a net: the first clock gate on the way
# up, or "free" for a net that only buffers (cells matching "through")
# separate from its port
proc net_source {net through} {
  set gate free
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set term [lindex [$net getBTerms] 0]
      if {$term eq ""} { return "" }
      return [list [$term getName] $gate]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq "free"} { set gate [$inst getName] }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp $through $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the same for a clock pin, through buffers and inverters
proc clock_source {iterm} {
  return [net_source [$iterm getNet] {^(BUF|INV)}]
}

# registers in the combinational fan-out of the data inputs and the fan-in
# of the outputs; reset, clock and scan control ports are left out. The scan
# chains' data ports count, as sign-off's clocks check counts them: in the
# sign-off of d2_eco, clk_core's latest port register
# (unpacker.window[1].block_register.slice[4].value[30], 62.2 ps after the
# mean at SS) was the first flop of chain 17, whose SI scan_in[17] drives,
# and sign-off counted 3,458 clk_core port registers where this trace, with
# every scan port left out, found 3,412. ECO_SCAN_PORTS = 0 leaves them out.
set scan_ports [expr {[info exists ::env(ECO_SCAN_PORTS)] ? $::env(ECO_SCAN_PORTS) : 1}]
set skip_ports [expr {$scan_ports ? {scan_en scan_mode rst_* clk_*} : {scan_* rst_* clk_*}}]
set port_regs [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  set skipped 0
  foreach pattern $skip_ports {
    if {[string match $pattern $name]} { set skipped 1 }
  }
  if {$skipped || [$term getNet] eq "NULL"} continue
  set nets [list [$term getNet]]
  set seen [dict create]
  set output [expr {[$term getIoType] eq "OUTPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$output} {
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[is_register $inst]} {
        dict set port_regs [$inst getName] $inst
      } elseif {[is_comb $inst]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
      }
    } else {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          set data_pin [expr {[string match scan_in* $name] ? "SI" : "D"}]
          if {[[$iterm getMTerm] getName] eq $data_pin} { dict set port_regs [$inst getName] $inst }
        } elseif {[is_comb $inst]} {
          foreach output_term [$inst getITerms] {
            if {[$output_term isOutputSignal] && [$output_term getNet] ne "NULL"} { lappend nets [$output_term getNet] }
          }
        }
      }
    }
  }
}

# latest rising arrival at a pin of an instance, in ps
proc pin_arrival {inst term} {
  set pin [sta::find_pin "[$inst getName]/$term"]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

proc clock_arrival {inst} {
  return [pin_arrival $inst CLK]
}

# arrivals are read from the timing graph, which a slack report brings up to
# date
report_worst_slack -max -digits 1

# every register's clock leaf, with its source
set leaf_of [dict create]
set leaf_regs [dict create]
set source_of_leaf [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set clk [$inst findITerm CLK]
  set net [$clk getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $source_of_leaf $name]} { dict set source_of_leaf $name [clock_source $clk] }
  dict lappend leaf_regs $name $inst
}

# every register's clock port, and each clock port's registers
set register_port [dict create]
set register_port_members [dict create]
dict for {leaf members} $leaf_regs {
  set source [dict get $source_of_leaf $leaf]
  if {$source eq ""} continue
  foreach inst $members {
    dict set register_port [$inst getName] [lindex $source 0]
    dict lappend register_port_members [lindex $source 0] $inst
  }
}

# The mean clock arrival of all of a clock's registers at the slow corner,
# in ps. Sign-off's clocks check counts the port registers' skew from this
# mean, as the SDC's at_mean_arrival counts the port budgets from it; until
# run d2_eco3 the finishing passes took the mean of the port registers
# alone, which in d2_eco3's sign-off stood 14.2 ps before it at SS (358.3
# against 372.5 ps), so that the passes left 287 port registers more than
# 50 ps before sign-off's mean while reading them within their aim.
proc register_mean {clock_port} {
  if {![dict exists $::register_port_members $clock_port]} { return "" }
  set sum 0.0
  set count 0
  foreach inst [dict get $::register_port_members $clock_port] {
    set time [clock_arrival $inst]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# placement estimates for new and changed nets, the routed parasitics read
# again for every other net. The clock steps' edits (a buffer added, a clock
# pin moved) mark the parasitics stale; with no edit since the last refresh
# the same estimates and the same SPEF would be read again, so the refresh is
# left out. Each refresh reads the SPEF once for each corner, several minutes
# at this size.
set ::parasitics_stale 1
proc refresh_parasitics {} {
  if {!$::parasitics_stale} {
    puts "eco: parasitics unchanged since they were last read"
    return
  }
  estimate_parasitics -placement
  foreach corner {slow fast} spef $::spef_files {
    read_spef -corner $corner $spef
  }
  set ::parasitics_stale 0
  report_worst_slack -max -digits 1
}

# subtrees whose port registers are all early take a delay at their root
if {[eco_step ECO_CLOCK_SHIFT]} {
  source [file join [file dirname [info script]] clock_shift.tcl]
  refresh_parasitics
}

# port registers by clock port
set by_clock [dict create]
dict for {name inst} $port_regs {
  set source [dict get $source_of_leaf [[[$inst findITerm CLK] getNet] getName]]
  if {$source eq ""} continue
  set time [clock_arrival $inst]
  if {$time eq ""} continue
  dict lappend by_clock [lindex $source 0] [list $inst $time $source]
}

set moved_total 0
set added [dict create]
set leaf_time [dict create]
dict for {clock_port entries} $by_clock {
  set clock [get_clocks -quiet $clock_port]
  if {$clock eq ""} continue
  set period [expr {[get_property $clock period] * 1.0}]
  set mean [register_mean $clock_port]
  if {$mean eq ""} continue
  set aim [expr {$aim_fraction * $period}]
  set outliers 0
  set moved 0
  # furthest from the mean first
  set keyed [lmap entry $entries {list [expr {abs([lindex $entry 1] - $mean)}] $entry}]
  set entries [lmap pair [lsort -real -decreasing -index 0 $keyed] {lindex $pair 1}]
  foreach entry $entries {
    lassign $entry inst time source
    if {abs($time - $mean) <= $aim} continue
    incr outliers
    lassign [$inst getLocation] x y
    set here [[$inst findITerm CLK] getNet]
    set best ""
    set best_time $time
    dict for {leaf members} $leaf_regs {
      if {$leaf eq [$here getName] || [dict get $source_of_leaf $leaf] ne $source} continue
      if {[dict exists $added $leaf] && [dict get $added $leaf] >= $leaf_fanout} continue
      set near 0
      foreach member $members {
        lassign [$member getLocation] mx my
        if {abs($mx - $x) + abs($my - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} continue
      set leaf_driver [net_driver [[[lindex $members 0] findITerm CLK] getNet]]
      if {$leaf_driver eq ""} continue
      lassign [[$leaf_driver getInst] getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > $driver_reach} continue
      if {![dict exists $leaf_time $leaf]} {
        set times {}
        foreach member [lrange $members 0 3] {
          set arrival [clock_arrival $member]
          if {$arrival ne ""} { lappend times $arrival }
        }
        dict set leaf_time $leaf [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
      }
      set time_here [dict get $leaf_time $leaf]
      if {$time_here eq ""} continue
      if {abs($time_here - $mean) < abs($best_time - $mean)} {
        set best [[lindex $members 0] findITerm CLK]
        set best_time $time_here
      }
    }
    # a move must take back at least a fifth of the aim
    if {$best ne "" && abs($best_time - $mean) > abs($time - $mean) - $aim / 5} { set best "" }
    if {$best eq "" || abs($best_time - $mean) > $aim} {
      utl::warn FLW 981 [format "eco: %s %s port register %s at %.1f ps, mean %.1f, no leaf within reach near the mean" \
        $clock_port [lindex $source 1] [$inst getName] $time $mean]
      if {$best eq ""} continue
    }
    if {$moved >= $move_limit} {
      utl::warn FLW 984 "eco: $move_limit $clock_port port register clock pins moved, [$inst getName] left."
      continue
    }
    set target [$best getNet]
    dict incr added [$target getName]
    utl::info FLW 980 [format "eco: %s port register %s from %s (%.1f ps) to %s (about %.1f ps), mean %.1f" \
      $clock_port [$inst getName] [$here getName] $time [$target getName] $best_time $mean]
    set clk [$inst findITerm CLK]
    $clk disconnect
    $clk connect $target
    set ::parasitics_stale 1
    lappend ::clock_port_nets $here $target
    incr moved
    incr moved_total
  }
  utl::info FLW 982 [format "eco: %s: %d port registers, mean %.1f ps at the slow corner, %d beyond %.1f ps" \
    $clock_port [llength $entries] $mean $outliers $aim]
}
utl::info FLW 983 "eco: moved $moved_total port register clock pins."
