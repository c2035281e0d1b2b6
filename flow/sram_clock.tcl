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

# Each SRAM is clocked by a buffer of its own at its clock pins, fed from the
# nearest leaf of its register tree. A macro clock pin loads 25 fF (the
# macros' Liberty), about forty register clock pins, and an SRAM's read and
# write clocks together put 50 fF on a leaf. In run c6, whose leaves carried
# the pins directly, 86 register clock pins were over the 60 ps slew limit at
# TT; the worst, channels[3].channel.track_tail[0] at 125.8 ps, sits on the
# leaf that also took channels[3]'s track memory, 22 um from its driver
# (the same tree in run d1's first pass).
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
if {$sram_buffer eq "NULL"} { utl::error FLW 937 "No master $::env(SRAM_CLOCK_BUFFER)." }
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
set by_macro [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin_name root_name
  dict lappend by_macro $name [list $pin_name $root_name]
}
dict for {name pins} $by_macro {
  set inst [$block findInst $name]
  set root_name [lindex $pins 0 1]
  foreach pin $pins {
    if {[lindex $pin 1] ne $root_name} {
      utl::error FLW 955 "Macro $name has clock pins on $root_name and [lindex $pin 1]."
    }
  }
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
  # the buffer stands at the centre of the clock pins, outside the macro's
  # edge that carries them; detailed placement legalizes it
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[$inst findITerm [lindex $pin 0]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathfunc::min {*}$xs] - 2 * $dbu}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set macro_box [$inst getBBox]
  if {[tcl::mathfunc::min {*}$xs] > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[tcl::mathfunc::max {*}$xs] + 2 * $dbu}]
  }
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
  set buffer_name "sram_clock_[string map {\\ {} [ _ ] _ . _} $name]"
  set buffer [odb::dbInst_create $block $sram_buffer $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "${buffer_name}_clk"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $clock_net
  }
  utl::info FLW 944 [format "%s: %d clock pins on %s, fed from %s, its driver %.1f um away" $name [llength $pins] \
    $buffer_name [$best getName] [expr {double($best_distance) / $dbu}]]
}
