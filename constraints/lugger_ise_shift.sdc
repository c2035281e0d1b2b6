set mode shift
set scan_controls_free 0

# clocks, each from its own port at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
create_clock -name clk_csr -period 10000 [get_ports clk_csr]

# Scan shift holds test mode high. scan_en is left free, so that its paths
# into the scan flip-flops and clock gates of every domain are timed for setup
# and hold against the shift clocks.
set_case_analysis 1 [get_ports scan_mode]

source constraints/lugger_ise_common.sdc
