# Clock arrival at the clk_core registers in 40 um bins, with global-route
# parasitics of a database from the clock tree step, at one corner a session
# (CORNER slow or fast). The clocks are defined before the global route, so
# that the router takes the clock nets as such.
set tag [dict get {slow SS fast FF} $::env(CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_*.lib*] \
    [glob $lib_dir/fakeram7_{64x256,128x64}.lib $lib_dir/fakeregfile_{64x64,32x46}.lib]] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/layer_rc.tcl
set_wire_rc -clock -layers {M5 M6}
set ::env(CLK_CORE_PERIOD) 1000
set ::env(SCAN_CONTROLS_FREE) 1
set clock_tree_built 1
source constraints/lugger_ise_func.sdc
set_propagated_clock [all_clocks]

# global route as the flow's
source flow/grt_pre.tcl
pin_access
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max

set bins [dict create]
set all {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} continue
  set time [expr {[$path arrival] * 1e12}]
  lappend all $time
  lassign [sta::sta_to_db_pin $pin] iterm
  lassign [[$iterm getInst] getLocation] x y
  dict lappend bins "[expr {int($x / 1000 / 40) * 40}],[expr {int($y / 1000 / 40) * 40}]" $time
}
if {![llength $all]} { utl::error FLW 971 "No clk_core register has a clock arrival." }

set all [lsort -real $all]
set count [llength $all]
puts [format "%s all %d min %.1f p1 %.1f median %.1f p99 %.1f max %.1f" $tag $count [lindex $all 0] \
  [lindex $all [expr {$count / 100}]] [lindex $all [expr {$count / 2}]] \
  [lindex $all [expr {$count * 99 / 100}]] [lindex $all end]]
foreach key [lsort -dictionary [dict keys $bins]] {
  set times [lsort -real [dict get $bins $key]]
  set count [llength $times]
  puts [format "%s bin %-8s %5d min %6.1f median %6.1f max %6.1f" $tag $key $count \
    [lindex $times 0] [lindex $times [expr {$count / 2}]] [lindex $times end]]
}
