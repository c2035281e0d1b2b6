# Clock gates balanced inside the register tree
# Every register sits below a gate-level cell (a clock gate, or the buffer of
# an ungated group, flow/cts_pre.tcl), and the tree is built with these cells
# as its sinks. Gates whose registers arrive late against the median of
# their clock, at the slow corner, move their clock pin up their branch to
# the ancestor net that best takes back the difference. Gates whose
# registers arrive early (a gate of a few registers has no subtree) move it
# down, onto a net inside an ungated group's subtree. Group buffers never
# move down, so no move can close a loop. A net takes at most
# CLOCK_BALANCE_FANOUT such pins, each with a pin of the net within
# CLOCK_BALANCE_REACH um, so that its own load and stubs stay small.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_BALANCE_REACH) * $dbu}]

proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

proc iterm_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return "" }
  return [late_arrival $pin]
}

# timing names carry no escapes
proc sta_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc tree_cell {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc gate_pins {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  return [list [$inst findITerm A] [$inst findITerm Y]]
}

# registers below a gate's output, through the tree's buffers
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# the clock port above a net, through buffers and gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set term [lindex [$net getBTerms] 0]
      return [expr {$term eq "" ? "" : [$term getName]}]
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# register arrivals
report_worst_slack -max
set arrival_of [dict create]
set clock_of [dict create]
set reference [dict create]
foreach clock [all_clocks] {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [late_arrival $pin]
    if {$time eq ""} continue
    dict set arrival_of [get_full_name $pin] $time
    dict set clock_of [get_full_name $pin] [get_name $clock]
    lappend times $time
  }
  if {[llength $times]} { dict set reference [get_name $clock] [median $times] }
}

# lateness of each gate's registers
set lateness {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] && ![string match clkgroup_* [$inst getName]]} continue
  lassign [gate_pins $inst] input output
  if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
  set times {}
  set clock ""
  foreach iterm [registers_below [$output getNet]] {
    set name [sta_name $iterm]
    if {![dict exists $arrival_of $name]} continue
    lappend times [dict get $arrival_of $name]
    set clock [dict get $clock_of $name]
  }
  if {![llength $times]} continue
  lappend lateness [list $inst [expr {[median $times] - [dict get $reference $clock]}]]
}

# nets inside the ungated groups' subtrees, for early gates
set group_nets {}
foreach inst [$block getInsts] {
  if {![string match clkgroup_* [$inst getName]]} continue
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set load ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load $iterm
      if {[tree_cell [$iterm getInst]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
    if {$load eq ""} continue
    set time [iterm_arrival $load]
    if {$time ne ""} { lappend group_nets [list $net $time] }
  }
}

proc nearest_pin {net gx gy} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

# latest first
set added [dict create]
set moves 0
set before {}
set after {}
foreach entry [lsort -real -decreasing -index 1 $lateness] {
  lassign $entry gate late
  lappend before $late
  lassign [gate_pins $gate] input output
  set here [iterm_arrival $input]
  set best_net ""
  set best_gain 0
  set best_error [expr {abs($late)}]
  if {$here ne "" && $late > $::env(CLOCK_BALANCE_MIN)} {
    lassign [$gate getLocation] gx gy
    set net [$input getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "" || ![tree_cell [$driver getInst]] || [string match clkgroup_* [[$driver getInst] getName]]} break
      set upstream ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upstream $iterm }
      }
      if {$upstream eq ""} break
      set time [iterm_arrival $upstream]
      if {$time eq ""} break
      set net [$upstream getNet]
      set gain [expr {$here - $time}]
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $::env(CLOCK_BALANCE_FANOUT)} continue
      set nearest [nearest_pin $net $gx $gy]
      if {$nearest eq "" || $nearest > $reach} continue
      set error [expr {abs($late - $gain)}]
      if {$error < $best_error - 5} {
        set best_error $error
        set best_net $net
        set best_gain $gain
      }
    }
  }
  if {$here ne "" && $late < -$::env(CLOCK_BALANCE_MIN) && [string match ICG* [[$gate getMaster] getName]]} {
    lassign [$gate getLocation] gx gy
    set root [clock_root [$input getNet]]
    foreach candidate $group_nets {
      lassign $candidate net time
      if {$net eq [$input getNet]} continue
      # a gate never changes clock, and a macro's own clock net takes no gate
      if {[string match sram_clock_* [$net getName]] || [clock_root $net] ne $root} continue
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $::env(CLOCK_BALANCE_FANOUT)} continue
      set error [expr {abs($late + $time - $here)}]
      if {$error >= $best_error - 5} continue
      set nearest [nearest_pin $net $gx $gy]
      if {$nearest eq "" || $nearest > $reach} continue
      set best_error $error
      set best_net $net
      set best_gain [expr {$here - $time}]
    }
  }
  if {$best_net ne ""} {
    $input disconnect
    $input connect $best_net
    dict incr added [$best_net getName]
    incr moves
    lappend after [expr {$late - $best_gain}]
  } else {
    lappend after $late
  }
}
if {[llength $before]} {
  utl::info FLW 953 [format "%d gate-level cells, their registers' median arrival against their clock's median: %.1f ps (%.1f to %.1f)" \
    [llength $before] [median $before] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before]]
  utl::info FLW 954 [format "Moved %d gate clock pins, estimated after: %.1f ps (%.1f to %.1f)" \
    $moves [median $after] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}
