# Views of the routed block for integration, one session a corner: with
# several corners loaded, the fast view gets the slow corner's
# clock-to-output. VIEW_CORNER is slow, typical or fast; VIEW_MODE func
# writes the Liberty view of the corner (and, at the slow corner, the
# abstract LEF, the netlist and the func SDC), shift writes the shift SDC.
# VIEW_PERIOD sets the core clock (1041.6 ps for A0, 1000 ps for B0).
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]

# The macros' Liberty views are typical only; every corner reads them.
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_*.lib*] \
    [glob $lib_dir/fakeram7_{64x256,128x64}.lib $lib_dir/fakeregfile_{64x64,32x46}.lib]] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
# the kit has one set of extraction rules, so one SPEF serves every corner
read_spef $::env(VIEW_SPEF)

set clock_tree_built 1
set clk_core_period $::env(VIEW_PERIOD)
# no port driver in the view's constraints (constraints/lugger_ise_common.sdc)
set view_ports_undriven 1
source constraints/lugger_ise_$mode.sdc
set_propagated_clock [all_clocks]

if {$mode eq "shift"} {
  write_sdc $out/lugger_ise_shift.sdc
  exit 0
}
write_timing_model -library_name lugger_ise_$corner $out/lugger_ise_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/lugger_ise.lef
  write_verilog $out/lugger_ise.v
  write_sdc $out/lugger_ise_func.sdc
}
