# SRAM clock pins on the nearest register leaf of their clock's tree, after
# the tree is built (flow/cts_pre.tcl took them off).
set block [ord::get_db_block]

# Leaf nets of the tree below a root net: nets that drive register clock
# pins, reached through the tree's buffers and inverters but not through
# clock gates, because the macros are clocked ungated.
proc leaf_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        set drives_flop 1
      }
    }
    if {$drives_flop} { lappend found $net }
  }
  return $found
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  set term [lindex [$net getBTerms] 0]
  return [lrange [[lindex [$term getBPins] 0] getBBox] 0 1]
}

# SRAM clock pins on the nearest leaf of their register tree
set leaves [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin_name root_name
  if {![dict exists $leaves $root_name]} {
    set root [$block findNet $root_name]
    if {$root eq "NULL"} { utl::error FLW 942 "Clock net $root_name is gone after the tree." }
    set located {}
    foreach net [leaf_nets $root] {
      lappend located [list $net {*}[driver_location $net]]
    }
    if {![llength $located]} { utl::error FLW 943 "Clock net $root_name has no leaf that drives a register." }
    dict set leaves $root_name $located
  }
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach candidate [dict get $leaves $root_name] {
    lassign $candidate net dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 944 [format "%s/%s on %s, driver %.1f um away" $name $pin_name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
