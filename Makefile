# physical flow: synthesis to GDS, one saved database per stage under $(BUILD)
SHELL = /bin/bash

DESIGN ?= gain_optimizer
THREADS ?= 8
BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
DEPTH_KNOTS ?=
OPENROAD ?= openroad -no_init -exit
YOSYS ?= yosys

# The frozen design's stages never read a kit update, even when the caller names one for the ECO on make's command
# line, which exports it.
FLOW_ENV = env -u KIT_UPDATE DESIGN=$(DESIGN) BUILD=$(BUILD) THREADS=$(THREADS)
SETUP = flow/open.tcl flow/repair.tcl flow/$(DESIGN)/setup.tcl
WIRE_RC = flow/kit.tcl flow/$(DESIGN)/wire_rc.tcl
FUNC_SDC = constraints/$(DESIGN).func.sdc
SHIFT_SDC = constraints/$(DESIGN).shift.sdc

.PHONY: synth floorplan ci-place place cts grt route eco finish floorplan-check floorplan-check-bad FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_8_eco_final.odb
finish: $(BUILD)/6_final.gds

# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a stage reruns on a
# change of content and not on a new date.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage with its log beside the databases, and show the end of the log when it fails.
define stage
	@echo "$(notdir $@)"
	@$(FLOW_ENV) $(1) > $(BUILD)/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(2).log; exit 1; }
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/$(DESIGN)/setup.tcl,DEPTH_KNOTS=$(DEPTH_KNOTS))

$(BUILD)/floorplan.stamp: FORCE
	$(call stamp,$(SETUP) flow/floorplan.tcl flow/$(DESIGN)/floorplan.tcl $(FUNC_SDC))

$(BUILD)/pdn.stamp: FORCE
	$(call stamp,$(SETUP) flow/pdn.tcl flow/$(DESIGN)/pdn.tcl)

$(BUILD)/global_place.stamp: FORCE
	$(call stamp,$(SETUP) $(WIRE_RC) flow/global_place.tcl flow/macro_registers.tcl flow/spares.tcl flow/scan_stitch.tcl \
	  flow/tie_split.tcl flow/signal_trees.tcl flow/net_trees.tcl $(FUNC_SDC))

$(BUILD)/place.stamp: FORCE
	$(call stamp,$(SETUP) $(WIRE_RC) flow/place.tcl $(FUNC_SDC))

$(BUILD)/cts.stamp: FORCE
	$(call stamp,$(SETUP) $(WIRE_RC) flow/cts.tcl flow/cts_hold.tcl flow/clock_gates.tcl flow/clock_fanout.tcl flow/$(DESIGN)/clock.tcl $(FUNC_SDC))

$(BUILD)/grt.stamp: FORCE
	$(call stamp,$(SETUP) $(WIRE_RC) flow/global_route.tcl $(FUNC_SDC))

$(BUILD)/route.stamp: FORCE
	$(call stamp,$(SETUP) $(WIRE_RC) flow/route.tcl $(FUNC_SDC))

$(BUILD)/eco.stamp: FORCE
	$(call stamp,$(SETUP) $(WIRE_RC) flow/extract.tcl flow/eco.tcl flow/port_clock.tcl flow/clock_slew.tcl flow/fanout_split.tcl \
	  flow/extracted_electrical.tcl flow/$(DESIGN)/eco.tcl $(FUNC_SDC) $(SHIFT_SDC))

$(BUILD)/finish.stamp: FORCE
	$(call stamp,$(SETUP) $(WIRE_RC) flow/finish.tcl flow/final_report.tcl $(FUNC_SDC) $(SHIFT_SDC))

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(call stage,TMPDIR=/tmp RTL_FILES="$(RTL_FILES)" DEPTH_KNOTS=$(DEPTH_KNOTS) $(YOSYS) -c flow/synth.tcl,1_synth)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/floorplan.stamp
	$(call stage,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_1_floorplan.odb $(BUILD)/pdn.stamp
	$(call stage,$(OPENROAD) flow/pdn.tcl,2_2_pdn)

$(BUILD)/3_1_place_gp.odb: $(BUILD)/2_floorplan.odb $(BUILD)/global_place.stamp
	$(call stage,$(OPENROAD) flow/global_place.tcl,3_1_place_gp)

$(BUILD)/3_place.odb: $(BUILD)/3_1_place_gp.odb $(BUILD)/place.stamp
	$(call stage,$(OPENROAD) flow/place.tcl,3_2_place)

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(BUILD)/cts.stamp
	$(call stage,$(OPENROAD) flow/cts.tcl,4_1_cts)
	$(call stage,$(OPENROAD) flow/cts_hold.tcl,4_2_cts_hold)

# A stop on GRT-0183 adds the clock net that it names to plain_clock_nets, and the stage runs again, up to five times.
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(BUILD)/grt.stamp
	@echo "$(notdir $@)"
	@rm -f $(BUILD)/plain_clock_nets.txt
	@for attempt in 1 2 3 4 5 6; do \
	  if $(FLOW_ENV) PLAIN_CLOCK_NETS=$(BUILD)/plain_clock_nets.txt $(OPENROAD) flow/global_route.tcl \
	    > $(BUILD)/5_1_grt.log 2>&1; then exit 0; fi; \
	  net=$$(sed -n 's/^\[ERROR GRT-0183\] Net \(.*\): heap underflow.*/\1/p' $(BUILD)/5_1_grt.log | head -n 1); \
	  if test -z "$$net" || test $$attempt -eq 6; then tail -n 30 $(BUILD)/5_1_grt.log; exit 1; fi; \
	  cp $(BUILD)/5_1_grt.log $(BUILD)/5_1_grt_attempt$$attempt.log; \
	  echo "$$net" >> $(BUILD)/plain_clock_nets.txt; \
	  echo "5_1_grt.odb: GRT-0183 on $$net, again without its non-default rule"; \
	done

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(BUILD)/route.stamp
	$(call stage,$(OPENROAD) flow/route.tcl,5_2_route)

# ECO rounds on the routed database, one corner each: setup and electrical at slow, then hold at fast in both modes,
# then setup and hold once more, and last a setup round at slow that only sizes cells. A round that changes nothing
# copies its input with the input's date, to the second, which can be older than the input's own date; the touch keeps
# the result newer than its input, so that a later make does not run the round again.
define eco_round
	$(call stage,EXTRACT_IN=$(1) EXTRACT_OUT=$(2)_in $(OPENROAD) flow/extract.tcl,$(2)_extract)
	$(call stage,$(5) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_IN=$(1) ECO_SPEF=$(2)_in ECO_OUT=$(2) $(OPENROAD) flow/eco.tcl,$(2))
	@touch $@
endef

$(BUILD)/5_3_eco_setup.odb: $(BUILD)/5_route.odb $(BUILD)/eco.stamp
	$(call eco_round,5_route,5_3_eco_setup,func,slow)

$(BUILD)/5_4_eco_hold.odb: $(BUILD)/5_3_eco_setup.odb $(BUILD)/eco.stamp
	$(call eco_round,5_3_eco_setup,5_4_eco_hold,func,fast)

$(BUILD)/5_5_eco.odb: $(BUILD)/5_4_eco_hold.odb $(BUILD)/eco.stamp
	$(call eco_round,5_4_eco_hold,5_5_eco,shift,fast)

# a second pair for what the first rounds' new routes changed
$(BUILD)/5_6_eco_setup.odb: $(BUILD)/5_5_eco.odb $(BUILD)/eco.stamp
	$(call eco_round,5_5_eco,5_6_eco_setup,func,slow)

$(BUILD)/5_7_eco.odb: $(BUILD)/5_6_eco_setup.odb $(BUILD)/eco.stamp
	$(call eco_round,5_6_eco_setup,5_7_eco,func,fast)

$(BUILD)/5_8_eco_final.odb: $(BUILD)/5_7_eco.odb $(BUILD)/eco.stamp
	$(call eco_round,5_7_eco,5_8_eco_final,func,slow,ECO_FINAL=1)

# timing of the final layout in each mode and corner, a session each, side by side
define final_reports
	@failed=0; pids=; for run in func_slow func_fast shift_slow shift_fast; do \
	  $(2) THREADS=2 REPORT_MODE=$${run%_*} REPORT_CORNER=$${run#*_} $(OPENROAD) flow/final_report.tcl \
	    > $(1)/6_report_$$run.log 2>&1 & pids="$$pids $$!"; done; \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	  test $$failed -eq 0 || { echo "final report failed in $(1)"; exit 1; }
endef

# Wire repair stage: each net that falls apart in the extraction of the last round (flow/split_nets.py) gets its wire
# written again with the same metal (flow/split_nets.tcl), and the extraction of the result must find none, else the
# stage fails and writes nothing.
$(BUILD)/split.stamp: FORCE
	$(call stamp,$(SETUP) flow/kit.tcl flow/extract.tcl flow/split_nets.tcl flow/split_nets.py)

define split_round
	$(call $(1),EXTRACT_IN=$(2) EXTRACT_OUT=$(3)_in $(OPENROAD) flow/extract.tcl,$(3)_extract)
	python3 flow/split_nets.py $(4)/$(3)_in.spef > $(4)/$(3).txt
	$(call $(1),SPLIT_IN=$(2) SPLIT_OUT=$(3)_try SPLIT_NETS=$(abspath $(4))/$(3).txt $(OPENROAD) flow/split_nets.tcl,$(3))
	$(call $(1),EXTRACT_IN=$(3)_try EXTRACT_OUT=$(3)_out $(OPENROAD) flow/extract.tcl,$(3)_check)
	python3 flow/split_nets.py --none $(4)/$(3)_out.spef > /dev/null
	mv $(4)/$(3)_try.odb $@
endef

# the finder on two written inputs: a net of pins that all join passes, and the split input must fail and name its two
# broken nets, one in two pieces and one with a pin that no resistor reaches
.PHONY: split-nets-test
split-nets-test:
	python3 flow/split_nets.py --none tests/split_nets/joined.spef
	@if python3 flow/split_nets.py --none tests/split_nets/split.spef > build/split_nets_test.txt; then \
	  echo "FAIL split-nets-test: the split input passed"; exit 1; fi
	@printf 'split\nthree_pins_one_alone\n' | cmp -s - build/split_nets_test.txt || \
	  { echo "FAIL split-nets-test: the split input named other nets"; cat build/split_nets_test.txt; exit 1; }
	@echo "split-nets-test: the joined input passed, the split input failed on its two nets"

$(BUILD)/5_9_split_nets.odb: $(BUILD)/5_8_eco_final.odb $(BUILD)/split.stamp
	$(call split_round,stage,5_8_eco_final,5_9_split_nets,$(BUILD))

$(BUILD)/6_final.gds: $(BUILD)/5_9_split_nets.odb $(BUILD)/finish.stamp
	$(call stage,FINISH_IN=5_9_split_nets $(OPENROAD) flow/finish.tcl,6_finish)
	$(call final_reports,$(BUILD),$(FLOW_ENV))

# kit-update ECO on the frozen final database, in a build folder of its own
KIT_UPDATE = build/kit_update
ECO_BUILD = build/$(DESIGN)_eco
ECO_ENV = DESIGN=$(DESIGN) BUILD=$(ECO_BUILD) THREADS=$(THREADS) KIT_UPDATE=$(abspath $(KIT_UPDATE))

.PHONY: kit-update kit-eco kit-eco-finish banned-cells banned-cells-bad frozen-check frozen-check-bad

kit-update: $(KIT_UPDATE)/banned_cells.txt
kit-eco: $(ECO_BUILD)/6_final.gds

$(KIT_UPDATE)/banned_cells.txt: eco/kit_update.py
	python3 eco/kit_update.py --out $(KIT_UPDATE)

$(ECO_BUILD)/kit.stamp: FORCE
	$(call stamp,$(SETUP) $(WIRE_RC) flow/extract.tcl flow/eco.tcl flow/port_clock.tcl flow/clock_slew.tcl flow/fanout_split.tcl \
	  flow/extracted_electrical.tcl flow/$(DESIGN)/eco.tcl flow/finish.tcl flow/final_report.tcl eco/kit_start.tcl \
	  eco/kit_update.py $(FUNC_SDC) $(SHIFT_SDC))

# The own checks read built files and build nothing, so that they run on a kept database under any make options; a
# missing file fails the check.
define need
	@test -n "$(strip $(1))" || { echo "FAIL $@: no input found"; exit 1; }
	@for file in $(1); do test -f $$file || { echo "FAIL $@: $$file not found"; exit 1; }; done
endef

define kit_stage
	@echo "$(2)"
	@$(ECO_ENV) $(1) > $(ECO_BUILD)/$(2).log 2>&1 || { tail -n 30 $(ECO_BUILD)/$(2).log; exit 1; }
endef

define kit_round
	$(call kit_stage,EXTRACT_IN=$(1) EXTRACT_OUT=$(2)_in $(OPENROAD) flow/extract.tcl,$(2)_extract)
	$(call kit_stage,$(5) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_IN=$(1) ECO_SPEF=$(2)_in ECO_OUT=$(2) \
	  $(OPENROAD) flow/eco.tcl,$(2))
endef

# the start, then the same rounds as the frozen design's, under the updated kit
$(ECO_BUILD)/7_6_eco_final.odb: $(BUILD)/6_final.gds $(KIT_UPDATE)/banned_cells.txt $(ECO_BUILD)/kit.stamp
	$(call kit_stage,FROZEN_DB=$(BUILD)/6_final.odb $(OPENROAD) eco/kit_start.tcl,7_0_start)
	$(call kit_round,7_0_start,7_1_eco_setup,func,slow)
	$(call kit_round,7_1_eco_setup,7_2_eco_hold,func,fast)
	$(call kit_round,7_2_eco_hold,7_3_eco_shift,shift,fast)
	$(call kit_round,7_3_eco_shift,7_4_eco_setup,func,slow)
	$(call kit_round,7_4_eco_setup,7_5_eco,func,fast)
	$(call kit_round,7_5_eco,7_6_eco_final,func,slow,ECO_FINAL=1)
	@touch $@

$(ECO_BUILD)/split.stamp: FORCE
	$(call stamp,$(SETUP) flow/kit.tcl flow/extract.tcl flow/split_nets.tcl flow/split_nets.py eco/kit_update.py)

$(ECO_BUILD)/7_7_split_nets.odb: $(ECO_BUILD)/7_6_eco_final.odb $(ECO_BUILD)/split.stamp
	$(call split_round,kit_stage,7_6_eco_final,7_7_split_nets,$(ECO_BUILD))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/7_7_split_nets.odb
	$(call kit_stage,FINISH_IN=7_7_split_nets PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) flow/finish.tcl,7_8_finish)
	$(call final_reports,$(ECO_BUILD),$(ECO_ENV))

# the ECO netlist holds no banned cell; the check must fail on a netlist with one
banned-cells:
	$(call need,$(KIT_UPDATE)/banned_cells.txt $(ECO_BUILD)/6_final.v)
	python3 scripts/banned_cells.py $(KIT_UPDATE)/banned_cells.txt $(ECO_BUILD)/6_final.v

banned-cells-bad:
	$(call need,$(KIT_UPDATE)/banned_cells.txt $(BUILD)/6_final.v)
	mkdir -p $(CHECKS)
	python3 tests/cases/banned_cell_bad.py $(BUILD)/6_final.v $(CHECKS)/banned_cell_bad.v
	! python3 scripts/banned_cells.py $(KIT_UPDATE)/banned_cells.txt $(CHECKS)/banned_cell_bad.v > $(CHECKS)/banned_cells_bad.log
	grep "^FAIL banned_cells: 1 banned instances" $(CHECKS)/banned_cells_bad.log

# macros, spare cells and power grid exactly as frozen; the check must fail on a moved macro and a moved spare
frozen-check:
	$(call need,$(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb)
	FROZEN_DB=$(BUILD)/6_final.odb ECO_DB=$(ECO_BUILD)/6_final.odb $(OPENROAD) scripts/frozen_check.tcl

frozen-check-bad:
	$(call need,$(BUILD)/6_final.odb)
	mkdir -p $(CHECKS)
	FROZEN_DB=$(BUILD)/6_final.odb FROZEN_BAD=$(CHECKS)/frozen_bad.odb $(OPENROAD) tests/cases/frozen_bad.tcl
	! FROZEN_DB=$(BUILD)/6_final.odb ECO_DB=$(CHECKS)/frozen_bad.odb $(OPENROAD) scripts/frozen_check.tcl > $(CHECKS)/frozen_bad.log
	grep "^FAIL   macros .* lost {u_stats_banks.u_bank1.u_macro " $(CHECKS)/frozen_bad.log
	grep "^FAIL   spares .* 1 moved, 0 resized, 0 added, 0 removed, moved {spare_" $(CHECKS)/frozen_bad.log

# Depth, fanout and reach of the planned reset and scan-enable trees in a final netlist, spare flip-flops counted on
# their own. The bad input is a copy of the frozen netlist with a reset pin three buffers deeper, a spare flip-flop
# reset from a buffer outside the tree, a ninth load on a tree net and a scan-enable pin fed from test_mode.
TREE_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
TREE_NETLIST ?= $(BUILD)/6_final.v
TREE_ECO_NETLIST ?= $(ECO_BUILD)/6_final.v

.PHONY: tree-depth tree-depth-eco tree-depth-bad

tree-depth:
	$(call need,$(TREE_LIBERTY) $(TREE_NETLIST))
	python3 scripts/tree_depth.py $(TREE_NETLIST) $(TREE_LIBERTY:%=--liberty %)

tree-depth-eco:
	$(call need,$(TREE_LIBERTY) $(TREE_ECO_NETLIST))
	python3 scripts/tree_depth.py $(TREE_ECO_NETLIST) $(TREE_LIBERTY:%=--liberty %)

tree-depth-bad:
	$(call need,$(TREE_LIBERTY) $(TREE_NETLIST))
	mkdir -p $(CHECKS)
	python3 tests/cases/tree_depth_bad.py $(TREE_NETLIST) $(CHECKS)/tree_depth_bad.v $(TREE_LIBERTY:%=--liberty %)
	! python3 scripts/tree_depth.py $(CHECKS)/tree_depth_bad.v $(TREE_LIBERTY:%=--liberty %) > $(CHECKS)/tree_depth_bad.log
	grep "^FAIL tree_depth: reset: .* more than 6 buffers deep" $(CHECKS)/tree_depth_bad.log
	grep "^FAIL tree_depth: reset: spare flip-flop .* is not reached through the tree" $(CHECKS)/tree_depth_bad.log
	grep "^FAIL tree_depth: scan_enable: tree net .* drives 9 loads" $(CHECKS)/tree_depth_bad.log
	grep "^FAIL tree_depth: scan_enable: .* is not reached through the tree" $(CHECKS)/tree_depth_bad.log

# CI: synthesis through global placement, then the floorplan and scan targets on the placed database
ci-place: $(BUILD)/3_1_place_gp.odb
	$(MAKE) floorplan-check PLACED_DB=$(BUILD)/3_1_place_gp.odb

PLACED_DB ?= $(BUILD)/3_place.odb
floorplan-check:
	$(call need,$(BUILD)/2_floorplan.odb $(PLACED_DB))
	$(FLOW_ENV) FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(PLACED_DB) $(OPENROAD) scripts/floorplan_check.tcl

# The check must fail on a placed database with a turned macro, a pin on the wrong edge, a chain cut short, a chain
# that ends behind a clock gate, a domain crossing without its lockup latch, and a logic cell out of reach of the
# spare clusters, with a spare gate left free and a spare flip-flop made dont_touch.
floorplan-check-bad:
	$(call need,$(BUILD)/2_floorplan.odb $(BUILD)/3_1_place_gp.odb)
	$(FLOW_ENV) $(OPENROAD) tests/cases/floorplan_bad.tcl
	@if $(FLOW_ENV) FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/floorplan_bad.odb \
	  $(OPENROAD) scripts/floorplan_check.tcl > $(BUILD)/floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a bad database"; exit 1; fi
	@grep -E "^FAIL" $(BUILD)/floorplan_bad.log
	@for item in bank1 pins scan scan_ends lockup spares; do grep -q "^FAIL   $$item " $(BUILD)/floorplan_bad.log || \
	  { echo "floorplan check missed $$item"; exit 1; }; done
	@for fault in "dont_touch clear: 1 (spare_c[0-9]*_nand2_1_0)" "dont_touch set: 1 (spare_c[0-9]*_dff0)" \
	  "farthest logic cell [0-9.]* um from a cluster (.*), beyond"; do \
	  grep "^FAIL   spares " $(BUILD)/floorplan_bad.log | grep -q "$$fault" || \
	  { echo "floorplan check missed the spare fault: $$fault"; exit 1; }; done

# spare cells within reach of each unit on a final database, as text and as a list-table for the integration notes;
# the bad input loses every cluster near the output stage
SPARE_DB ?= $(BUILD)/6_final.odb
.PHONY: spare-reach spare-reach-bad
spare-reach:
	$(call need,$(SPARE_DB))
	mkdir -p $(CHECKS)
	$(FLOW_ENV) SPARE_DB=$(SPARE_DB) SPARE_OUT=$(CHECKS)/spare_reach $(OPENROAD) scripts/spare_reach.tcl

spare-reach-bad:
	$(call need,$(SPARE_DB))
	mkdir -p $(CHECKS)
	$(FLOW_ENV) SPARE_DB=$(SPARE_DB) SPARE_BAD_DB=$(CHECKS)/spare_reach_bad.odb $(OPENROAD) tests/cases/spare_reach_bad.tcl
	! $(FLOW_ENV) SPARE_DB=$(CHECKS)/spare_reach_bad.odb SPARE_OUT=$(CHECKS)/spare_reach_bad $(OPENROAD) \
	  scripts/spare_reach.tcl > $(CHECKS)/spare_reach_bad.log 2>&1
	grep "^FAIL spare_reach: u_output_stage has 0 spare flip-flops and 0 spare gates" $(CHECKS)/spare_reach_bad.log

# project targets

PYTHON_EXE ?= python3
CONFIG = signoff/$(DESIGN).toml
CHECKS = build/checks
SCAN_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/4_cts.odb $(BUILD)/3_place.odb $(BUILD)/3_1_place_gp.odb))
CLOCK_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/4_cts.odb))

.PHONY: power-sources views views-eco ci cases cases-check bench four-state four-state-bad scan-shift scan-shift-bad topmetal2 topmetal2-bad \
	topmetal2-eco topmetal2-eco-bad \
	clock-report clock-report-bad own-checks signoff

ci:
	THREADS=$(THREADS) BUILD=$(BUILD) scripts/ci.sh

cases:
	python3 model/make_cases.py

# the committed cases must be exactly what the generator writes
cases-check:
	rm -rf build/ci/cases
	python3 model/make_cases.py --out build/ci/cases > /dev/null
	for file in build/ci/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

bench:
	signoff run $(CONFIG) --only lock,design,bench

# The locked bench on the RTL at DEPTH_KNOTS = 24, where a 1024 x 256 fit outlasts the 512 x 64 frame after it. The
# bad input counts the fit length as before its mend, restarting the count at a frame end only while no fit runs,
# and passes only when the bench fails on one fit length alone.
KNOTS_BUILD ?= build/status_k24

.PHONY: status-k24 status-k24-bad

status-k24:
	THREADS=$(THREADS) scripts/knots_bench.sh 24 status_fit_k24 $(KNOTS_BUILD)/mended

status-k24-bad:
	python3 tests/cases/fit_length_idle_restart.py rtl/output_stage.sv $(KNOTS_BUILD)/idle_restart/output_stage.sv
	! THREADS=$(THREADS) scripts/knots_bench.sh 24 status_fit_k24 $(KNOTS_BUILD)/idle_restart_bench \
	  $(KNOTS_BUILD)/idle_restart/output_stage.sv > $(KNOTS_BUILD)/idle_restart.log
	grep "^FAIL knots_bench: status_fit_k24 failed at DEPTH_KNOTS = 24" $(KNOTS_BUILD)/idle_restart.log
	test $$(grep -c "^MISMATCH" $(KNOTS_BUILD)/idle_restart.log) -eq 1
	grep "^MISMATCH cycle [0-9]*: status beat 3: fit length [0-9]* outside [0-9]* to [0-9]*$$" \
	  $(KNOTS_BUILD)/idle_restart.log

four-state:
	$(call need,$(BUILD)/1_synth.v)
	scripts/four_state.sh $(BUILD)/1_synth.v

four-state-bad:
	$(call need,$(BUILD)/1_synth.v)
	mkdir -p $(CHECKS)
	python3 tests/cases/four_state_no_reset.py $(BUILD)/1_synth.v $(CHECKS)/four_state_bad.v
	! scripts/four_state.sh $(CHECKS)/four_state_bad.v $(CHECKS)/four_state_bad > $(CHECKS)/four_state_bad.log
	grep "^FAIL four_state: m_axis_tdata unknown while tvalid is high" $(CHECKS)/four_state_bad.log

scan-shift:
	$(call need,$(SCAN_DB))
	scripts/scan_shift.sh $(SCAN_DB)

scan-shift-bad:
	$(call need,$(SCAN_DB))
	mkdir -p $(CHECKS)/scan_cut
	SCAN_DB=$(SCAN_DB) SCAN_CUT=$(CHECKS)/scan_cut/scan_cut.odb $(OPENROAD) tests/cases/scan_cut.tcl
	! scripts/scan_shift.sh $(CHECKS)/scan_cut/scan_cut.odb $(CHECKS)/scan_cut/run > $(CHECKS)/scan_cut.log
	grep "^FAIL scan_shift: 2 of 8 chains" $(CHECKS)/scan_cut.log

# nothing on TopMetal2 in the frozen layout and in the ECO's; the bad input is each layout with a pair of wide lines
define topmetal2_bad
	$(call need,$(1)/6_final.gds)
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) tests/cases/topmetal2_bad.py $(CHECKS)/$(2).gds $(1)/6_final.gds
	! $(PYTHON_EXE) scripts/topmetal2_check.py $(CHECKS)/$(2).gds > $(CHECKS)/$(2).log
	grep "^FAIL topmetal2: .* shapes on TopMetal2" $(CHECKS)/$(2).log
	grep "^FAIL topmetal2: TM2.bR, .*: 1$$" $(CHECKS)/$(2).log
endef

topmetal2:
	$(call need,$(BUILD)/6_final.gds)
	$(PYTHON_EXE) scripts/topmetal2_check.py $(BUILD)/6_final.gds

topmetal2-bad:
	$(call topmetal2_bad,$(BUILD),topmetal2_bad)

topmetal2-eco:
	$(call need,$(ECO_BUILD)/6_final.gds)
	$(PYTHON_EXE) scripts/topmetal2_check.py $(ECO_BUILD)/6_final.gds

topmetal2-eco-bad:
	$(call topmetal2_bad,$(ECO_BUILD),topmetal2_eco_bad)

clock-report:
	$(call need,$(CLOCK_DB))
	CLOCK_DB=$(CLOCK_DB) $(OPENROAD) scripts/clock_report.tcl

clock-report-bad:
	$(call need,$(CLOCK_DB))
	mkdir -p $(CHECKS)/clock_fanout
	CLOCK_SOURCE_DB=$(CLOCK_DB) CLOCK_DB=$(CHECKS)/clock_fanout/clock_fanout.odb $(OPENROAD) tests/cases/clock_fanout.tcl
	! CLOCK_DB=$(CHECKS)/clock_fanout/clock_fanout.odb $(OPENROAD) scripts/clock_report.tcl > $(CHECKS)/clock_fanout.log
	grep "^slow: FAIL clock_report: clock net .* drives" $(CHECKS)/clock_fanout.log

# Hold cells and repair buffers of a final layout by path and net class. The hold slack before repair comes from the
# clock tree database beside it (4_1_cts.odb), in both modes, and is left out when there is none.
INSERTED_DB ?= $(BUILD)/6_final.odb
INSERTED_WORK ?= $(CHECKS)/inserted_cells
INSERTED_ENV = INSERTED_WORK=$(INSERTED_WORK) THREADS=$(THREADS)

.PHONY: inserted-cells

inserted-cells:
	@test -f $(INSERTED_DB) || { echo "FAIL inserted_cells: no database $(INSERTED_DB)"; exit 1; }
	@mkdir -p $(INSERTED_WORK) $(CHECKS)
	@rm -f $(INSERTED_WORK)/*.tsv
	@$(INSERTED_ENV) INSERTED_DB=$(INSERTED_DB) INSERTED_STAGE=final $(OPENROAD) scripts/inserted_cells.tcl \
	  > $(INSERTED_WORK)/final.log 2>&1 || { tail -n 20 $(INSERTED_WORK)/final.log; exit 1; }
	@if test -f $(dir $(INSERTED_DB))4_1_cts.odb; then for stage in before before_shift; do \
	  $(INSERTED_ENV) INSERTED_DB=$(dir $(INSERTED_DB))4_1_cts.odb INSERTED_STAGE=$$stage $(OPENROAD) \
	    scripts/inserted_cells.tcl > $(INSERTED_WORK)/$$stage.log 2>&1 || \
	    { tail -n 20 $(INSERTED_WORK)/$$stage.log; exit 1; }; done; fi
	@set -o pipefail; python3 scripts/inserted_cells.py $(INSERTED_WORK) | tee $(CHECKS)/inserted_cells.txt

# Decoupling and fill cells of a final layout, and the runs of plain fill wide enough for a decoupling cell
DECAP_DB ?= $(BUILD)/6_final.odb
DECAP_OUT ?= $(CHECKS)/decap_census.txt
.PHONY: decap-census decap-census-eco
decap-census:
	$(call need,$(DECAP_DB))
	@mkdir -p $(CHECKS)
	@set -o pipefail; DESIGN=$(DESIGN) DECAP_DB=$(DECAP_DB) $(OPENROAD) scripts/decap_census.tcl 2>&1 | \
	  grep -E "^(decap census|FAIL)" | tee $(DECAP_OUT)

decap-census-eco:
	$(MAKE) --no-print-directory decap-census DECAP_DB=$(ECO_BUILD)/6_final.odb DECAP_OUT=$(CHECKS)/decap_census_eco.txt

# Power at typical by group, unit and clock domain, from the power folder of a sign-off run and the netlist, activity
# and report beside it. The bad input is that folder with instances.tsv cut in half.
POWER_DIR ?= build/signoff/$(DESIGN)/power
POWER_OUT ?= $(CHECKS)/power_breakdown.txt
POWER_RUN = $(POWER_DIR)/..
POWER_INPUTS = $(addprefix $(POWER_DIR)/,instances.tsv clocks.log power.tcl power.log) \
	$(addprefix $(POWER_RUN)/,layout/final.v activity/activity.tcl report.json)
POWER_SIDE = --netlist $(POWER_RUN)/layout/final.v --activity $(POWER_RUN)/activity/activity.tcl \
	--report $(POWER_RUN)/report.json

.PHONY: power-breakdown power-breakdown-eco power-breakdown-bad

power-breakdown:
	$(call need,$(POWER_INPUTS))
	@mkdir -p $(dir $(POWER_OUT))
	@set -o pipefail; python3 scripts/power_breakdown.py $(POWER_DIR) | tee $(POWER_OUT)

# the same of the kit-update ECO's sign-off run
power-breakdown-eco:
	$(MAKE) --no-print-directory power-breakdown POWER_DIR=build/signoff/$(DESIGN)-eco/power \
	  POWER_OUT=$(CHECKS)/power_breakdown_eco.txt

power-breakdown-bad:
	$(call need,$(POWER_INPUTS))
	rm -rf $(CHECKS)/power_bad
	mkdir -p $(CHECKS)/power_bad
	cp $(addprefix $(POWER_DIR)/,clocks.log power.tcl power.log) $(CHECKS)/power_bad/
	head -c $$(( $$(stat -c %s $(POWER_DIR)/instances.tsv) / 2 )) $(POWER_DIR)/instances.tsv > $(CHECKS)/power_bad/instances.tsv
	! python3 scripts/power_breakdown.py $(CHECKS)/power_bad $(POWER_SIDE) > $(CHECKS)/power_bad.log
	grep "^FAIL power_breakdown: .*instances.tsv line [0-9]* not understood" $(CHECKS)/power_bad.log

# the repair buffers of the high-fanout class of make inserted-cells, with their root net, position and first stage
.PHONY: high-fanout-buffers
high-fanout-buffers:
	mkdir -p $(CHECKS)
	HIGH_FANOUT_DB=$(INSERTED_DB) $(OPENROAD) -threads $(THREADS) scripts/high_fanout_buffers.tcl \
	  > $(CHECKS)/high_fanout_buffers.log 2>&1 || { tail -n 20 $(CHECKS)/high_fanout_buffers.log; exit 1; }
	sed -n '/^buffer\tprefix/,$$p' $(CHECKS)/high_fanout_buffers.log > $(CHECKS)/high_fanout_buffers.tsv
	awk -F '\t' 'NR > 1 {count[$$6 " " $$7]++} END {for (key in count) print key, count[key]}' \
	  $(CHECKS)/high_fanout_buffers.tsv | sort

# the ECO rounds' electrical step on a two-net netlist, and on a check report with a malformed line
.PHONY: extracted-electrical extracted-electrical-bad
extracted-electrical:
	mkdir -p $(CHECKS)/electrical
	$(FLOW_ENV) ELECTRICAL_WORK=$(CHECKS)/electrical $(OPENROAD) scripts/extracted_electrical_test.tcl \
	  > $(CHECKS)/electrical.log 2>&1 || { tail -n 20 $(CHECKS)/electrical.log; exit 1; }
	grep "^PASS extracted_electrical" $(CHECKS)/electrical.log

extracted-electrical-bad:
	mkdir -p $(CHECKS)/electrical
	! $(FLOW_ENV) ELECTRICAL_WORK=$(CHECKS)/electrical ELECTRICAL_BAD=1 $(OPENROAD) \
	  scripts/extracted_electrical_test.tcl > $(CHECKS)/electrical_bad.log 2>&1
	grep "extracted electrical: unparsed line in report_check_types: u_heavy/X 300.00 two hundred" \
	  $(CHECKS)/electrical_bad.log

# Hand-off views of a final layout: GDS, LEF, netlist, and for each corner its SPEF and a Liberty model per mode, the
# SDC of each mode, and the list of spare cells with place, cluster and clock domain (spare_cells.tsv, generated by
# scripts/spare_view.tcl). views-eco writes those of the kit-update ECO.
VIEWS ?= build/views
ECO_VIEWS ?= build/views_eco

define write_views
	mkdir -p $(2)
	SPARE_DB=$(1)/6_final.odb SPARE_VIEW=$(2)/spare_cells.tsv $(OPENROAD) scripts/spare_view.tcl \
	  > $(2)/spare_cells.log 2>&1 || { tail -n 20 $(2)/spare_cells.log; exit 1; }
	for mode in func shift; do for corner in slow typ fast; do \
	  $(FLOW_ENV) BUILD=$(1) VIEWS=$(2) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl \
	    > $(2)/$${mode}_$$corner.log 2>&1 || { tail -n 20 $(2)/$${mode}_$$corner.log; exit 1; }; done; done
	cp $(1)/6_final.gds $(2)/$(DESIGN).gds
	cp $(1)/6_final.v $(2)/$(DESIGN).v
	cp $(BUILD)/scan_chains.txt $(2)/
endef

views: $(BUILD)/6_final.gds
	$(call write_views,$(BUILD),$(VIEWS))

# Timing of a capture cycle (test_mode high, scan_enable low) on the final layout at both corners, a session each.
# The bad input is the capture SDC with the hold uncertainty raised to 0.5 ns, which the check must fail.
define scan_capture
	@mkdir -p $(CHECKS)
	@failed=0; pids=; for corner in slow fast; do \
	  $(2) CAPTURE_BUILD=$(1) CAPTURE_CORNER=$$corner THREADS=2 $(OPENROAD) scripts/scan_capture.tcl \
	    > $(CHECKS)/$(3)_$$corner.log 2>&1 & pids="$$pids $$!"; done; \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	  grep -h -E "^(capture paths|every endpoint|PASS|FAIL)" $(CHECKS)/$(3)_slow.log $(CHECKS)/$(3)_fast.log; \
	  exit $$failed
endef

.PHONY: scan-capture scan-capture-eco scan-capture-bad

scan-capture:
	$(call need,$(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef)
	$(call scan_capture,$(BUILD),,scan_capture)

scan-capture-eco:
	$(call need,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final_slow.spef $(ECO_BUILD)/6_final_fast.spef)
	$(call scan_capture,$(ECO_BUILD),KIT_UPDATE=$(abspath $(KIT_UPDATE)),scan_capture_eco)

scan-capture-bad:
	$(call need,$(BUILD)/6_final.odb $(BUILD)/6_final_fast.spef)
	mkdir -p $(CHECKS)
	sed 's/^set_clock_uncertainty -hold 0.05 /set_clock_uncertainty -hold 0.5 /' constraints/$(DESIGN).capture.sdc \
	  > $(CHECKS)/scan_capture_bad.sdc
	grep -q "^set_clock_uncertainty -hold 0.5 " $(CHECKS)/scan_capture_bad.sdc
	! CAPTURE_BUILD=$(BUILD) CAPTURE_CORNER=fast CAPTURE_SDC=$(CHECKS)/scan_capture_bad.sdc THREADS=2 \
	  $(OPENROAD) scripts/scan_capture.tcl > $(CHECKS)/scan_capture_bad.log 2>&1
	grep "^FAIL scan_capture: hold -0\.[0-9]* ns at fast" $(CHECKS)/scan_capture_bad.log

# the ECO keeps the frozen design's scan chains, so their listing comes from the frozen build
views-eco: $(ECO_BUILD)/6_final.gds
	$(call write_views,$(ECO_BUILD),$(ECO_VIEWS))

# the LEF abstracts and Liberty models of both configurations, and the ECO's spare cells, copied into views/ for a
# release's commit
.PHONY: views-commit
views-commit:
	$(call need,$(VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/spare_cells.tsv)
	mkdir -p views/frozen views/eco
	rm -f views/frozen/* views/eco/*
	cp $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func_*.lib $(VIEWS)/$(DESIGN)_shift_*.lib views/frozen/
	cp $(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN)_func_*.lib $(ECO_VIEWS)/$(DESIGN)_shift_*.lib views/eco/
	cp $(ECO_VIEWS)/spare_cells.tsv views/eco/

# The spare list must fail on a final layout with a cluster short of a nand2_1, a cluster gate without its clock and
# a spare outside any cluster, and write no list then.
.PHONY: spare-view-bad
spare-view-bad:
	$(call need,$(BUILD)/6_final.odb)
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/spare_view_bad.tsv
	SPARE_DB=$(BUILD)/6_final.odb SPARE_BAD=$(CHECKS)/spare_view_bad.odb $(OPENROAD) tests/cases/spare_view_bad.tcl
	! SPARE_DB=$(CHECKS)/spare_view_bad.odb SPARE_VIEW=$(CHECKS)/spare_view_bad.tsv $(OPENROAD) scripts/spare_view.tcl \
	  > $(CHECKS)/spare_view_bad.log
	test ! -e $(CHECKS)/spare_view_bad.tsv
	grep "^FAIL spare_view: spare_c[0-9]* holds 2 nand2_1, not 3" $(CHECKS)/spare_view_bad.log
	grep "^FAIL spare_view: spare_c[0-9]*_gate: clock pin traced to no clock root" $(CHECKS)/spare_view_bad.log
	grep "^FAIL spare_view: spare_stray_0 (sg13g2_buf_2) belongs to no cluster" $(CHECKS)/spare_view_bad.log

# each own check, then its bad-input run; all are run, and the target fails if any failed
FROZEN_CHECKS = four-state four-state-bad scan-shift scan-shift-bad topmetal2 topmetal2-bad clock-report \
	clock-report-bad floorplan-check floorplan-check-bad tree-depth tree-depth-bad power-breakdown power-breakdown-bad \
	scan-capture scan-capture-bad spare-view-bad spare-reach spare-reach-bad decap-census
ECO_CHECKS = banned-cells banned-cells-bad frozen-check frozen-check-bad topmetal2-eco topmetal2-eco-bad tree-depth-eco \
	power-breakdown-eco scan-capture-eco decap-census-eco

define own_checks
	@failed=0; for target in $(1); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check failed: $$target"; failed=1; }; done; \
	  exit $$failed
endef

.PHONY: own-checks-frozen own-checks-eco signoff-frozen signoff-eco

own-checks: own-checks-frozen own-checks-eco

own-checks-frozen:
	$(call own_checks,$(FROZEN_CHECKS))

own-checks-eco:
	$(call own_checks,$(ECO_CHECKS))

# the feed points of the IR-drop check, from the final layout's TopMetal1 straps
power-sources: $(BUILD)/6_final.gds
	POWER_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/power_sources.tcl

# The whole design from a clean checkout to GDS and through the kit-update ECO, the hand-off views of both, then
# sign-off of both and the own checks. Every part runs, and the target fails if any failed.
# SIGNOFF_MODE=--release applies the release bars to both runs, which compare their figures with the committed
# records; sign-off refuses --release and --record together
SIGNOFF_MODE ?= --record
signoff: signoff-frozen signoff-eco

signoff-frozen: finish power-sources views
	@failed=0; \
	  signoff run $(CONFIG) -j $(THREADS) -v $(SIGNOFF_MODE) | tee $(BUILD)/signoff.log; \
	  test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	  $(MAKE) own-checks-frozen || failed=1; \
	  exit $$failed

signoff-eco: kit-eco views-eco
	@failed=0; \
	  signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) -v $(SIGNOFF_MODE) | tee $(ECO_BUILD)/signoff.log; \
	  test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	  $(MAKE) own-checks-eco || failed=1; \
	  exit $$failed

# Formal checks of the fit domain: the knot positions that a fit reads, and the unreachable pivot skip. A proof passes
# only on PASS; a bad-input target passes only when its check fails on the named assertion.
KNOT_BUILD := build/knot
SBY ?= sby

.PHONY: knot-check knot-check-bad pivot-skip-proof pivot-skip-proof-bad

define sby_fail
	cd formal && ! $(SBY) -f $(1) $(2) -d ../$(KNOT_BUILD)/$(3) > ../$(KNOT_BUILD)/$(3).log
	grep "DONE (FAIL, rc=2)" $(KNOT_BUILD)/$(3).log
	grep "failed assertion $(4) " $(KNOT_BUILD)/$(3).log
endef

knot-check:
	mkdir -p $(KNOT_BUILD)
	cd formal && $(SBY) -f knot_segmenter.sby -d ../$(KNOT_BUILD)/knot_segmenter
	cd formal && $(SBY) -f knot_ready.sby proof -d ../$(KNOT_BUILD)/knot_ready_proof

# the knot map started 60 cycles after the knot step is written, and the segmenter's bound dropped
# knot_ready.sby reads the late copy from build/knot/late, so KNOT_BUILD is not a setting.
knot-check-bad:
	mkdir -p $(KNOT_BUILD)
	python3 formal/knot_late_step.py rtl/fit_engine.sv $(KNOT_BUILD)/late/fit_engine.sv --delay 60
	$(call sby_fail,knot_ready.sby,late,knot_ready_late,knot_ready_check.fresh_map)
	$(call sby_fail,knot_ready.sby,unbounded,knot_ready_unbounded,knot_ready_check.fresh_map)

pivot-skip-proof:
	mkdir -p $(KNOT_BUILD)
	cd formal && $(SBY) -f pivot_skip.sby proof -d ../$(KNOT_BUILD)/pivot_skip_proof

# pivots below the floor allowed: the engine holds the divider, and with its assertions left out the sequencer skips
pivot-skip-proof-bad:
	mkdir -p $(KNOT_BUILD)
	$(call sby_fail,pivot_skip.sby,floorless,pivot_skip_floorless,pivot_skip_check.divider_runs)
	$(call sby_fail,pivot_skip.sby,floorless_sequencer,pivot_skip_floorless_sequencer,pivot_skip_check.no_skip)

# The fit clock gate removes only edges on which no fit-domain register would change: with fit_idle high, every
# register's next state is its present one. The bad input leaves the segmenter's phase counter running while idle,
# and passes only when the proof fails and names that register alone.
IDLE_GATE_BUILD := build/idle_gate

.PHONY: idle-gate-proof idle-gate-proof-bad

idle-gate-proof:
	YOSYS="$(YOSYS)" python3 formal/idle_gate/idle_gate.py --build $(IDLE_GATE_BUILD)/proof

idle-gate-proof-bad:
	python3 formal/idle_gate/free_phase.py rtl $(IDLE_GATE_BUILD)/free_phase/rtl
	YOSYS="$(YOSYS)" python3 formal/idle_gate/idle_gate.py --rtl $(IDLE_GATE_BUILD)/free_phase/rtl \
	  --build $(IDLE_GATE_BUILD)/free_phase --expect-change u_segmenter.phase

# The fit gate's enable is low in the cycle after every fit edge, which the two-cycle path from the fit domain to the
# gate in the functional SDC rests on. The bad input forms the enable without fit_phase.
FIT_GATE_BUILD := build/fit_gate_enable

.PHONY: fit-gate-enable-proof fit-gate-enable-proof-bad

fit-gate-enable-proof:
	mkdir -p $(FIT_GATE_BUILD)
	cd formal/fit_gate_enable && $(SBY) -f proof.sby proof -d ../../$(FIT_GATE_BUILD)/proof > ../../$(FIT_GATE_BUILD)/proof.log
	grep "DONE (PASS, rc=0)" $(FIT_GATE_BUILD)/proof.log

fit-gate-enable-proof-bad:
	mkdir -p $(FIT_GATE_BUILD)/bad
	sed 's/(fit_phase & ~fit_idle)/(~fit_idle)/' rtl/clock_reset.sv > $(FIT_GATE_BUILD)/bad/clock_reset.sv
	! cmp -s rtl/clock_reset.sv $(FIT_GATE_BUILD)/bad/clock_reset.sv
	cd formal/fit_gate_enable && $(SBY) -f proof.sby bad -d ../../$(FIT_GATE_BUILD)/bad_run > ../../$(FIT_GATE_BUILD)/bad.log
	grep "DONE (FAIL, rc=0)" $(FIT_GATE_BUILD)/bad.log
	grep "failed assertion .* at gate_probe.sv" $(FIT_GATE_BUILD)/bad.log

# Formal proofs that the mutant survivors change no output, each with its bad-input run. Entries are the proof's
# folder under formal/, the mutant of its proof, and the mutant of its bad-input run (- for the original RTL).
MUTANT_PROOFS = frame_end:mutant_frame_end_reset:bad_frame_end_set \
	table_writer:mutant_table_data_reset:bad_table_write_reset \
	table_data:-:- \
	matrix_gate:mutant_matrix_gate_clock:mutant_matrix_gate_clock \
	matrix_schedule:-:bad_scale_column \
	divider_start:mutant_divider_start:bad_running_job_total \
	divider_schedule:-:bad_total_no_wait \
	idle_decode:mutant_decode_hold:bad_decode_first \
	idle_parameters:mutant_parameter_copy:bad_parameter_copy_idle
PROOF_TARGETS = $(foreach entry,$(MUTANT_PROOFS),mutant-proof-$(firstword $(subst :, ,$(entry))))

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs: $(PROOF_TARGETS)
mutant-proofs-bad: $(PROOF_TARGETS:%=%-bad)

mutant-proof-%: FORCE
	@entry=$(filter $*:%,$(MUTANT_PROOFS)); set -- $${entry//:/ }; formal/prove.sh $$1 proof $$2

mutant-proof-%-bad: FORCE
	@entry=$(filter $*:%,$(MUTANT_PROOFS)); set -- $${entry//:/ }; formal/prove.sh $$1 bad $$3

# Metal-only change on the kit-update ECO's final database. A patch in eco/ reconnects spare cells, only the nets whose
# pins changed are routed again, and the metal fill is drawn again on the routing layers alone. The change builds on a
# kept ECO database as it is, and builds the ECO only when that database is missing.
METAL_BUILD ?= build/$(DESIGN)_metal
METAL_START = $(ECO_BUILD)/6_final.odb
METAL_START_DEP = $(if $(wildcard $(METAL_START)),$(METAL_START),$(ECO_BUILD)/6_final.gds)
METAL_PATCH ?= eco/metal_trial.toml
METAL_SPARES ?= $(METAL_BUILD)/spare_cells.tsv
METAL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
METAL_ENV = DESIGN=$(DESIGN) BUILD=$(METAL_BUILD) THREADS=$(THREADS) KIT_UPDATE=$(abspath $(KIT_UPDATE))
CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: metal-eco metal-finish metal-trial-patch spare-list metal-patch-bad topmetal2-metal topmetal2-metal-bad \
	banned-cells-metal tree-depth-metal scan-shift-metal frozen-check-metal own-checks-metal signoff-metal

metal-eco: $(METAL_BUILD)/5_metal.odb
metal-finish: $(METAL_BUILD)/metal_record.txt

define metal_stage
	@echo "$(2)"
	@$(METAL_ENV) $(1) > $(METAL_BUILD)/$(2).log 2>&1 || { tail -n 30 $(METAL_BUILD)/$(2).log; exit 1; }
endef

# the spare list in the columns of the hand-off view (scripts/spare_view.tcl), from the database given
define spare_list
	@mkdir -p $(dir $(2))
	SPARE_DB=$(1) SPARE_VIEW=$(2) $(OPENROAD) scripts/spare_view.tcl > $(2:.tsv=.log) 2>&1 || \
	  { tail -n 20 $(2:.tsv=.log); exit 1; }
endef

$(METAL_BUILD)/spare_cells.tsv: $(METAL_START_DEP) scripts/spare_view.tcl
	$(call spare_list,$(METAL_START),$@)

# The patch is read against the spare list and the cells' LEF before any database is read. Its Tcl form is rewritten
# only when it changes, as a stamp is.
$(METAL_BUILD)/metal_patch.tcl: $(METAL_PATCH) $(METAL_SPARES) eco/metal_patch.py
	@mkdir -p $(METAL_BUILD)
	python3 eco/metal_patch.py $(METAL_PATCH) --spares $(METAL_SPARES) --lef $(CELL_LEF) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_BUILD)/metal.stamp: FORCE
	$(call stamp,$(SETUP) flow/kit.tcl flow/metal_eco.tcl,METAL_LAYERS=$(METAL_LAYERS))

$(METAL_BUILD)/finish.stamp: FORCE
	$(call stamp,$(SETUP) $(WIRE_RC) flow/finish.tcl flow/final_report.tcl \
	  $(FUNC_SDC) $(SHIFT_SDC),METAL_LAYERS=$(METAL_LAYERS))

$(METAL_BUILD)/5_metal.odb: $(METAL_BUILD)/metal_patch.tcl $(METAL_START_DEP) $(METAL_BUILD)/metal.stamp
	$(call metal_stage,METAL_START=$(METAL_START) METAL_PATCH=$(METAL_BUILD)/metal_patch.tcl \
	  METAL_LAYERS="$(METAL_LAYERS)" $(OPENROAD) flow/metal_eco.tcl,5_metal)
	@grep "^metal eco:" $(METAL_BUILD)/5_metal.log

$(METAL_BUILD)/6_final.gds: $(METAL_BUILD)/5_metal.odb $(METAL_BUILD)/finish.stamp
	$(call metal_stage,FINISH_IN=5_metal FILL_LAYERS="$(METAL_LAYERS)" PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) \
	  flow/finish.tcl,6_finish)
	$(call final_reports,$(METAL_BUILD),$(METAL_ENV))

# nets rerouted, untouched wires that moved, antenna repairs, and timing before and after, for the run record
$(METAL_BUILD)/metal_record.txt: $(METAL_BUILD)/6_final.gds scripts/metal_record.py
	python3 scripts/metal_record.py --start $(ECO_BUILD) --final $(METAL_BUILD) --out $@

# The trial patch, from the kit-update ECO's final layout and its extraction, one corner a session.
METAL_TRIAL ?= eco/metal_trial.toml
TRIAL_ENV = DESIGN=$(DESIGN) TRIAL_DB=$(METAL_START) TRIAL_SPARES=$(METAL_SPARES) TRIAL_SYNTH=$(BUILD)/1_synth.v \
	TRIAL_CANDIDATES=$(METAL_BUILD)/trial_candidates.tsv TRIAL_PATCH=$(METAL_TRIAL)

metal-trial-patch: $(METAL_SPARES)
	$(call need,$(METAL_START) $(ECO_BUILD)/6_final_slow.spef $(ECO_BUILD)/6_final_fast.spef $(BUILD)/1_synth.v)
	$(TRIAL_ENV) TRIAL_CORNER=slow $(OPENROAD) -threads $(THREADS) scripts/metal_trial_patch.tcl \
	  > $(METAL_BUILD)/trial_slow.log 2>&1 || { tail -n 20 $(METAL_BUILD)/trial_slow.log; exit 1; }
	$(TRIAL_ENV) TRIAL_CORNER=fast $(OPENROAD) -threads $(THREADS) scripts/metal_trial_patch.tcl \
	  > $(METAL_BUILD)/trial_fast.log 2>&1 || { tail -n 20 $(METAL_BUILD)/trial_fast.log; exit 1; }
	grep -h "^trial patch:" $(METAL_BUILD)/trial_slow.log $(METAL_BUILD)/trial_fast.log

# the spare list of another database, such as CI's placed one (SPARE_LIST_DB)
SPARE_LIST_DB ?= $(METAL_START)
spare-list:
	$(call need,$(SPARE_LIST_DB))
	$(call spare_list,$(SPARE_LIST_DB),$(METAL_SPARES))

# The reader must take the one-buffer change of tests/cases and refuse each of its three faulty copies with that
# fault's own message alone.
define metal_patch_bad
	! python3 eco/metal_patch.py tests/cases/metal_patch_$(1).toml --spares $(METAL_SPARES) --lef $(CELL_LEF) \
	  > $(CHECKS)/metal_patch_$(1).log
	grep "^FAIL metal_patch: change [0-9]* (.*): $(2)$$" $(CHECKS)/metal_patch_$(1).log
	test $$(grep -c "^FAIL" $(CHECKS)/metal_patch_$(1).log) -eq 1
endef

metal-patch-bad:
	$(call need,$(METAL_SPARES) $(CELL_LEF))
	mkdir -p $(CHECKS)
	python3 eco/metal_patch.py tests/cases/metal_patch_buffer.toml --spares $(METAL_SPARES) --lef $(CELL_LEF)
	$(call metal_patch_bad,not_spare,u_output_stage.cycle_count\[5\]\$$_DFF_ is not a spare cell)
	$(call metal_patch_bad,spare_twice,spare spare_c00_buf_2_0 is used twice. first in change 1)
	$(call metal_patch_bad,no_pin,spare spare_c00_buf_2_0 (sg13g2_buf_2) has no pin Y)

# own checks on the change's layout and netlist
topmetal2-metal:
	$(call need,$(METAL_BUILD)/6_final.gds)
	$(PYTHON_EXE) scripts/topmetal2_check.py $(METAL_BUILD)/6_final.gds

topmetal2-metal-bad:
	$(call topmetal2_bad,$(METAL_BUILD),topmetal2_metal_bad)

banned-cells-metal:
	$(call need,$(KIT_UPDATE)/banned_cells.txt $(METAL_BUILD)/6_final.v)
	python3 scripts/banned_cells.py $(KIT_UPDATE)/banned_cells.txt $(METAL_BUILD)/6_final.v

tree-depth-metal:
	$(call need,$(TREE_LIBERTY) $(METAL_BUILD)/6_final.v)
	python3 scripts/tree_depth.py $(METAL_BUILD)/6_final.v $(TREE_LIBERTY:%=--liberty %)

scan-shift-metal:
	$(call need,$(METAL_BUILD)/6_final.odb)
	scripts/scan_shift.sh $(METAL_BUILD)/6_final.odb $(CHECKS)/scan_shift_metal

# Sign-off holds the layers above Metal5, and the grid's Metal5 stripes are held by the project's own check.
frozen-check-metal:
	$(call need,$(METAL_START) $(METAL_BUILD)/6_final.odb)
	FROZEN_DB=$(METAL_START) ECO_DB=$(METAL_BUILD)/6_final.odb $(OPENROAD) scripts/frozen_check.tcl

METAL_CHECKS = metal-patch-bad topmetal2-metal topmetal2-metal-bad banned-cells-metal tree-depth-metal \
	scan-shift-metal frozen-check-metal

own-checks-metal:
	$(call own_checks,$(METAL_CHECKS))

signoff-metal: metal-finish
	@failed=0; \
	  signoff run signoff/$(DESIGN)_metal.toml -j $(THREADS) -v $(SIGNOFF_MODE) | tee $(METAL_BUILD)/signoff.log; \
	  test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	  $(MAKE) own-checks-metal || failed=1; \
	  exit $$failed
