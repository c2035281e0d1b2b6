NUM_CORES ?= 8
FLOW_VARIANT ?= c1
FLOW_RESULTS = build/flow/results/asap7/lugger_ise/$(FLOW_VARIANT)
# the routed database that the own checks judge
FINAL_RESULTS ?= $(FLOW_RESULTS)

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=build/flow \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place check-floorplan test-check-floorplan

synth:
	$(FLOW) clean_synth synth

floorplan: $(FLOW_RESULTS)/1_synth.odb
	$(FLOW) clean_floorplan floorplan

place: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW) clean_place place

$(FLOW_RESULTS)/1_synth.odb:
	$(FLOW) synth

# clock tree, routing and GDS, each restarting from the previous stage's
# database; layout builds whatever is missing or older than its inputs
.PHONY: cts route finish layout
cts:
	$(FLOW) clean_cts cts

route:
	$(FLOW) clean_route route

finish:
	$(FLOW) clean_finish finish

layout:
	$(FLOW) finish

# Integration views of the routed A0 and B0 databases (build/views/a0 and
# build/views/b0): GDS, abstract LEF, a Liberty view for each corner written
# in a session of its own, netlist, SPEF, and the SDC of each mode as read.
# A0 is the finishing round's database, B0 the last timing round's.
.PHONY: views view-set
views:
	$(MAKE) --no-print-directory view-set VIEW_NAME=a0 VIEW_FROM=$(A0_RESULTS) VIEW_PERIOD=1041.6
	$(MAKE) --no-print-directory view-set VIEW_NAME=b0 VIEW_FROM=$(ECO_RESULTS)/round$(ECO_ROUNDS) VIEW_PERIOD=1000

VIEW_DIR = build/views/$(VIEW_NAME)
view-set:
	rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)
	for run in slow:func typical:func fast:func slow:shift; do \
	  VIEW_CORNER=$${run%%:*} VIEW_MODE=$${run##*:} VIEW_DIR=$(VIEW_DIR) VIEW_PERIOD=$(VIEW_PERIOD) \
	    VIEW_ODB=$(VIEW_FROM)/6_final.odb VIEW_SPEF=$(VIEW_FROM)/6_final.spef \
	    openroad -threads 4 -exit -no_splash flow/views.tcl > $(VIEW_DIR)/$${run%%:*}_$${run##*:}.log 2>&1 \
	    || { tail -5 $(VIEW_DIR)/$${run%%:*}_$${run##*:}.log; exit 1; }; \
	done
	cp $(VIEW_FROM)/6_final.gds $(VIEW_DIR)/lugger_ise.gds
	cp $(VIEW_FROM)/6_final.spef $(VIEW_DIR)/lugger_ise.spef
	ls -l $(VIEW_DIR)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb
	$(FLOW) floorplan

FLOORPLAN_ODB ?=
check-floorplan:
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) openroad -python -exit scripts/check_floorplan.py build/flow asap7/lugger_ise/$(FLOW_VARIANT) flow/config.mk

# the check must fail on settings that put the pass-through pins on the wrong edges
test-check-floorplan:
	openroad -python -exit scripts/check_floorplan.py build/flow asap7/lugger_ise/$(FLOW_VARIANT) \
	  flow/config.mk tests/cases/wrong_pin_side.mk > build/flow/test-check-floorplan.log 2>&1; test $$? -eq 1
	grep -q "PINS_WEST puts tx_out_\* on the west edge" build/flow/test-check-floorplan.log

# function checks of the sign-off tool, on the RTL
.PHONY: bench function model ci
bench:
	signoff run signoff/lugger_ise.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

function:
	signoff run signoff/lugger_ise.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function
	python3 -m pytest -q tests

# protocol models, outside continuous integration
model:
	$(MAKE) -C model

# proofs that the surviving mutants of index_unpack are equivalent to it,
# outside continuous integration
FORMAL_DIR ?= build/formal
MUTANT_PROOF = MUTANT_DIR=$(FORMAL_DIR) sby -f --prefix $(FORMAL_DIR)/mutant tests/formal/mutant.sby
.PHONY: mutant-proofs test-mutant-proofs
mutant-proofs:
	mkdir -p $(FORMAL_DIR)
	python3 tests/formal/make_mutant.py 22 $(FORMAL_DIR)
	python3 tests/formal/make_mutant.py 92 $(FORMAL_DIR)
	status=0; for task in m22 m92; do \
	  $(MUTANT_PROOF) $$task > $(FORMAL_DIR)/$$task.log 2>&1 || status=1; \
	  grep -E "summary: (Elapsed clock|failed assertion)|DONE" $(FORMAL_DIR)/$$task.log; \
	done; exit $$status

# the check must fail on mutant 1, which the testbench kills
test-mutant-proofs:
	mkdir -p $(FORMAL_DIR)
	python3 tests/formal/make_mutant.py 1 $(FORMAL_DIR)
	$(MUTANT_PROOF) m1 > $(FORMAL_DIR)/m1.log 2>&1; test $$? -eq 2
	grep -q "failed assertion unpack_miter.out_" $(FORMAL_DIR)/m1.log

# continuous integration: function checks, the flow through placement, the
# early sign-off check on the placed database and the floorplan check
ci: function
	$(MAKE) place FLOW_VARIANT=ci
	signoff run signoff/lugger_ise.toml --early build/flow/results/asap7/lugger_ise/ci/3_place.odb -j $(NUM_CORES) --out build/signoff/early
	$(MAKE) check-floorplan FLOW_VARIANT=ci
	$(MAKE) test-check-floorplan FLOW_VARIANT=ci
	$(MAKE) slvt-share FLOW_VARIANT=ci
	$(MAKE) test-slvt-share FLOW_VARIANT=ci
	$(MAKE) scan-en-timing FLOW_VARIANT=ci
	$(MAKE) test-scan-en-timing FLOW_VARIANT=ci

# placed layout picture for the README
runs/images/placed.png: $(FLOW_RESULTS)/3_place.odb
	mkdir -p runs/images build/images
	IMAGE_ODB=$< DEF_OUT=build/images/placed.def openroad -exit -no_splash flow/layout_def.tcl
	$(PYTHON_EXE) flow/layout_image.py build/images/placed.def $@ 1200 760 OUTLINE

# routed layout picture for the README: signal wiring on M5 to M7
runs/images/routed.png: $(FLOW_RESULTS)/6_final.def
	mkdir -p runs/images
	$(PYTHON_EXE) flow/layout_image.py $< $@ 1200 760 M5,M6,M7

# Sign-off of the whole block from a clean checkout: the flow to GDS, the
# sign-off command with its figures recorded, then the project's own checks;
# then the B0 timing rounds on that database and the B0 sign-off.
# Every check runs even when an earlier one fails.
OWN_CHECKS = check-floorplan slvt-share clock-insertion scan-shift reset-x
.PHONY: signoff own-checks $(OWN_CHECKS)
signoff:
	$(MAKE) layout
	$(MAKE) a0-eco
	status=0; \
	signoff run signoff/lugger_ise.toml -D variant=$(A0_VARIANT) -j $(NUM_CORES) --out build/signoff/lugger_ise --record || status=1; \
	$(MAKE) -k own-checks FINAL_RESULTS=$(A0_RESULTS) GATE_ODB=$(A0_RESULTS)/6_final.odb SLVT_ODB=$(A0_RESULTS)/6_final.odb \
	  FLOORPLAN_ODB=$(A0_RESULTS)/6_final.odb || status=1; \
	$(MAKE) eco ECO_FROM=$(A0_VARIANT) || status=1; \
	signoff run signoff/lugger_ise_b0.toml -D a0=$(A0_VARIANT) -D variant=$(ECO_VARIANT) -D round=round$(ECO_ROUNDS) -j $(NUM_CORES) \
	  --out build/signoff/lugger_ise_b0 --record || status=1; \
	openroad -python -exit scripts/slvt_share.py $(ECO_RESULTS)/round$(ECO_ROUNDS)/6_final.odb 32 || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# The A0 finishing rounds, in passes on the routed database (eco/round.tcl).
# Each pass delays early subtrees of the clock tree at their root
# (eco/clock_shift.tcl), moves outlying port-register clock pins to nearby
# leaves or gives them clock buffers of their own (eco/clock_ports.tcl,
# eco/clock_taps.tcl), buffers clock pins over the slew aim, moves the SRAM
# clock buffers onto the grid's VDD straps (eco/supply_place.tcl), and
# repairs design rules (eco/slew_fix.tcl on the routed parasitics), setup
# and hold at the flow's 1000 ps; touched nets are routed again. The first
# pass (A0_PASS1) starts from the flow's routed database, and each later
# pass (a0-finish) from the previous pass's database and extracted
# parasitics, since the estimates that a pass places and repairs new nets
# on read long nets short: on run d1_eco's extracted parasitics, 327
# clk_core port registers stood beyond the aim where that round's own
# estimate had left 261. The last pass's database is the A0 that sign-off
# judges and that the B0 rounds start from. A0_FINISH_CLOCK = 0 leaves the
# clock steps out of a0-finish.
A0_VARIANT = $(FLOW_VARIANT)_eco
A0_RESULTS = build/flow/results/asap7/lugger_ise/$(A0_VARIANT)
A0_PASS1 = $(A0_RESULTS)/pass1
A0_FINISH_FROM ?= $(A0_PASS1)
A0_FINISH_OUT ?= $(A0_RESULTS)
# passes in all: the first, then finishing passes, each on the previous
# pass's routed database and its extracted parasitics. The passes after
# A0_CLOCK_PASSES leave the clock tree as it is and repair design rules,
# setup and hold alone, on parasitics extracted with the tree's last
# changes routed: each clock step's new nets are placement estimates, and
# d2_eco4, the fourth pass, missed hold at FF by 4.4 ps on 35 endpoints
# where its own repair had left +10.0 ps. The fifth left one of them at
# -4.2 ps, which a sixth mended (runs/d2.rst). A finishing pass whose
# input already meets on its extracted parasitics, with nothing for its
# clock steps to change, writes met.txt and stops (eco/round.tcl,
# ECO_STOP_MET); that input is then A0 and the later passes are not run.
A0_PASSES ?= 6
A0_CLOCK_PASSES ?= 4
A0_HOLD_PERCENT = 4
A0_FINISH_CLOCK ?= 1
# A pass that finished leaves pass.done in its folder, and a0-eco goes on
# from the first pass without one, so a stopped make signoff resumes there.
# The passes are started again from the first when the flow's database, the
# ECO scripts or the pass settings differ from those recorded in inputs.md5.
A0_INPUTS = $(A0_RESULTS)/inputs.md5
.PHONY: a0-eco a0-first a0-finish
a0-eco:
	key=$$( { md5sum $(FLOW_RESULTS)/6_final.odb eco/*.tcl | cut -d' ' -f1; \
	  echo $(A0_PASSES) $(A0_CLOCK_PASSES) $(A0_HOLD_PERCENT) $(NUM_CORES); } | md5sum | cut -d' ' -f1 ); \
	if [ -f $(A0_INPUTS) ] && [ "$$(cat $(A0_INPUTS))" = "$$key" ]; then echo "a0-eco: resuming $(A0_RESULTS)"; \
	else rm -rf $(A0_RESULTS) && mkdir -p $(A0_RESULTS) && echo $$key > $(A0_INPUTS); fi
	[ -f $(A0_PASS1)/pass.done ] || $(MAKE) --no-print-directory a0-first
	from=$(A0_PASS1); for pass in $$(seq 2 $(A0_PASSES)); do \
	  out=$(A0_RESULTS)/pass$$pass; [ $$pass -eq $(A0_PASSES) ] && out=$(A0_RESULTS); \
	  clock=1; [ $$pass -gt $(A0_CLOCK_PASSES) ] && clock=0; \
	  [ -f $$out/pass.done ] || $(MAKE) --no-print-directory a0-finish A0_FINISH_FROM=$$from A0_FINISH_OUT=$$out \
	    A0_FINISH_CLOCK=$$clock || exit 1; \
	  if [ -f $$out/met.txt ]; then \
	    echo "a0-eco: pass $$pass found $$from met ($$(cat $$out/met.txt)); it is A0"; \
	    [ -f $$from/6_final.gds ] || $(MAKE) --no-print-directory eco-gds ECO_DIR=$$from || exit 1; \
	    cp $$from/6_final.odb $$from/6_final.gds $$from/6_final.def $$from/6_final.v $$from/6_final.spef \
	      $(FLOW_RESULTS)/1_2_yosys.v $(A0_RESULTS)/ || exit 1; \
	    break; \
	  fi; \
	  from=$$out; \
	done

a0-first:
	rm -rf $(A0_PASS1) && mkdir -p $(A0_PASS1)
	ECO_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef ECO_OUT=$(A0_PASS1) \
	  ECO_THREADS=$(NUM_CORES) ECO_PERIOD=1000 ECO_CLOCK_PORTS=1 ECO_CLOCK_SHIFT=1 ECO_CLOCK_TAPS=1 ECO_TAP_LIMIT=64 \
	  ECO_SUPPLY_PLACE=1 \
	  ECO_DESIGN_RULES=1 ECO_HOLD_CELLS=1 ECO_HOLD_MARGIN=15 ECO_HOLD_PERCENT=$(A0_HOLD_PERCENT) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' /usr/bin/time -v openroad -exit -no_splash eco/round.tcl \
	  > $(A0_PASS1)/round.log 2>&1 || { grep -E "^(eco|timing)|FLW-(09[89]|10)" $(A0_PASS1)/round.log; \
	  $(call route_again_on_access,$(A0_PASS1),$(NUM_CORES)); }
	grep -E "^(eco|timing)|FLW-(09[89]|10)" $(A0_PASS1)/round.log
	touch $(A0_PASS1)/pass.done

a0-finish:
	mkdir -p $(A0_FINISH_OUT) && rm -f $(A0_FINISH_OUT)/met.txt
	cp $(FLOW_RESULTS)/1_2_yosys.v $(A0_FINISH_OUT)/
	ECO_ODB=$(A0_FINISH_FROM)/6_final.odb ECO_SPEF=$(A0_FINISH_FROM)/6_final.spef ECO_OUT=$(A0_FINISH_OUT) \
	  ECO_THREADS=$(NUM_CORES) ECO_PERIOD=1000 ECO_DESIGN_RULES=1 ECO_HOLD_CELLS=1 ECO_HOLD_MARGIN=10 \
	  ECO_HOLD_PERCENT=$(A0_HOLD_PERCENT) ECO_CLOCK_PORTS=$(A0_FINISH_CLOCK) ECO_CLOCK_TAPS=$(A0_FINISH_CLOCK) \
	  ECO_CLOCK_SHIFT=$(A0_FINISH_CLOCK) ECO_TAP_LIMIT=64 ECO_SUPPLY_PLACE=1 ECO_STOP_MET=1 \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' /usr/bin/time -v openroad -exit -no_splash eco/round.tcl \
	  > $(A0_FINISH_OUT)/round.log 2>&1 || { grep -E "^(eco|timing)|FLW-(09[89]|10)" $(A0_FINISH_OUT)/round.log; \
	  $(call route_again_on_access,$(A0_FINISH_OUT),$(NUM_CORES)); }
	grep -E "^(eco|timing)|FLW-(09[89]|10)" $(A0_FINISH_OUT)/round.log
	[ -f $(A0_FINISH_OUT)/met.txt ] || $(MAKE) --no-print-directory eco-gds ECO_DIR=$(A0_FINISH_OUT)
	touch $(A0_FINISH_OUT)/pass.done

# clock arrival at port registers and macro clock pins against the mean of
# each clock's registers, at both corners of the routed block
INSERTION_DIR = build/flow/reports/asap7/lugger_ise/$(FLOW_VARIANT)/clock_insertion
.PHONY: clock-insertion test-clock-insertion
clock-insertion:
	mkdir -p $(INSERTION_DIR)
	status=0; for corner in slow fast; do \
	  CORNER=$$corner LIMIT_PS=30 ODB=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef \
	    openroad -threads 4 -exit -no_splash scripts/clock_insertion.tcl > $(INSERTION_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E "^(clk_|FAIL|clock insertion)" $(INSERTION_DIR)/$$corner.log | grep -v " macro " ; \
	done; exit $$status

# the check must fail against a window that no tree meets
test-clock-insertion:
	mkdir -p $(INSERTION_DIR)
	CORNER=slow LIMIT_PS=1 ODB=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef \
	  openroad -threads 4 -exit -no_splash scripts/clock_insertion.tcl > $(INSERTION_DIR)/test.log 2>&1; test $$? -eq 1
	grep -q "from the mean" $(INSERTION_DIR)/test.log

# the same check on a database of the global-route stage, with its routes
.PHONY: clock-insertion-grt
clock-insertion-grt:
	mkdir -p $(INSERTION_DIR)/grt
	status=0; for corner in slow fast; do \
	  CORNER=$$corner LIMIT_PS=30 ODB=$(FLOW_RESULTS)/5_1_grt.odb GLOBAL_ROUTE=1 \
	    openroad -threads 4 -exit -no_splash scripts/clock_insertion.tcl > $(INSERTION_DIR)/grt/$$corner.log 2>&1 || status=1; \
	  grep -E "^(clk_|FAIL|clock insertion)" $(INSERTION_DIR)/grt/$$corner.log | grep -v " macro " ; \
	done; exit $$status

# clock arrivals of the tree database in 40 um bins, with global-route
# parasitics, at both corners
BINS_DIR = build/flow/reports/asap7/lugger_ise/$(FLOW_VARIANT)/clock_bins
.PHONY: clock-bins
clock-bins:
	mkdir -p $(BINS_DIR)
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(FLOW_RESULTS)/4_cts.odb openroad -threads 4 -exit -no_splash scripts/clock_bins.tcl > $(BINS_DIR)/$$corner.log 2>&1 || exit 1; \
	  grep -E "^(SS|FF) " $(BINS_DIR)/$$corner.log; \
	done

# scan_en's setup and hold into every clock domain in shift mode, on the
# placed database; the test gives the check the register port's crossing
# exceptions written from the clock, which removes scan_en's hold into clk_csr
.PHONY: scan-en-timing test-scan-en-timing
SCAN_EN_ODB ?= $(FLOW_RESULTS)/3_place.odb
scan-en-timing:
	mkdir -p build/scan_en_timing
	ODB=$(SCAN_EN_ODB) openroad -threads 4 -exit -no_splash scripts/scan_en_timing.tcl > build/scan_en_timing/check.log 2>&1 \
	  || (cat build/scan_en_timing/check.log; exit 1)
	grep "^scan_en" build/scan_en_timing/check.log

test-scan-en-timing:
	mkdir -p build/scan_en_timing
	sed 's/-from $$core_registers -to/-from [get_clocks clk_core] -to/' constraints/lugger_ise_common.sdc \
	  > build/scan_en_timing/common_clock_pair.sdc
	grep -q -- "-hold -from \[get_clocks clk_core\] -to \[get_clocks clk_csr\]" build/scan_en_timing/common_clock_pair.sdc
	sed 's#constraints/lugger_ise_common.sdc#build/scan_en_timing/common_clock_pair.sdc#' constraints/lugger_ise_shift.sdc \
	  > build/scan_en_timing/shift_clock_pair.sdc
	ODB=$(SCAN_EN_ODB) SDC=build/scan_en_timing/shift_clock_pair.sdc openroad -threads 4 -exit -no_splash \
	  scripts/scan_en_timing.tcl > build/scan_en_timing/test.log 2>&1; test $$? -eq 1
	grep -q "no hold path from scan_en into clk_csr" build/scan_en_timing/test.log

# SLVT share of the placed cells, against the A0 plan of 28% (the
# specification's limit is 32%, and B0 may add up to four points)
.PHONY: slvt-share test-slvt-share
SLVT_ODB ?= $(FLOW_RESULTS)/3_place.odb
slvt-share:
	openroad -python -exit scripts/slvt_share.py $(SLVT_ODB) 28

# the check must fail against a limit that the placement exceeds
test-slvt-share:
	openroad -python -exit scripts/slvt_share.py $(FLOW_RESULTS)/3_place.odb 1 > build/flow/test-slvt-share.log 2>&1; test $$? -eq 1
	grep -q "are SLVT" build/flow/test-slvt-share.log

# clock arrivals at the register clock pins, and the worst setup and hold
# slack of the port paths by interface, at each corner, from a sign-off run's
# timing tables (the integration notes' tables)
SIGNOFF_OUT ?= build/signoff/lugger_ise
.PHONY: integration-tables test-integration-tables
integration-tables:
	python3 scripts/integration_tables.py $(SIGNOFF_OUT)

# the script must fail on a sign-off folder without timing tables
test-integration-tables:
	mkdir -p build/test-integration-tables
	python3 scripts/integration_tables.py build/test-integration-tables > build/test-integration-tables.log 2>&1; test $$? -eq 1
	grep -q "no timing table" build/test-integration-tables.log

# a sign-off run's short excerpt for runs/excerpts: its verdict lines, and
# the slack and clocks items of its report.json
SIGNOFF_LOG ?= build/signoff.log
EXCERPT_HEADER ?= sign-off run
.PHONY: signoff-excerpt test-signoff-excerpt
signoff-excerpt:
	python3 scripts/signoff_excerpt.py $(SIGNOFF_LOG) $(SIGNOFF_OUT) "$(EXCERPT_HEADER)"

# the script must fail on a folder without report.json
test-signoff-excerpt:
	mkdir -p build/test-signoff-excerpt
	echo "SIGNOFF PASS x" > build/test-signoff-excerpt/signoff.log
	python3 scripts/signoff_excerpt.py build/test-signoff-excerpt/signoff.log build/test-signoff-excerpt x \
	  > build/test-signoff-excerpt.log 2>&1; test $$? -eq 1
	grep -q "no report" build/test-signoff-excerpt.log

# power source points of the sign-off configuration, from the placed straps
.PHONY: power-sources test-power-sources
power-sources:
	openroad -python -no_init -exit -no_splash scripts/power_sources.py $(FLOW_RESULTS)/3_place.odb

# the synthesized database has no straps, so no source list may come of it
test-power-sources:
	openroad -python -no_init -exit -no_splash scripts/power_sources.py $(FLOW_RESULTS)/1_synth.odb \
	  > build/flow/test-power-sources.log 2>&1; test $$? -eq 1
	grep -q "has no M9 straps" build/flow/test-power-sources.log

# setup timing of the placed database at the A0 period, ideal clocks and
# placement parasitics, for the run records
.PHONY: placed-timing
placed-timing:
	mkdir -p build/flow/reports/asap7/lugger_ise/$(FLOW_VARIANT)/placed_timing
	ODB=$(FLOW_RESULTS)/3_place.odb OUT=build/flow/reports/asap7/lugger_ise/$(FLOW_VARIANT)/placed_timing \
	  openroad -threads 4 -exit -no_splash scripts/placed_timing.tcl > build/flow/reports/asap7/lugger_ise/$(FLOW_VARIANT)/placed_timing/log.txt

# global-route overflow of the placed database, and its picture
.PHONY: placed-congestion
placed-congestion: runs/images/placed.png
	mkdir -p build/flow/reports/asap7/lugger_ise/$(FLOW_VARIANT)/placed_congestion
	ODB=$(FLOW_RESULTS)/3_place.odb OUT=build/flow/reports/asap7/lugger_ise/$(FLOW_VARIANT)/placed_congestion \
	  openroad -threads 4 -exit -no_splash scripts/placed_congestion.tcl > build/flow/reports/asap7/lugger_ise/$(FLOW_VARIANT)/placed_congestion/log.txt
	$(PYTHON_EXE) flow/congestion_image.py build/images/placed.def \
	  build/flow/reports/asap7/lugger_ise/$(FLOW_VARIANT)/placed_congestion/congestion.rpt runs/images/placed_congestion.png 1200 760

# gate-level checks beside the sign-off tool, on the netlist written from
# GATE_ODB: scan shift through every chain (Verilator) and four-state reset
# (Icarus)
GATE_ODB ?= $(FLOW_RESULTS)/3_place.odb
GATE_DIR = build/gatesim
SCAN_REPORT ?= build/flow/reports/asap7/lugger_ise/$(FLOW_VARIANT)/scan_chains.txt
GATE_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*)
GATE_MODELS = --macro-models $(wildcard models/*.v) --liberty $(GATE_LIBERTY)
GATE_NETLIST = GATE_ODB=$(GATE_ODB) openroad -exit -no_splash scripts/gate_sim/write_netlist.tcl
.PHONY: scan-shift test-scan-shift reset-x test-reset-x

scan-shift:
	mkdir -p $(GATE_DIR)/scan_shift
	NETLIST=$(GATE_DIR)/scan_shift/netlist.v $(GATE_NETLIST) > $(GATE_DIR)/scan_shift/netlist.log 2>&1 \
	  || (cat $(GATE_DIR)/scan_shift/netlist.log; exit 1)
	python3 scripts/gate_sim/scan_shift.py --netlist $(GATE_DIR)/scan_shift/netlist.v --work $(GATE_DIR)/scan_shift \
	  --stitch-report $(SCAN_REPORT) $(GATE_MODELS)

# the check must fail on a netlist with chain 12 cut and one flop of chain 40
# outside the scan-enable tree
test-scan-shift:
	mkdir -p $(GATE_DIR)/test_scan_shift
	NETLIST=$(GATE_DIR)/test_scan_shift/good.v $(GATE_NETLIST) > $(GATE_DIR)/test_scan_shift/netlist.log 2>&1 \
	  || (cat $(GATE_DIR)/test_scan_shift/netlist.log; exit 1)
	python3 scripts/gate_sim/break_netlist.py --netlist $(GATE_DIR)/test_scan_shift/good.v \
	  --out $(GATE_DIR)/test_scan_shift/netlist.v --liberty $(GATE_LIBERTY) --cut-chain 12 --scan-enable-low 40
	python3 scripts/gate_sim/scan_shift.py --netlist $(GATE_DIR)/test_scan_shift/netlist.v --work $(GATE_DIR)/test_scan_shift \
	  --stitch-report $(SCAN_REPORT) $(GATE_MODELS) > $(GATE_DIR)/test_scan_shift/check.log 2>&1; test $$? -eq 1
	grep -q "chain 12 is cut" $(GATE_DIR)/test_scan_shift/check.log
	grep -q "scan_out\[40\] does not follow scan_in\[40\]" $(GATE_DIR)/test_scan_shift/check.log

reset-x:
	mkdir -p $(GATE_DIR)/reset_x
	NETLIST=$(GATE_DIR)/reset_x/netlist.v $(GATE_NETLIST) > $(GATE_DIR)/reset_x/netlist.log 2>&1 \
	  || (cat $(GATE_DIR)/reset_x/netlist.log; exit 1)
	python3 scripts/gate_sim/reset_xcheck.py --netlist $(GATE_DIR)/reset_x/netlist.v --work $(GATE_DIR)/reset_x $(GATE_MODELS)

# the check must fail on a netlist with wr2_bready undriven and cpl_valid
# driven from a flop without reset
test-reset-x:
	mkdir -p $(GATE_DIR)/test_reset_x
	NETLIST=$(GATE_DIR)/test_reset_x/good.v $(GATE_NETLIST) > $(GATE_DIR)/test_reset_x/netlist.log 2>&1 \
	  || (cat $(GATE_DIR)/test_reset_x/netlist.log; exit 1)
	python3 scripts/gate_sim/break_netlist.py --netlist $(GATE_DIR)/test_reset_x/good.v \
	  --out $(GATE_DIR)/test_reset_x/netlist.v --liberty $(GATE_LIBERTY) --undrive wr2_bready --unreset cpl_valid clk_core
	python3 scripts/gate_sim/reset_xcheck.py --netlist $(GATE_DIR)/test_reset_x/netlist.v --work $(GATE_DIR)/test_reset_x \
	  $(GATE_MODELS) > $(GATE_DIR)/test_reset_x/check.log 2>&1; test $$? -eq 1
	grep -q "wr2_bready is z" $(GATE_DIR)/test_reset_x/check.log
	grep -q "cpl_valid is x" $(GATE_DIR)/test_reset_x/check.log

# timing ECO rounds for B0 on a routed A0 database, each round starting from
# the one before and checked against the A0 database
ECO_FROM ?= $(FLOW_VARIANT)
ECO_VARIANT ?= b0
ECO_ROUNDS ?= 1
ECO_THREADS ?= 6
ECO_PERIOD ?= 1000
ECO_START = build/flow/results/asap7/lugger_ise/$(ECO_FROM)
ECO_RESULTS = build/flow/results/asap7/lugger_ise/$(ECO_VARIANT)
ECO_DIR ?= $(ECO_RESULTS)/round$(ECO_ROUNDS)
ECO_ROUND_ODB ?= $(ECO_DIR)/6_final.odb
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ECO_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach cell,fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46,$(ASAP7_DIR)/lef/$(cell).lef)
ECO_GDS = $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
.PHONY: eco eco-gds eco-touched test-eco-touched

# A round that finished on the same database and scripts (round.md5) is kept.
eco:
	odb=$(ECO_START)/6_final.odb; spef=$(ECO_START)/6_final.spef; \
	for round in $$(seq $(ECO_ROUNDS)); do \
	  out=$(ECO_RESULTS)/round$$round; \
	  key=$$( { md5sum $$odb eco/*.tcl | cut -d' ' -f1; echo $(ECO_PERIOD) $(ECO_THREADS); } | md5sum | cut -d' ' -f1 ); \
	  if [ -f $$out/round.md5 ] && [ "$$(cat $$out/round.md5)" = "$$key" ]; then \
	    echo "eco: keeping $$out"; odb=$$out/6_final.odb; spef=$$out/6_final.spef; continue; fi; \
	  rm -rf $$out; mkdir -p $$out; \
	  ECO_ODB=$$odb ECO_SPEF=$$spef ECO_OUT=$$out ECO_THREADS=$(ECO_THREADS) ECO_PERIOD=$(ECO_PERIOD) \
	    ECO_DESIGN_RULES=1 ECO_HOLD_CELLS=1 DONT_USE_CELLS='$(DONT_USE_CELLS)' /usr/bin/time -v openroad -exit -no_splash eco/round.tcl \
	    > $$out/round.log 2>&1 || { grep -E "^(eco|timing)|FLW-(099|10)" $$out/round.log; \
	    $(call route_again_on_access,$$out,$(ECO_THREADS)); }; \
	  grep -E "^(eco|timing)|FLW-(099|10)" $$out/round.log; \
	  $(MAKE) --no-print-directory eco-gds ECO_DIR=$$out || exit 1; \
	  $(MAKE) --no-print-directory eco-touched ECO_ROUND_ODB=$$out/6_final.odb || exit 1; \
	  echo $$key > $$out/round.md5; \
	  odb=$$out/6_final.odb; spef=$$out/6_final.spef; \
	done

# the detailed route of a round (ECO_DIR) again in a fresh session, from its
# global-route database, after destroying the wires at the pins that its
# route stopped at (eco/route_again.tcl). A round whose detailed route
# stopped at a pin without an access point (DRT-1231) is routed again so, in
# the recipes of a0-eco, a0-finish and eco; any other stop fails the recipe.
route_again_on_access = grep -q "does not have access point" $(1)/detailed_route_1.log 2>/dev/null \
  && $(MAKE) --no-print-directory eco-route-again-db ECO_DIR=$(1) NUM_CORES=$(2) || exit 1
.PHONY: eco-route-again eco-route-again-db
eco-route-again: eco-route-again-db
	$(MAKE) --no-print-directory eco-gds ECO_DIR=$(ECO_DIR)

eco-route-again-db:
	if [ -f $(ECO_DIR)/route_again.log ]; then n=1; while [ -f $(ECO_DIR)/route_again_$$n.log ]; do n=$$((n + 1)); done; \
	  mv $(ECO_DIR)/route_again.log $(ECO_DIR)/route_again_$$n.log; fi
	ECO_OUT=$(ECO_DIR) ECO_THREADS=$(NUM_CORES) /usr/bin/time -v openroad -exit -no_splash eco/route_again.tcl \
	  > $(ECO_DIR)/route_again.log 2>&1 || { grep -E "^eco|FLW-10" $(ECO_DIR)/route_again.log; exit 1; }
	grep -E "^eco|FLW-10" $(ECO_DIR)/route_again.log

# The round's GDS is merged by KLayout from its DEF, as in the flow's final
# stage. The technology file's LEF paths count from the DEF's real folder, so
# it is written beside the DEF. A linked DEF loses its vias, with warnings only.
eco-gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(ECO_LEFS) --reference-dir $(ECO_DIR) --map-files
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lugger_ise -rd in_def=$(ECO_DIR)/6_final.def \
	  -rd in_files="$(ECO_GDS)" -rd seal_file= -rd out_file=$(ECO_DIR)/6_final.gds \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_DIR)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds.log; exit 1)
	! grep -m 5 "Invalid via name" $(ECO_DIR)/gds.log

# instances added, removed, resized or moved since A0, against B0's 4%
eco-touched:
	openroad -python -exit -no_splash scripts/eco_touched.py $(ECO_START)/6_final.odb $(ECO_ROUND_ODB)

# the check must fail against a limit that no round meets
test-eco-touched:
	openroad -python -exit -no_splash scripts/eco_touched.py $(ECO_START)/6_final.odb $(ECO_ROUND_ODB) 0.0001 \
	  > $(ECO_DIR)/test-eco-touched.log 2>&1; test $$? -eq 1
	grep -q "A0 instances touched" $(ECO_DIR)/test-eco-touched.log
