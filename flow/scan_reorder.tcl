# Scan chains in order of clock arrival. Stitched by location, a chain
# runs between gated and free branches of the tree, whose arrivals differ by
# up to 300 ps, and hold repair then put a buffer on most links. Each chain
# keeps its flops and ends, and visits its clock-tree leaves from the latest
# to the earliest, so that no link captures much later than it launches.
set block [ord::get_db_block]

proc clock_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { return 0.0 }
  return [$path arrival]
}

# the scan input that a net reaches, directly or through buffers
proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
        return $iterm
      }
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return ""
}

# the load on a net that reaches an instance, directly or through buffers
proc buffered_load {net target} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $target} { return $iterm }
    if {[string match BUF* [[$inst getMaster] getName]] && [buffered_load [[$inst findITerm Y] getNet] $target] ne ""} {
      return $iterm
    }
  }
  return ""
}

# The pin that joins a chain's last flop to its scan_out buffer and moves to
# the new last flop. A repair buffer on that link can also drive functional
# loads of the flop (in run c6, wire29430 on chain 57 drove both the link and
# logic of lanes[1]'s address register slice 5 bit 27): moving its input
# would hand those loads another flop's output, which changed a register of
# the write path in the equivalence check and a write strobe bit in the
# gate-level bench. The pin moved is therefore the one beyond the last
# shared net on the way, so that shared buffers stay on their flop.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
proc chain_tail {net target} {
  set pin ""
  while {1} {
    set next [buffered_load $net $target]
    if {$next eq ""} { return "" }
    if {$pin eq "" || [load_count $net] > 1} { set pin $next }
    if {[$next getInst] eq $target} { return $pin }
    set net [[[$next getInst] findITerm Y] getNet]
  }
}

# buffers left driving nothing once their link has moved, and the buffers
# before them in turn
proc remove_loadless_buffers {block} {
  set removed 0
  while {1} {
    set loadless {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [load_count $net] == 0} { lappend loadless [list $inst $net] }
    }
    if {![llength $loadless]} { return $removed }
    foreach pair $loadless {
      lassign $pair inst net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# each chain's clock, from the stitch's report
set domains [dict create]
set report [open $::env(REPORTS_DIR)/scan_chains.txt]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) } $line -> index clock]} { dict set domains $index $clock }
}
close $report

set report_lines {}
set reordered 0
set chain 0
while {[set term [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set start [[lindex [[$term getNet] getITerms] 0] getInst]
  set start_net [[$start findITerm Y] getNet]

  # trace the chain as stitched
  set flops {}
  set net $start_net
  while {[set load [scan_load $net]] ne ""} {
    set flop [$load getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set out_buffer ""
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
  }
  set end_pin [chain_tail $net $out_buffer]
  if {$end_pin eq "" || ![llength $flops]} {
    utl::error FLW 950 "Chain $chain does not run from its scan_in buffer to its scan_out buffer."
  }

  # leaves from the latest arrival to the earliest, each leaf by location
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach flop $members { set sum [expr {$sum + [clock_arrival $flop]}] }
    set members [lsort -integer -index 1 [lmap flop $members {list $flop [lindex [$flop getLocation] 1]}]]
    lappend keyed [list [expr {$sum / [llength $members]}] [lmap entry $members {lindex $entry 0}]]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }

  # restitch
  foreach flop $flops { [$flop findITerm SI] disconnect }
  $end_pin disconnect
  set net $start_net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $end_pin connect $net
  set domain [dict get $domains $chain]
  lappend report_lines "chain $chain clock $domain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  incr reordered [llength $order]
  incr chain
}
utl::info FLW 951 "Scan reorder: $reordered flops in $chain chains by clock arrival."
utl::info FLW 952 "Scan reorder: removed [remove_loadless_buffers $block] link buffers that drive nothing."

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [join $report_lines \n]
close $report
