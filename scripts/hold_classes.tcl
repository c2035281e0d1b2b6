# Hold buffers of a database by the class of path that they delay: input
# ports, scan links, SRAM inputs, and paths between registers. A buffer
# belongs to the path that it ends on, followed through any further buffers.
read_db $::env(ODB)
set block [ord::get_db_block]

proc buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# the first cell that is not a buffer, upstream
proc source_of {inst} {
  while {1} {
    set net [[input_of $inst] getNet]
    if {[llength [$net getBTerms]]} { return port }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![buffer_cell $driver]} { return cell }
    set inst $driver
  }
}

proc endpoint_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# the first register, gate or macro pin downstream, through any logic
proc endpoint_of {inst} {
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 200} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[endpoint_cell [$iterm getInst]]} { return $iterm }
        lappend pending [$iterm getInst]
      }
      if {[llength [[$output getNet] getBTerms]]} { return output_port }
    }
  }
  return ""
}

set counts [dict create ports 0 scan 0 sram 0 registers 0 other 0]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr total
  set class other
  if {[source_of $inst] eq "port"} {
    set class ports
  } else {
    set sink [endpoint_of $inst]
    if {$sink ne "" && $sink ne "output_port"} {
      set pin [[$sink getMTerm] getName]
      if {[[[$sink getInst] getMaster] isBlock]} {
        set class sram
      } elseif {$pin eq "SI"} {
        set class scan
      } else {
        set class registers
      }
    }
  }
  dict incr counts $class
}
if {!$total} { utl::error FLW 970 "No hold buffers in $::env(ODB)." }
puts "hold buffers $total"
dict for {class count} $counts {
  puts [format "  %-10s %6d" $class $count]
}
