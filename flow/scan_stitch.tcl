source [file join [file dirname [info script]] scan_common.tcl]

set dbu [$block getDbUnitsPerMicron]
set chain_length $::env(SCAN_CHAIN_LENGTH)

# Scan flops of each clock domain: the SDFH clock pins that each clock port
# reaches through buffers, inverters and clock gates.
set domains {clk_core clk_fabric clk_csr}
set domain_flops [dict create]
set owner [dict create]
foreach clock $domains {
  set flops {}
  set nets [list [[$block findBTerm $clock] getNet]]
  set visited [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {[dict exists $owner [$inst getName]]} {
          utl::error FLW 930 "[$inst getName] is clocked by [dict get $owner [$inst getName]] and $clock."
        }
        dict set owner [$inst getName] $clock
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  dict set domain_flops $clock $flops
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $owner [$inst getName]]} {
    utl::error FLW 931 "Scan flop [$inst getName] is reached by no clock port."
  }
}

# Adds a buffer at a scan port's pin, for the ports that buffer_ports
# passes over: unused or tied until stitching, or held by case analysis.
proc port_buffer {term name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set box [[lindex [$term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the net that an input port drives, behind its input buffer if it has one
proc input_net {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# the net behind a scan input's buffer, which is added if the port has none
proc scan_in_net {index} {
  set block [ord::get_db_block]
  set term [$block findBTerm "scan_in\[$index\]"]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$index]
    $term connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads]} {
    utl::error FLW 932 "scan_in\[$index\] already drives logic before stitching."
  }
  set buffer [port_buffer $term input_scan_in_$index]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block scan_in_${index}_buffered]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Drives a scan output from the chain's last flop, through a buffer, in
# place of the tie cell that the RTL leaves there until stitching.
proc drive_scan_out {index net} {
  set block [ord::get_db_block]
  set term [$block findBTerm "scan_out\[$index\]"]
  set port_net [$term getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set buffer ""
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  } else {
    set tie_net $port_net
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 933 "scan_out\[$index\] is not tied off before stitching."
  }
  set tie [$driver getInst]
  if {$buffer eq ""} {
    $driver disconnect
    set buffer [port_buffer $term output_scan_out_$index]
    [$buffer findITerm Y] connect $port_net
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $net
  if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    odb::dbInst_destroy $tie
    if {$tie_net ne $port_net} { odb::dbNet_destroy $tie_net }
  }
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Orders flops up the west half of a strip and back down its east half, in
# bands about as tall as the flops' spacing, so that both chain ends lie
# near the scan ports on the south edge.
proc strip_order {flops} {
  set points [lsort -real -index 1 [lmap flop $flops {
    set box [$flop getBBox]
    list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {1 -1} {
    if {![llength $part]} continue
    set xs [lmap point $part {lindex $point 1}]
    set ys [lmap point $part {lindex $point 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max(270, sqrt(double($width) * $height / [llength $part]))}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach point $part {
      lassign $point flop x y
      set row [expr {int(($y - $y0) / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $flop [expr {$direction * $row}] [expr {$direction * $along}]]
    }
    foreach point [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

set ports [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
set chains_needed 0
foreach clock $domains {
  incr chains_needed [expr {([llength [dict get $domain_flops $clock]] + $chain_length - 1) / $chain_length}]
}
if {$chains_needed != $ports} {
  utl::error FLW 935 "The scan flops need $chains_needed chains of at most $chain_length, and the design has $ports scan ports."
}

# Scan enable reaches every scan flop through a tree of buffers, each
# driving a cluster of 24 nearby pins, since repair_design would chain them
# (18 levels and 1.5 ns on 14,000 flops).
proc buffer_tree {name driver_net pins fanout} {
  set block [ord::get_db_block]
  set level 0
  while {[llength $pins] > $fanout} {
    set master [[ord::get_db] findMaster [lindex $::env(SCAN_TREE_BUFFERS) [expr {$level > 0}]]]
    set groups [expr {([llength $pins] + $fanout - 1) / $fanout}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set located [lsort -integer -index 1 [lmap pin $pins {
      lassign [$pin getAvgXY] found x y
      list $pin $x $y
    }]]
    set next {}
    set count [llength $located]
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lrange $located [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
      set slice [lsort -integer -index 2 $slice]
      for {set first 0} {$first < [llength $slice]} {incr first $fanout} {
        set group [lrange $slice $first [expr {$first + $fanout - 1}]]
        set buffer_name ${name}_${level}_[llength $next]
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set net [odb::dbNet_create $block ${buffer_name}_out]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach entry $group {
          lassign $entry pin x y
          $pin connect $net
          incr sum_x $x
          incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
      }
    }
    set pins $next
    incr level
  }
  foreach pin $pins { $pin connect $driver_net }
  return $level
}

set levels [buffer_tree scan_enable [input_net scan_en] \
  [lmap flop [dict keys $owner] {[$block findInst $flop] findITerm SE}] 24]
utl::info FLW 936 "Scan enable: [dict size $owner] flops through $levels levels of buffers."

# The flow holds scan_mode by case analysis, so buffer_ports passes over
# it. It gets its port buffer here, and repair_design its repeaters.
set mode_term [$block findBTerm scan_mode]
set mode_net [$mode_term getNet]
set mode_buffer [port_buffer $mode_term input_scan_mode]
set mode_buffered [odb::dbNet_create $block scan_mode_buffered]
foreach pin [$mode_net getITerms] {
  $pin disconnect
  $pin connect $mode_buffered
}
[$mode_buffer findITerm A] connect $mode_net
[$mode_buffer findITerm Y] connect $mode_buffered

# Each domain's flops are cut into strips from west to east, one chain a
# strip, on the scan ports in order: core chains first, then fabric, then
# register port.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach clock $domains {
  set flops [lsort -real -index 1 [lmap flop [dict get $domain_flops $clock] {
    list $flop [lindex [$flop getLocation] 0]
  }]]
  set flops [lmap entry $flops {lindex $entry 0}]
  set count [llength $flops]
  set strips [expr {($count + $chain_length - 1) / $chain_length}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set order [strip_order [lrange $flops $first $last]]

    set net [scan_in_net $chain]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }
    drive_scan_out $chain $net

    puts $report "chain $chain clock $clock length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    incr chain
  }
}
close $report
utl::info FLW 934 "Scan stitch: $chain chains of at most $chain_length flops."
