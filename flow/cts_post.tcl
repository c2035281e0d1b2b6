set block [ord::get_db_block]
source [file join [file dirname [info script]] sram_clock.tcl]
global_connect

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(LUGGER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock gates balanced inside the register tree
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]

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
