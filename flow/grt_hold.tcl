# Global-route stage, before its own route: layers, then hold repaired on a
# global route of the whole design
#
# Repair at global routing reroutes each net that it changes in every pass.
# On run c3 it took hold from -106.9 ns to -22.9 ns in 2 h 15 min and then
# stalled. Here the design is routed once, every net keeps that route's
# parasitics (written and read back as SPEF, one file a corner), and hold is
# repaired with placement estimates only for the nets that the repair
# changes: the new buffers' short nets and the endpoints' last links. The
# clock nets, which the repair does not touch, keep their global-route
# parasitics, and with them the clock arrivals that cause most hold misses.
# The stage then routes again and repairs what is left on its own route.
source [file join [file dirname [info script]] grt_pre.tcl]

set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# An estimate: no pin access (the stage's own route makes it), and few
# overflow iterations, since a detour left here moves a few nets' parasitics
# only
global_route -congestion_iterations 10 -allow_congestion
set hold_spef [file join $::env(OBJECTS_DIR) hold_grt.spef]
estimate_parasitics -global_routing -spef_file $hold_spef

# port budgets from the arrivals on this route: the reference register that
# the clock tree step chose stood nearest its clock's mean with placement
# parasitics, and the balance moved gate clock pins after it was chosen
set ::clock_tree_built 1
source $::env(LUGGER_SDC)
set_propagated_clock [all_clocks]
puts "Hold on the global route, before repair:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

estimate_parasitics -placement
foreach name $::env(CORNERS) {
  set file [file join $::env(OBJECTS_DIR) hold_grt_$name.spef]
  if {![file exists $file]} {
    utl::error FLW 960 "No global-route parasitics for corner $name ($file)."
  }
  read_spef -corner $name $file
  file delete $file
}
puts "Hold with the global route's parasitics read back:"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Hold buffers of the platform's hold cells, one HB cell giving several
# BUFx2 cells' delay. With BUFx2 cells only (run c4), the repair inserted
# 13,336 buffers, 5,956 of them on input ports, and the port chains at the
# west pass-through pins overflowed the global route there (1,336 of its
# 1,350 overflows within 8.5 um of the west edge). The platform's
# don't-use list takes every xp67 cell; it is lifted for this repair alone.
# Design rules and setup first, on the same parasitics: in run c5 the
# stage's own repair of 660 setup endpoints and 1,214 hold endpoints took
# 32 minutes on the incremental route, and the incremental route after it
# had not ended 45 minutes later.
repair_design_helper
repair_timing_helper -setup
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {![llength $hold_cells]} { utl::error FLW 961 "No HB hold cells in the libraries." }
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
puts "Hold after repair (repaired nets estimated by placement):"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
