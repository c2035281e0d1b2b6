# SRAM clock buffers onto the core grid's VDD M5 straps (A0 only: B0 keeps
# the clock tree and its placement).
#
# Each SRAM's clock buffer (flow/sram_clock.tcl) stands at the macro's clock
# pins, and so at the end of a row segment that the macro cuts. It draws
# about 29 uW on the bench workload, some thirty times a logic cell, and its
# current reaches the grid along the M1 and M2 followpin rails (about 28 ohm
# a micron together) to the nearest M5 strap. In the sign-off of run d2's
# first A0 pass, sram_clock_channels_2__channel_track_memory stood 5.3 um
# beyond the last VDD strap of its segment, at the top edge: the rail there
# fell from 2.0% to 3.105% of VDD over those 6 um, the block's worst drop,
# against the limit of 3%. The three other track-memory buffers on the
# same edge read 2.34% to 2.78% the same way.
#
# Each buffer whose cell spans no VDD M5 strap is moved along its row to the
# nearest site where it spans one, within ECO_SUPPLY_REACH um (10 by
# default), clear of fixed cells. The cells it lands on are left to the
# round's detailed placement, with the buffer locked there; the nets of both
# are routed again. Sourced by eco/round.tcl before the repairs.

set dbu [$block getDbUnitsPerMicron]
set supply_reach [expr {([info exists ::env(ECO_SUPPLY_REACH)] ? $::env(ECO_SUPPLY_REACH) : 10) * $dbu}]
# the strap must lie this far inside the cell's edges (dbu)
set supply_inset [expr {int(0.054 * $dbu)}]
set ::supply_displaced [dict create]

# the core grid's VDD straps on M5, as centre lines with their y extent
set vdd_net [$block findNet VDD]
if {$vdd_net eq "NULL"} { utl::error FLW 1007 "eco: supply: the block has no VDD net" }
set vdd_straps {}
foreach swire [$vdd_net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    if {[$box getDY] <= [$box getDX]} continue
    lappend vdd_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
  }
}
if {![llength $vdd_straps]} { utl::error FLW 1008 "eco: supply: VDD has no vertical M5 straps" }

proc supply_row {block x0 y0 x1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return "NULL"
}

proc supply_spans {straps x0 x1 y0 y1 inset} {
  foreach strap $straps {
    lassign $strap sx sy0 sy1
    if {$sx >= $x0 + $inset && $sx <= $x1 - $inset && $sy0 <= $y0 && $sy1 >= $y1} {
      return 1
    }
  }
  return 0
}

set supply_moved 0
foreach inst [$block getInsts] {
  if {![string match sram_clock_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set width [expr {$x1 - $x0}]
  if {[supply_spans $vdd_straps $x0 $x1 $y0 $y1 $supply_inset]} {
    puts "eco: supply: [$inst getName] already spans a VDD strap"
    continue
  }
  set row [supply_row $block $x0 $y0 $x1]
  if {$row eq "NULL"} {
    utl::error FLW 1009 "eco: supply: [$inst getName] stands in no row"
  }
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$row_box xMin]
  # sites where the cell spans a strap, nearest first
  set candidates {}
  foreach strap $vdd_straps {
    lassign $strap sx sy0 sy1
    if {$sy0 > $y0 || $sy1 < $y1} continue
    if {abs($sx - ($x0 + $x1) / 2) > $supply_reach} continue
    set first [expr {int(ceil(double($sx - $x1 + $x0 + $supply_inset - $origin) / $site))}]
    set last [expr {int(floor(double($sx - $supply_inset - $origin) / $site))}]
    for {set k $first} {$k <= $last} {incr k} {
      set nx [expr {$origin + $k * $site}]
      if {$nx < [$row_box xMin] || $nx + $width > [$row_box xMax]} continue
      lappend candidates [list [expr {abs($nx - $x0)}] $nx]
    }
  }
  # cells in the buffer's row band within reach
  set near {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
    if {[$other_box xMax] < $x0 - 2 * $supply_reach || [$other_box xMin] > $x1 + 2 * $supply_reach} continue
    lappend near $other
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set nx [lindex $candidate 1]
    set clear 1
    set displaced {}
    foreach other $near {
      set other_box [$other getBBox]
      if {[$other_box xMax] <= $nx || [$other_box xMin] >= $nx + $width} continue
      if {[$other getPlacementStatus] in {FIRM LOCKED COVER}} {
        set clear 0
        break
      }
      lappend displaced $other
    }
    if {!$clear} continue
    foreach other $displaced {
      dict set ::supply_displaced [$other getName] 1
    }
    $inst setLocation $nx $y0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend ::clock_port_nets $net
      }
    }
    puts [format "eco: supply: %s moved %.3f um along its row to span a VDD strap; %d cells to legalize" \
      [$inst getName] [expr {double($nx - $x0) / $dbu}] [llength $displaced]]
    incr supply_moved
    set placed 1
    break
  }
  if {!$placed} {
    utl::warn FLW 1010 "eco: supply: no free site for [$inst getName] over a VDD strap within reach"
  }
}
puts "eco: supply: $supply_moved SRAM clock buffers moved onto VDD straps"
