# Views of the routed block for integration. Each corner's Liberty is
# written in a session of its own, because with several corners loaded the
# fast view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]

foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_*.lib*] \
    [glob $lib_dir/fakeram7_{64x256,128x64}.lib $lib_dir/fakeregfile_{64x64,32x46}.lib]] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set clock_tree_built 1
source constraints/lugger_ise_func.sdc
set_propagated_clock [all_clocks]

# The view must not count the port driver of the SDC into its arcs, so the
# ports are driven ideally while it is written.
set_drive 0 [all_inputs]
write_timing_model -library_name lugger_ise_$corner $out/lugger_ise_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/lugger_ise.lef
  write_verilog $out/lugger_ise.v
  write_sdc $out/lugger_ise_func.sdc
}
