# Detailed route of a round again, in a fresh session, from the global-route
# database that the round wrote (ECO_OUT/5_1_grt.odb, whose nets keep their
# guides). The router can stop with DRT-1231 at a pin without an access
# point, on a net that the round did not touch; the wires of the nets on the
# pins that the round's route logs (ECO_OUT/detailed_route_*.log, and the
# logs of earlier runs of this script, route_again_*.log) name so are
# destroyed first, so that the router takes them up anew. A retry in the round's own session ended with 8,825
# violations in run d2's first A0 pass (runs/d2.rst). A round that stopped
# for want of memory before its route is routed with nothing destroyed. Writes the round's
# database, netlist, DEF and SPEF as eco/round.tcl does.

set round_out $::env(ECO_OUT)
set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7
ord::set_thread_count $threads

read_db $round_out/5_1_grt.odb
set block [ord::get_db_block]

set pins {}
foreach log [glob -nocomplain $round_out/detailed_route_*.log $round_out/route_again_*.log] {
  set stream [open $log]
  foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]] {
    if {$pin_name ni $pins} { lappend pins $pin_name }
  }
  close $stream
}
# A round that stopped before its detailed route, for want of memory
# (ECO_ROUTE_GB), is routed here with no wire destroyed.
set memory_stop 0
if {[file exists $round_out/round.log]} {
  set stream [open $round_out/round.log]
  set memory_stop [regexp {eco: detailed route not run} [read $stream]]
  close $stream
}
if {![llength $pins] && !$memory_stop} {
  utl::error FLW 1006 "eco: no pin without access in the route logs of $round_out, and the round did not stop for memory"
}
set destroyed 0
foreach pin_name $pins {
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1004 "eco: pin $pin_name: no such cell"
  }
  set iterm [$inst findITerm [file tail $pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1005 "eco: pin $pin_name: no such pin, or no net on it"
  }
  # At a macro the stops walk along the pin edge (run d2's first A0 pass:
  # wd_in[17] of prefetch.g_bank[0].high.memory, then wd_in[16]), so every
  # net on the macro loses its wires; at a cell, the net on the pin.
  set iterms [expr {[[$inst getMaster] isBlock] ? [$inst getITerms] : [list $iterm]}]
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
puts "eco: wires of $destroyed nets destroyed before the route, on [join $pins {, }]"

detailed_route -output_drc $round_out/5_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[file exists $round_out/5_route_drc.rpt]} {
  set stream [open $round_out/5_route_drc.rpt]
  set route_violations [regexp -all {violation type:} [read $stream]]
  close $stream
  puts "eco: $route_violations routing violations after the detailed route"
} else {
  puts "eco: the detailed route wrote no violation report"
}
filler_placement {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
global_connect
check_placement -verbose

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $round_out/6_final.odb
write_verilog -remove_cells $physical_only $round_out/6_final.v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $round_out/6_final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $round_out/6_final.spef
