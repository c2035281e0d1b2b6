set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_FF_nldm_*.lib*] \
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
set counts [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [$path pin]]
  set kind [lindex [split $pin /] end]
  dict incr counts $kind
}
puts "hold violators by endpoint pin: $counts"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout slew cap} -digits 1
foreach group {clk_core clk_fabric clk_csr} {
  report_checks -path_delay min -path_group $group -group_path_count 1 -format end
}
