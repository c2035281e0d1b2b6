export DESIGN_NAME = lugger_ise
export PLATFORM = asap7

LUGGER_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SRAM_CELLS = fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46

# design sources
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/lugger_ise_func.sdc
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)

# timing: the flow repairs clk_core at 1000 ps, 41.6 ps inside the A0 period,
# and leaves scan_en free so that shift paths get hold repair
export CLK_CORE_PERIOD = 1000
export SCAN_CONTROLS_FREE = 1
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LUGGER_FLOW)layer_rc.tcl

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_CANONICALIZE_TCL = $(LUGGER_FLOW)keep_synchronizers.tcl

# floorplan
export FLOORPLAN_UTILIZATION = 48
export FLOORPLAN_ASPECT = 1.6
export FLOORPLAN_MARGIN = 1.08
# the RTL-freeze outline (run a2's, from 83af870's netlist at 48% and the
# aspect above): fixed from here on, whatever a later synthesis gives
export FLOORPLAN_DIE_UM = 327.348 205.470
export PRE_FLOORPLAN_TCL = $(LUGGER_FLOW)die_size.tcl
export FOOTPRINT_TCL = $(LUGGER_FLOW)pins.tcl
export PINS_NORTH = rd_* wr0_* wr1_* wr2_* wr3_*
export PINS_SOUTH_ARRAY = hdr_* cpl_* clk_csr rst_csr_n csr_* scan_*
export PINS_SOUTH_LANES = clk_core rst_core_n clk_fabric rst_fabric_n pld_*
export PINS_WEST = tx_in_*
export PINS_EAST = tx_out_*
export POST_FLOORPLAN_TCL = $(LUGGER_FLOW)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LUGGER_FLOW)macros.tcl
export ARRAY_CHANNEL = 24
export ARRAY_STREET = 9.6
export MACRO_ROWS_HALO_X = 0.3
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(LUGGER_FLOW)tapcell.tcl
export PDN_TCL = $(LUGGER_FLOW)pdn.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.30
# The routability pass cannot reach its target, because the demand sits at
# the macros' pin edges and the edge pins, where cells cannot relieve it. It
# inflated cells by 33 to 46%, and in two configurations the placer
# diverged after it.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(LUGGER_FLOW)scan_stitch.tcl
export PRE_RESIZE_TCL = $(LUGGER_FLOW)resize.tcl
export SCAN_CHAIN_LENGTH = 400
export SCAN_PORT_BUFFER = $(firstword $(MIN_BUF_CELL_AND_PORTS))
export SCAN_TREE_BUFFERS = BUFx6f_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
export POST_DETAIL_PLACE_TCL = $(LUGGER_FLOW)check_placed.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(LUGGER_FLOW)grt_hold.tcl
# The stage goes on past an overflow that its iterations leave, so that the
# overflow is reported and left to detailed routing, rather than stopping
# the run; the run record gives the stage's final congestion report.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
  -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_DETAIL_ROUTE_TCL = $(LUGGER_FLOW)drt_pre.tcl

# clock tree: SRAM clock pins off the tree, clock gates at the centre of
# their registers and ungated registers in groups behind a buffer, one tree
# with the gate-level cells as its sinks, gates balanced after it, SDC read
# again for the port budgets once the tree is built, then repair
export PRE_CTS_TCL = $(LUGGER_FLOW)cts_pre.tcl
export POST_CTS_TCL = $(LUGGER_FLOW)cts_post.tcl
export LUGGER_SDC = $(LUGGER_FLOW)../constraints/lugger_ise_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_SIZE = 64
export CLOCK_GATE_SPAN = 100
export CLOCK_GROUP_SIZE = 64
# the group buffer drives its subtree's first buffer, which the tree builder
# places up to 39 um away (run c3); the RVT BUFx2 took 147 ps there at SS
# with global-route parasitics. An LVT BUFx4f has the gates' drive.
export CLOCK_GROUP_BUFFER = BUFx4f_ASAP7_75t_L
# buffers at most 50 um apart, since branch nets in the array's channels are
# routed up to 2.4 times their length (run c1); no non-default rule, since
# the incremental global route of repair stops on it (GRT-0183, run c1)
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 32 \
  -sink_clustering_max_diameter 30 -distance_between_buffers 50 \
  -no_insertion_delay -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
  -apply_ndr none
# each SRAM's clock pins behind a buffer of the tree's kind (flow/sram_clock.tcl)
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_BALANCE_MIN = 20
export CLOCK_BALANCE_REACH = 25
export CLOCK_BALANCE_FANOUT = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
# hold is repaired at global route, on global-route parasitics
export CTS_REPAIR_HOLD = 0
# Run a1's equivalence check found two header check registers changed after
# the only two pin swaps of its repair after the tree.
export SKIP_PIN_SWAP = 1
export SKIP_REPORT_METRICS = 1

# finishing
export GDS_ALLOW_EMPTY = fake.*
