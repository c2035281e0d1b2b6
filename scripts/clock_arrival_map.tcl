# Diagnostic, not a check: clock arrival at the clk_core register clock
# pins by 40 um bin of the die, and the clock leaf buffers with the largest
# cell delay, at one corner with placement parasitics (clock wires on M5).
#   CORNER=fast ODB=build/flow/results/asap7/lugger_ise/a1/4_cts.odb \
#     openroad -exit -no_splash scripts/clock_arrival_map.tcl
set tag [dict get {slow SS fast FF} $::env(CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_*.lib*] \
    [glob $lib_dir/fakeram7_{64x256,128x64}.lib $lib_dir/fakeregfile_{64x64,32x46}.lib]] {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::env(CLK_CORE_PERIOD) 1000
set ::env(SCAN_CONTROLS_FREE) 1
set clock_tree_built 1
source constraints/lugger_ise_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -min

proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$late eq "NULL"} { return "" }
  return [expr {[$late arrival] * 1e12}]
}

set bins [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  set time [arrival $pin]
  if {$time eq ""} continue
  lassign [sta::sta_to_db_pin $pin] iterm
  lassign [[$iterm getInst] getLocation] x y
  dict lappend bins "[expr {int($x / 1000 / 40) * 40}],[expr {int($y / 1000 / 40) * 40}]" $time
}
if {![dict size $bins]} { error "no clk_core register has a clock arrival" }
foreach key [lsort -dictionary [dict keys $bins]] {
  set times [lsort -real [dict get $bins $key]]
  set count [llength $times]
  puts [format "bin %-10s n %5d min %6.1f med %6.1f max %6.1f" $key $count \
    [lindex $times 0] [lindex $times [expr {$count / 2}]] [lindex $times end]]
}

set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  set input [arrival [get_pins [$inst getName]/A]]
  set output [arrival [get_pins [$inst getName]/Y]]
  if {$input eq "" || $output eq ""} continue
  lappend leaves [list [$inst getName] [format %.1f [expr {$output - $input}]] [format %.1f $input]]
}
foreach leaf [lrange [lsort -real -decreasing -index 1 $leaves] 0 15] { puts "leaf $leaf" }
