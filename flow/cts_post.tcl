set block [ord::get_db_block]
source [file join [file dirname [info script]] sram_clock.tcl]
global_connect

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(LUGGER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock gates balanced on global-route parasitics
# Placement parasitics see the straight distance only, and the tree's
# south-west arrived about 100 ps later at global routing than they showed
# (run b2). The balance and the scan reorder read a global route of the
# whole design, which the global-route stage later replaces.
source [file join [file dirname [info script]] grt_pre.tcl]
set_wire_rc -clock -layers {M5 M6}
pin_access
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -global_routing
source [file join [file dirname [info script]] scan_reorder.tcl]
detailed_placement

# the reorder edits scan nets in the database, behind the estimator's back
estimate_parasitics -placement
report_clock_skew

# the reordered chains have long links between stage columns
repair_design_helper
estimate_parasitics -placement

# repair at both corners
if {$::env(CTS_REPAIR_HOLD)} {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose
