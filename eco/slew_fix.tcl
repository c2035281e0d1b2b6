# Slew on the routed parasitics, for eco/round.tcl.
#
# The resizer's design-rule repair rebuilds each net from its placement
# estimate, which on long nets of the routed block reads far less than the
# extracted wire: in run d1_eco, the net of _126579_/A1 read 250.7 ps at the
# slow corner estimated and 399.5 ps extracted, and that of _141655_/B 83.6 ps
# and 327.3 ps (wire 15.8 fF and 34.0 fF). repair_design then finds nothing to
# do on them, and sign-off found 8 pins over the 0.32 ns limit. Here the pins
# over the limit less ECO_SLEW_MARGIN percent, with the routed parasitics
# read, are fixed net by net:
# - where the driver's own output is over the aim, the driver takes the next
#   larger size of the same cell and threshold flavour (run d1_eco's
#   prefetch.g_channel[0].data[167] scan flop, 385.8 ps at its QN);
# - where the loads over the aim stand more than ECO_SLEW_SPLIT um from the
#   driver, they take a buffer halfway to their centre, fed from the net (the
#   far end of _141655_/B's net, 57 um from its INVx4 driver); nearer ones
#   take a larger driver.
# New and resized cells are legalized and their nets rerouted by the round.

set slew_buffer [expr {[info exists ::env(ECO_SLEW_BUFFER)] ? $::env(ECO_SLEW_BUFFER) : "BUFx4_ASAP7_75t_L"}]
set slew_fix_index 0
# loads nearer their driver than this (microns) take a larger driver, not a buffer
set slew_split [expr {([info exists ::env(ECO_SLEW_SPLIT)] ? $::env(ECO_SLEW_SPLIT) : 20) * [[ord::get_db_block] getDbUnitsPerMicron]}]

# threshold flavour of an ASAP7 cell name
proc cell_flavour {name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    return $flavour
  }
  return ""
}

# the next larger cell of the same name stem, pins and flavour (NAND2x1 to
# NAND2x2, SDFHx1 to SDFHx2), or "" if none; the flow's dont-use patterns
# bind, except for the scan flops, which the flow puts in by database edits
proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}
proc next_drive {master_name} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master_name -> stem flavour]} { return "" }
  set master [[ord::get_db] findMaster $master_name]
  set pins [pin_names $master]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set best ""
  set best_area 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${stem}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $name]} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name] && ![string match SDF* $pattern]} { set barred 1 }
      }
      if {$barred || [pin_names $candidate] ne $pins} continue
      if {[get_lib_cells -quiet */$name] eq ""} continue
      set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$candidate_area <= $area} continue
      if {$best eq "" || $candidate_area < $best_area} {
        set best $name
        set best_area $candidate_area
      }
    }
  }
  return $best
}

# pins over the aim, as the timer reports them with the parasitics loaded
proc slew_violators {aim_ps report} {
  set_max_transition $aim_ps [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition 320 [current_design]
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend pins [list $pin $slew]
    } elseif {[string match *VIOLATED* $line]} {
      close $stream
      utl::error FLW 993 "eco: unparsed slew report line: $line"
    }
  }
  close $stream
  return $pins
}

# returns the number of cells resized or added
proc fix_routed_slew {label} {
  set margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
  set aim [expr {320.0 * (1.0 - $margin / 100.0)}]
  set block [ord::get_db_block]
  set by_net [dict create]
  foreach entry [slew_violators $aim $::round_out/slew_$label.rpt] {
    lassign $entry name slew
    if {[string first / $name] < 0} {
      utl::warn FLW 994 "eco: slew at port $name, which the round does not drive"
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { set pin [get_pins -quiet $name] }
    if {$pin eq ""} {
      utl::warn FLW 994 "eco: slew pin $name not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend by_net [get_full_name $net] [list $pin $slew]
  }
  set changed 0
  dict for {net_name entries} $by_net {
    set db_net [$block findNet $net_name]
    if {$db_net eq "NULL"} { set db_net [$block findNet [string map {[ \\[ ] \\]} $net_name]] }
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      utl::warn FLW 995 "eco: slew net $net_name has no cell driver"
      continue
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set driver_over 0
    set loads {}
    foreach entry $entries {
      lassign $entry pin slew
      if {[get_property $pin direction] eq "output"} {
        set driver_over 1
      } else {
        lappend loads $pin
      }
    }
    set worst [tcl::mathfunc::max {*}[lmap e $entries {lindex $e 1}]]
    # the loads over the aim, their centre and its distance from the driver
    set inst [$driver getInst]
    lassign [$inst getLocation] dx dy
    set iterms {}
    set sx 0
    set sy 0
    foreach pin $loads {
      set full [get_full_name $pin]
      set load_inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $full]]]
      if {$load_inst eq "NULL"} { set load_inst [$block findInst [file dirname $full]] }
      if {$load_inst eq "NULL"} continue
      lappend iterms [$load_inst findITerm [file tail $full]]
      lassign [$load_inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    set distance 0
    if {[llength $iterms]} {
      set cx [expr {$sx / [llength $iterms]}]
      set cy [expr {$sy / [llength $iterms]}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    }
    # a weak driver, or loads near it: the next size of the driver
    if {$driver_over || $distance < $::slew_split} {
      set master [[$inst getMaster] getName]
      set next [next_drive $master]
      if {$next ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $next]
        incr changed
        utl::info FLW 996 [format "eco: slew %s: %s %s to %s (%.1f ps at %d pins)" \
          $label [$inst getName] $master $next $worst [llength $entries]]
        continue
      }
    }
    if {![llength $iterms]} {
      utl::warn FLW 997 "eco: slew net $net_name: driver $driver_name at its largest size"
      continue
    }
    # far loads: a buffer halfway between the driver and their centre, so
    # that each half of the wire carries about a quarter of its delay
    incr ::slew_fix_index
    set name eco_slew_[file tail $::round_out]_$::slew_fix_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::slew_buffer] $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
    $buffer setPlacementStatus PLACED
    incr changed
    utl::info FLW 998 [format "eco: slew %s: %d loads of %s (%.1f ps, %.1f um from the driver) behind %s" \
      $label [llength $iterms] $net_name $worst [expr {double($distance) / [$block getDbUnitsPerMicron]}] $name]
  }
  utl::info FLW 999 "eco: slew $label: [dict size $by_net] nets over [format %.0f $aim] ps, $changed cells resized or added"
  return $changed
}
