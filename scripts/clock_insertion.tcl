# Clock insertion delay at the port registers, the other registers and the
# macro clock pins, for one corner a session. Fails when a macro clock pin
# or a port register lies more than LIMIT_PS from the mean arrival at the
# registers of its clock.
set corner $::env(CORNER)
set limit $::env(LIMIT_PS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_*.lib*] \
    [glob $lib_dir/fakeram7_{64x256,128x64}.lib $lib_dir/fakeregfile_{64x64,32x46}.lib]] {
  read_liberty $lib
}
read_db $::env(ODB)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  # a database from the global-route stage, with the routes it stores
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source flow/layer_rc.tcl
  estimate_parasitics -global_routing
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set clock_tree_built 1
source constraints/lugger_ise_func.sdc
set_propagated_clock [all_clocks]

# arrival of the rising edge at a clock pin, midway between early and late
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} { return "" }
  return [expr {([$late arrival] + [$early arrival]) / 2 * 1e12}]
}

proc summary {times} {
  set sorted [lsort -real $times]
  set sum 0.0
  foreach time $sorted { set sum [expr {$sum + $time}] }
  return [list [llength $sorted] [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

set data_inputs [get_ports -filter "direction == input" {hdr_* pld_* tx_* rd_* wr*_* cpl_* csr_*}]
set data_outputs [get_ports -filter "direction == output" {hdr_* pld_* tx_* rd_* wr*_* cpl_* csr_*}]
set port_cells {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_cells [get_full_name [[get_property $path startpoint] instance]] 1
}

set failures 0
foreach clock {clk_core clk_fabric clk_csr} {
  set registers {}
  set ports {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [arrival $pin]
    if {$time eq ""} continue
    lappend registers $time
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
      lappend ports [list [get_full_name $pin] $time]
    }
  }
  if {![llength $registers]} {
    puts "FAIL $clock reaches no register"
    incr failures
    continue
  }
  lassign [summary $registers] count low mean high
  puts [format "%-10s %-6s registers      %6d  min %6.1f  mean %6.1f  max %6.1f ps" $clock $corner $count $low $mean $high]
  if {[llength $ports]} {
    lassign [summary [lmap entry $ports {lindex $entry 1}]] count low port_mean high
    puts [format "%-10s %-6s port registers %6d  min %6.1f  mean %6.1f  max %6.1f ps" $clock $corner $count $low $port_mean $high]
    foreach entry $ports {
      lassign $entry name time
      if {abs($time - $mean) > $limit} {
        puts [format "FAIL %s port register %s at %.1f ps, %.1f ps from the mean" $clock $name $time [expr {$time - $mean}]]
        incr failures
      }
    }
  }
  foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} continue
      if {[lsearch [get_full_name [get_property $pin clocks]] $clock] < 0} continue
      set time [arrival $pin]
      puts [format "%-10s %-6s macro %-50s %6.1f ps, %+6.1f from the mean" $clock $corner [get_full_name $pin] $time [expr {$time - $mean}]]
      if {abs($time - $mean) > $limit} {
        puts "FAIL $clock macro pin [get_full_name $pin] lies over $limit ps from the mean"
        incr failures
      }
    }
  }
}
if {$failures} {
  puts "clock insertion: $failures failures"
  exit 1
}
puts "clock insertion: PASS"
