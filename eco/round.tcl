set input $::env(ECO_ODB)
set round_out $::env(ECO_OUT)
set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set period [expr {[info exists ::env(ECO_PERIOD)] ? $::env(ECO_PERIOD) : 1000}]
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
ord::set_thread_count $threads
file mkdir $round_out

# libraries, as the flow reads them for CORNERS = slow fast
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {L R SL} {
    foreach lib [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
        SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $input

# The flow writes one SPEF, because the platform has one set of extraction
# rules, so a single file is read for both corners.
set spef_files $::env(ECO_SPEF)
if {[llength $spef_files] == 1} {
  lappend spef_files [lindex $spef_files 0]
}
foreach corner {slow fast} spef $spef_files {
  read_spef -corner $corner $spef
}

# func constraints at the B0 period, scan_en left free as in the flow so
# that shift paths keep their hold repair. The SDC is read after the SPEF:
# its port budgets count from the register nearest the mean clock arrival,
# which it picks as it is read. Read before the SPEF, the register picked
# arrived earlier than sign-off's: the B0 round on d2_eco repaired
# wr3_awready into channels[3]'s aw_skid_register gate to +10.8 ps, and
# sign-off found -19.4 ps there (runs/d2.rst).
set ::env(SCAN_CONTROLS_FREE) 1
set clock_tree_built 1
set clk_core_period $period
source constraints/lugger_ise_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# routing layers, adjustments and wire RC of the flow
source flow/grt_pre.tcl

proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach check {setup hold} min_max {max min} {
      set worst [sta::worst_slack_scene $scene $min_max]
      set total [sta::total_negative_slack_scene_cmd $scene $min_max]
      puts [format "timing %s %s %s: worst %s ps, total %s ps" $label $corner $check \
        [sta::format_time $worst 1] [sta::format_time $total 1]]
    }
  }
}

report_corners before

# start masters, for the lock and the rerouted nets
set block [ord::get_db_block]
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}

# Steps that differ between the A0 finishing round and the B0 rounds, each
# off unless its variable is 1: clock pins of outlying port registers moved
# to nearby leaves (A0 only: B0 keeps the clock tree), design rules repaired
# (buffering and sizing), and the platform's HB delay cells freed for hold.
proc eco_step {name} {
  return [expr {[info exists ::env($name)] && $::env($name)}]
}

remove_fillers
global_route -start_incremental

set ::clock_port_nets {}
if {[eco_step ECO_CLOCK_PORTS]} {
  source [file join [file dirname [info script]] clock_ports.tcl]
  report_corners clock_ports
  if {[eco_step ECO_CLOCK_TAPS]} {
    source [file join [file dirname [info script]] clock_taps.tcl]
    report_corners clock_taps
  }
}
set ::supply_displaced [dict create]
if {[eco_step ECO_SUPPLY_PLACE]} {
  source [file join [file dirname [info script]] supply_place.tcl]
}
# A finishing pass (ECO_STOP_MET) whose input already meets is not run: on
# the previous pass's routed database and extracted parasitics, setup at the
# slow corner and hold at both corners at or above 0 ps under the SDC's
# uncertainties, no pin over its slew or capacitance limit, and
# clock steps that found nothing to change (no subtree delay, clock pin
# move, tap or SRAM clock buffer move). Its repair margins are there for
# the gap between its placement estimates and the extraction after its
# route, and a pass that changes nothing has no such gap. The pass writes
# met.txt and no database, and make a0-eco takes the previous pass's
# database as A0.
if {[eco_step ECO_STOP_MET]} {
  set edits 0
  foreach counter {::shift_index ::moved_total ::tap_index ::supply_moved} {
    if {[info exists $counter]} { incr edits [set $counter] }
  }
  set setup_slow [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold_slow [sta::worst_slack_scene [sta::find_scene slow] min]
  set hold_fast [sta::worst_slack_scene [sta::find_scene fast] min]
  set drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set summary [format "setup %s ps at slow, hold %s ps at slow and %s ps at fast, %d design-rule violations, %d clock-step edits" \
    [sta::format_time $setup_slow 1] [sta::format_time $hold_slow 1] [sta::format_time $hold_fast 1] $drv $edits]
  if {$edits == 0 && $drv == 0 && $setup_slow >= 0 && $hold_slow >= 0 && $hold_fast >= 0} {
    puts "eco: input met, pass not run: $summary"
    set met [open $round_out/met.txt w]
    puts $met $summary
    close $met
    exit 0
  }
  puts "eco: input not met, pass goes on: $summary"
}

# a trial of the clock steps alone, without repair or routing
if {[eco_step ECO_TRIAL]} {
  exit 0
}

# Slew and capacitance on the routed parasitics: the placement and
# global-route repairs left 178 pins over the 0.32 ns slew limit at SS in
# run c6's sign-off.
if {[eco_step ECO_DESIGN_RULES]} {
  repair_design -slew_margin 10 -cap_margin 10
  source [file join [file dirname [info script]] slew_fix.tcl]
  fix_routed_slew start
}

# Setup is repaired by sizing and threshold swaps alone. Rebuffering builds
# its trees from the global routes, and those rebuilt from the database's
# guides miss pins on some nets (RSZ-0074 on run a1's keys.free_slots[2]).
# Pin swaps are left out, because run a1's only two pin swaps changed two
# registers in the equivalence check.
repair_timing -setup -setup_margin 10 -sequence vt_swap,sizeup -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal

# Hold is repaired with placement estimates on new and changed nets, and the
# SPEF read again for the rest. On global-route estimates every hold buffer
# reran the global router over the whole block, and the first ten had not
# been placed after 40 minutes (run a1). Hold buffers are capped at 2% of the
# instances a round, half the budget of all rounds together, and the round
# goes on with the buffers placed when the cap stops the repair. The A0
# finishing round, which the B0 budget does not count, sets its own cap
# (ECO_HOLD_PERCENT): in run d1's second finishing round the cap of 2%
# stopped the repair (RSZ-0060) with fast-corner hold at -7.3 ps.
estimate_parasitics -placement
foreach corner {slow fast} spef $spef_files {
  read_spef -corner $corner $spef
}
set hold_cells {}
if {[eco_step ECO_HOLD_CELLS]} {
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
}
# The A0 round repairs to a wider margin (ECO_HOLD_MARGIN, ps): in run d1's
# finishing round, repaired to 10 ps, the detailed route left two scan links
# at -2.2 ps at FF.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set hold_percent [expr {[info exists ::env(ECO_HOLD_PERCENT)] ? $::env(ECO_HOLD_PERCENT) : 2}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -max_buffer_percent $hold_percent} message]} {
  puts "eco: hold repair stopped ($message)"
}
if {[llength $hold_cells]} { set_dont_use $hold_cells }

# Endpoints that the repair leaves below zero (RSZ-0064) get delay cells on
# their own pin (an output port's at its driver), aiming at half the margin, at most
# ECO_HOLD_PIN_PASSES in series, where setup keeps three times the delay
# added. On run d1's global-route database the repair had left the scan
# inputs of the unpacker's window registers at up to -21.5 ps with over 750
# ps of setup slack on the same pins, and 72 tx_out_data ports below zero; a
# trial there took 83 of 84 endpoints above zero with 83 cells.
if {[eco_step ECO_HOLD_CELLS]} {
  set passes [expr {[info exists ::env(ECO_HOLD_PIN_PASSES)] ? $::env(ECO_HOLD_PIN_PASSES) : 4}]
  set block [ord::get_db_block]
  set inserted 0
  set hold_pin_index 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set violators {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend violators [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    if {![llength $violators]} break
    set count 0
    foreach entry $violators {
      lassign $entry name slack
      set escaped [string map {[ \\[ ] \\]} $name]
      set port [expr {[string first / $name] < 0}]
      if {$port} {
        set pin [get_ports -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $escaped] }
      } else {
        set pin [get_pins -quiet $escaped]
        if {$pin eq ""} { set pin [get_pins -quiet $name] }
      }
      if {$pin eq ""} {
        puts "eco: hold endpoint $name not found"
        continue
      }
      # only where setup keeps three times the delay added
      set setup [get_property $pin slack_max]
      set need [expr {$hold_margin / 2.0 - $slack}]
      if {$setup eq "" || $setup < 3 * $need} continue
      set cell [expr {$need > 12 ? "HB4xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
      # The cell goes in by database edits: insert_buffer legalizes its
      # buffer at once and stops in the detailed placer's legality check on
      # this database (SIGFPE in dpl::Opendp::pointOffMacro). An output
      # port's cell stands at the net's driver.
      if {$port} {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} continue
        set net [$term getNet]
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} continue
        lassign [$driver getLocation] x y
      } else {
        set inst [$block findInst [file dirname $escaped]]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        set iterm [$inst findITerm [file tail $name]]
        set net [$iterm getNet]
      }
      incr hold_pin_index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_hold_[file tail $::env(ECO_OUT)]_$hold_pin_index]
      set buffer_net [odb::dbNet_create $block eco_hold_[file tail $::env(ECO_OUT)]_net_$hold_pin_index]
      if {$port} {
        $term disconnect
        $term connect $buffer_net
      } else {
        $iterm disconnect
        $iterm connect $buffer_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
    puts "eco: hold pass $pass: [llength $violators] endpoints below 0 ps, $count delay cells"
    incr inserted $count
    if {!$count} break
  }
  puts "eco: $inserted delay cells on single hold pins"
}
# Hold buffers load the nets that they join after the design-rule repair:
# in run d1's finishing round one such net ended 6 ps over the 0.32 ns slew
# limit at SS on four pins. The repair runs again on the changed netlist.
# In the B0 round on d2_eco5 it stopped with RSZ-0074 (no global route to
# build a net's tree from, on a net that a hold buffer had split): it then
# runs again on placement estimates for the changed nets, the SPEF read
# again for the rest, and a second stop ends the round.
if {[eco_step ECO_DESIGN_RULES]} {
  if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
    puts "eco: design-rule repair after hold stopped ($message); again on placement estimates"
    estimate_parasitics -placement
    foreach corner {slow fast} spef $spef_files {
      read_spef -corner $corner $spef
    }
    repair_design -slew_margin 10 -cap_margin 10
  }
}
report_corners repair

# Cells kept in footprint are locked, so that only new and resized cells
# move. A change of threshold flavour keeps the footprint and the wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "" stem
  return $stem
}
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name]} {
    lappend moving $inst
  } elseif {[footprint [dict get $start_master $name]] ne [footprint [[$inst getMaster] getName]]} {
    lappend moving $inst
  } elseif {[dict exists $::supply_displaced $name]} {
    lappend moving $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a new, resized or moved cell
set rerouted [dict create]
foreach inst $moving {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
foreach net $::clock_port_nets {
  dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $moving] cells placed, [dict size $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file $round_out/congestion.rpt

# netlists leave out taps and fill, as the flow's do
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}

# The detailed router takes up every net of the block again, not only the
# rerouted ones. On run a1 it passed 20 GB in its first iteration with four
# threads, and the flow's full route peaked at 49 GB with eight. The round
# stops here unless ECO_ROUTE_GB (25 GB by default) are free.
write_db $round_out/5_1_grt.odb
set route_memory [expr {[info exists ::env(ECO_ROUTE_GB)] ? $::env(ECO_ROUTE_GB) : 25}]
set available 0
foreach line [split [exec cat /proc/meminfo] "\n"] {
  if {[regexp {^MemAvailable:\s+(\d+)} $line -> kilobytes]} {
    set available [expr {$kilobytes / 1048576}]
  }
}
if {$available < $route_memory} {
  puts "eco: detailed route not run, $available GB available and $route_memory GB needed"
  write_verilog -remove_cells $physical_only $round_out/5_1_grt.v
  exit 1
}
puts "eco: $available GB available for the detailed route"

# The detailed route can stop with DRT-1231 at a pin without an access
# point on a net that the round did not touch (run d1_eco3: tx.west_data[505]'s
# D, 44 minutes in). The wires of every net on that pin's cell are then
# destroyed, and the route runs again, at most ECO_ROUTE_ATTEMPTS times.
# The retry runs in the same session, and it is off by default: in run d2's
# first A0 pass the first two attempts stopped at DRT-1231 (the second at a
# prefetch macro's pin, whose 526 nets lost their wires), and the third ended
# its 64 iterations with 8,825 violations, shorts and end-of-line keep-outs
# on M2 to M6 all over the block. A route from a fresh session is not written.
set route_attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 1}]
for {set attempt 1} {1} {incr attempt} {
  set route_log $round_out/detailed_route_$attempt.log
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $round_out/5_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} break
  set stream [open $route_log]
  set pins {}
  foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]] {
    if {$pin_name ni $pins} { lappend pins $pin_name }
  }
  close $stream
  if {$attempt >= $route_attempts || ![llength $pins]} {
    utl::error FLW 1001 "eco: detailed route stopped in attempt $attempt: $message"
  }
  set destroyed 0
  foreach pin_name $pins {
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      utl::error FLW 1002 "eco: detailed route stopped at $pin_name, whose cell is not in the block"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  utl::warn FLW 1003 "eco: detailed route attempt $attempt stopped at [llength $pins] pins without access ([join $pins {, }]); wires of $destroyed nets on their cells destroyed"
}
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

# The database and the DEF are written before extraction, which drops the
# router's patches: in run d1's finishing round, written after it, sign-off
# found 13,697 corner-spacing markers and end-of-line ones besides.
write_db $round_out/6_final.odb
write_verilog -remove_cells $physical_only $round_out/6_final.v

# the GDS merge reads the DEF, without routing obstructions as in the flow
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $round_out/6_final.def

# parasitics of the routed round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $round_out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $round_out/6_final.spef
}
report_corners after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $round_out/electrical.rpt

