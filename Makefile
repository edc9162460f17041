# Masonry-SNB build

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 6
BUILD := build/flow
STAMPS := $(BUILD)/stamps

RTL ?= rtl/snb_pkg.sv $(filter-out rtl/snb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/func.sdc
FUNC_SDC ?= $(FLOW_SDC)
FLOORPLAN_FILES := flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  flow/scan_swap.tcl flow/export.tcl $(wildcard flow/pins/*.txt)
PLACE_FILES := flow/config.mk flow/scan_stitch.tcl flow/export.tcl flow/report_place.tcl

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/orfs BUILD_DIR=$(CURDIR)/$(BUILD) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES)
RESULTS := $(BUILD)/orfs/results/asap7/masonry_snb/base
REPORTS := $(BUILD)/orfs/reports/asap7/masonry_snb/base
LAYOUT = $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan place cts route final picture-routed congestion check-place check-floorplan equiv picture early bench model ci signoff clean FORCE
.PHONY: latency xcheck scan-sim vt-mix huge checks
all: place

# Write a stage's input hash, touching the stamp only when the content changes
define stamp
$(STAMPS)/$(1).hash: FORCE $(3)
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@echo "$(RTL) $(FLOW_SDC) $(FUNC_SDC)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Synthesis
SYNTH_NETLIST := $(BUILD)/synth/masonry_snb.v
$(eval $(call stamp,synth,$(RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk))
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	@echo "synthesis: $(words $(RTL)) files"
	rm -rf $(BUILD)/synth
	NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) $(SYNTHESIZE) $(BUILD)/synth $(FLOW_SDC) $(RTL) > $(BUILD)/synth.log 2>&1 || (tail -40 $(BUILD)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD)/synth/results.txt

# Floorplan, power grid and scan flops
FLOORPLAN_DEF := $(BUILD)/floorplan/masonry_snb.def
$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) $(BUILD)/synth/masonry_snb.sdc $(FLOORPLAN_FILES),| $(SYNTH_NETLIST)))
floorplan: $(FLOORPLAN_DEF)
$(FLOORPLAN_DEF): $(STAMPS)/floorplan.hash
	$(ORFS) clean_synth clean_floorplan
	$(ORFS) do-yosys do-1_synth do-floorplan
	mkdir -p $(dir $@)
	ODB=$(RESULTS)/2_floorplan.odb DEF=$@ $(LAYOUT) flow/export.tcl

# Placement and scan chains
PLACED_DEF := $(BUILD)/place/masonry_snb.def
$(eval $(call stamp,place,$(FLOORPLAN_DEF) $(PLACE_FILES) $(FUNC_SDC),| $(FLOORPLAN_DEF)))
place: $(PLACED_DEF)
$(PLACED_DEF): $(STAMPS)/place.hash
	$(ORFS) clean_place
	$(ORFS) do-place
	mkdir -p $(dir $@)
	ODB=$(RESULTS)/3_place.odb DEF=$@ NETLIST=$(BUILD)/place/masonry_snb.v $(LAYOUT) flow/export.tcl
	$(ORFS) FUNC_SDC=$(CURDIR)/$(FUNC_SDC) REPORT_DIR=$(CURDIR)/$(BUILD)/place run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl

# Clock tree, then setup and hold repair at both corners
CTS_DEF := $(BUILD)/cts/masonry_snb.def
CTS_FILES := flow/config.mk flow/cts.tcl flow/shift_hold.tcl flow/scan_inputs.tcl flow/report_slack.tcl tools/tools.mk
SHIFT_SDC ?= constraints/shift.sdc
$(eval $(call stamp,cts,$(PLACED_DEF) $(CTS_FILES) $(FUNC_SDC) $(SHIFT_SDC),| $(PLACED_DEF)))
cts: $(CTS_DEF)
$(CTS_DEF): $(STAMPS)/cts.hash
	$(ORFS) clean_cts
	mkdir -p $(BUILD)/cts
	$(ORFS) FUNC_SDC=$(CURDIR)/$(FUNC_SDC) SLACK_REPORT=4_cts_slack RUN_LOG_NAME_STEM=4_1_cts \
	  run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || (tail -40 $(BUILD)/cts/cts.log; exit 1)
	$(ORFS) SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC) RUN_LOG_NAME_STEM=4_1_shift_hold \
	  run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl > $(BUILD)/cts/shift_hold.log 2>&1 || (tail -40 $(BUILD)/cts/shift_hold.log; exit 1)
	$(ORFS) do-4_cts
	ODB=$(RESULTS)/4_cts.odb DEF=$@ $(LAYOUT) flow/export.tcl
	$(ORFS) STAGE_ODB=4_cts.odb STAGE_SDC=4_cts.sdc REPORT_DIR=$(CURDIR)/$(BUILD)/cts RUN_LOG_NAME_STEM=4_clocks \
	  run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl > $(BUILD)/cts/clocks.log 2>&1 || (tail -40 $(BUILD)/cts/clocks.log; exit 1)
	@cat $(REPORTS)/4_cts_slack.txt $(BUILD)/cts/clocks.txt

# Global route, judged before detailed route, then detailed route, filler cells
# and the hold repair of the routed layout in each mode
# The route stops after global route if the slow corner misses setup by more
# than a placement would be allowed to (55 ps).
ROUTED_DEF := $(BUILD)/route/masonry_snb.def
ROUTE_FILES := flow/config.mk flow/global_route.tcl flow/global_route_scan.tcl flow/scan_inputs.tcl flow/report_slack.tcl flow/route_hold.tcl
$(eval $(call stamp,route,$(CTS_DEF) $(ROUTE_FILES) $(FUNC_SDC) $(SHIFT_SDC),| $(CTS_DEF)))
route: $(ROUTED_DEF)
$(ROUTED_DEF): $(STAMPS)/route.hash
	$(ORFS) clean_route
	mkdir -p $(BUILD)/route
	$(ORFS) SLACK_REPORT=5_1_grt_slack do-5_1_grt > $(BUILD)/route/global_route.log 2>&1 || (tail -40 $(BUILD)/route/global_route.log; exit 1)
	@grep -A12 "GRT-0096" $(BUILD)/route/global_route.log | tail -11
	@test -f $(REPORTS)/congestion_post_scan_hold.rpt
	@echo "global route: $$(grep -c "violation type" $(REPORTS)/congestion_post_scan_hold.rpt || true) gcell edges over the adjusted capacity after repair"
	@cat $(REPORTS)/5_1_grt_slack.txt
	@awk '$$1 == "setup_wns_slow_ps" && $$2 < -55 { print "global route: setup misses by " -$$2 " ps, detailed route not started"; exit 1 }' $(REPORTS)/5_1_grt_slack.txt
	$(ORFS) do-5_2_route > $(BUILD)/route/detail_route.log 2>&1 || (tail -40 $(BUILD)/route/detail_route.log; exit 1)
	@grep "Number of violations" $(BUILD)/route/detail_route.log | tail -1
	$(ORFS) do-5_3_fillcell do-5_route.sdc > $(BUILD)/route/fill.log 2>&1 || (tail -40 $(BUILD)/route/fill.log; exit 1)
	sed '/set_driving_cell/d' $(FUNC_SDC) > $(BUILD)/route/hold_func.sdc
	sed '/set_driving_cell/d' $(SHIFT_SDC) > $(BUILD)/route/hold_shift.sdc
	$(ORFS) ROUTE_HOLD_MODE=func ROUTE_HOLD_SDC=$(CURDIR)/$(BUILD)/route/hold_func.sdc ROUTE_HOLD_INPUT=5_3_fillcell.odb \
	  ROUTE_HOLD_OUTPUT=5_4_hold_func.odb RUN_LOG_NAME_STEM=5_4_hold_func \
	  run RUN_SCRIPT=$(CURDIR)/flow/route_hold.tcl > $(BUILD)/route/hold_func.log 2>&1 || (tail -40 $(BUILD)/route/hold_func.log; exit 1)
	@grep "^route hold, " $(BUILD)/route/hold_func.log
	$(ORFS) ROUTE_HOLD_MODE=shift ROUTE_HOLD_SDC=$(CURDIR)/$(BUILD)/route/hold_shift.sdc ROUTE_HOLD_INPUT=5_4_hold_func.odb \
	  ROUTE_HOLD_OUTPUT=5_5_hold_shift.odb RUN_LOG_NAME_STEM=5_5_hold_shift \
	  run RUN_SCRIPT=$(CURDIR)/flow/route_hold.tcl > $(BUILD)/route/hold_shift.log 2>&1 || (tail -40 $(BUILD)/route/hold_shift.log; exit 1)
	@grep "^route hold, " $(BUILD)/route/hold_shift.log
	cp $(RESULTS)/5_5_hold_shift.odb $(RESULTS)/5_route.odb
	ODB=$(RESULTS)/5_route.odb DEF=$@ $(LAYOUT) flow/export.tcl

# Final report with extracted parasitics, GDS, and the DEF and netlist for sign-off
FINAL_DEF := $(BUILD)/final/masonry_snb.def
FINAL_FILES := flow/config.mk flow/final.tcl flow/report_slack.tcl
$(eval $(call stamp,final,$(ROUTED_DEF) $(FINAL_FILES),| $(ROUTED_DEF)))
final: $(FINAL_DEF)
$(FINAL_DEF): $(STAMPS)/final.hash
	$(ORFS) clean_finish
	mkdir -p $(BUILD)/final
	$(ORFS) SLACK_REPORT=6_final_slack do-finish > $(BUILD)/final/final.log 2>&1 || (tail -40 $(BUILD)/final/final.log; exit 1)
	$(ORFS) do-gds > $(BUILD)/final/gds.log 2>&1 || (tail -40 $(BUILD)/final/gds.log; exit 1)
	@cat $(REPORTS)/6_final_slack.txt
	$(ORFS) STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_SPEF=6_final.spef REPORT_DIR=$(CURDIR)/$(BUILD)/final \
	  RUN_LOG_NAME_STEM=6_clocks run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl > $(BUILD)/final/clocks.log 2>&1 || (tail -40 $(BUILD)/final/clocks.log; exit 1)
	@cat $(BUILD)/final/clocks.txt
	ODB=$(RESULTS)/6_final.odb DEF=$@ NETLIST=$(BUILD)/final/masonry_snb.v $(LAYOUT) flow/export.tcl
	ls -l $(RESULTS)/6_final.gds

# Hand-off views of the routed block for chip integration
# Each timing model is written in a session with its own corner alone, from the
# functional constraints without set_driving_cell, so that neither the other
# corner's times nor the input driver's delay enter the model.
.PHONY: handoff handoff-eco check-handoff
HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_KIND ?= frozen
HANDOFF_RESULTS = $(if $(filter eco,$(HANDOFF_KIND)),$(ECO_RESULTS),$(RESULTS))
HANDOFF_ORFS = $(if $(filter eco,$(HANDOFF_KIND)),$(ECO_ORFS),$(ORFS))
HANDOFF_LOGS = $(if $(filter eco,$(HANDOFF_KIND)),$(ECO_BUILD),$(BUILD))/handoff
handoff: $(FINAL_DEF)
	$(MAKE) --no-print-directory handoff-views

# Views of the ECO layout, with the updated kit's timing and extraction
handoff-eco: eco
	$(MAKE) --no-print-directory handoff-views HANDOFF_KIND=eco HANDOFF=build/handoff_eco

handoff-views:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/pins $(HANDOFF_LOGS)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/masonry_snb.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/masonry_snb.v
	cp flow/pins/*.txt $(HANDOFF)/pins/
	cp $(FUNC_SDC) $(HANDOFF)/func.sdc
	cp $(SHIFT_SDC) $(HANDOFF)/shift.sdc
	RESULTS_DIR=$(HANDOFF_RESULTS) ABSTRACT_LEF=$(HANDOFF)/masonry_snb.lef $(LAYOUT) flow/handoff_abstract.tcl \
	  > $(HANDOFF_LOGS)/abstract.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1)
	@grep "^abstract:" $(HANDOFF_LOGS)/abstract.log
	sed '/set_driving_cell/d' $(FUNC_SDC) > $(HANDOFF_LOGS)/func_model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/masonry_snb_$$corner.spef; \
	  $(HANDOFF_ORFS) CORNERS=$$corner MODEL_SDC=$(CURDIR)/$(HANDOFF_LOGS)/func_model.sdc \
	    MODEL_LIB=$(CURDIR)/$(HANDOFF)/masonry_snb_$$corner.lib RUN_LOG_NAME_STEM=7_model_$$corner \
	    run RUN_SCRIPT=$(CURDIR)/flow/handoff_model.tcl > $(HANDOFF_LOGS)/model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/model_$$corner.log; exit 1; }; \
	  grep -E "^(worst slack|timing model:)" $(HANDOFF_LOGS)/model_$$corner.log; \
	done
	$(MAKE) --no-print-directory check-handoff

# Check the hand-off views against the routed block
check-handoff:
	HANDOFF=$(HANDOFF) CORNERS="$(HANDOFF_CORNERS)" ODB=$(HANDOFF_RESULTS)/6_final.odb $(LAYOUT) scripts/check_handoff.tcl

# Global route of the placed design, for the trunk's congestion
congestion: $(BUILD)/place/congestion.rpt
$(BUILD)/place/congestion.rpt: $(PLACED_DEF) flow/congestion.tcl
	$(ORFS) REPORT_DIR=$(CURDIR)/$(BUILD)/place run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl > $(BUILD)/place/congestion.log 2>&1
	@grep -A12 "GRT-0096" $(BUILD)/place/congestion.log

# Flow checks on the placed design
check-place: $(PLACED_DEF)
	@cat $(BUILD)/place/flow_checks.txt
	@awk '$$2 != 0 { print "flow check failed: " $$1 " " $$2; failed = 1 } END { exit failed }' $(BUILD)/place/flow_checks.txt

# Floorplan and scan targets on the placed design, or on CHECK_DEF
CHECK_DEF ?= $(PLACED_DEF)
LAYOUT_STAGE ?= placed
check-floorplan: $(PLACED_DEF)
	PIN_ORDER_DIR=flow/pins DEF=$(CHECK_DEF) PACKAGE=rtl/snb_pkg.sv LAYOUT_STAGE=$(LAYOUT_STAGE) \
	  CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) $(LAYOUT) scripts/check_floorplan.tcl

# Equivalence of the placed netlist and the RTL
$(eval $(call stamp,equiv,$(PLACED_DEF) $(BUILD)/place/masonry_snb.v $(RTL) tools/equiv.sh,| $(PLACED_DEF)))
equiv: $(BUILD)/equiv/passed
$(BUILD)/equiv/passed: $(STAMPS)/equiv.hash
	rm -f $@
	NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) $(EQUIVALENCE) $(BUILD)/equiv/run $(BUILD)/place/masonry_snb.v $(BUILD)/synth/stages $(RTL)
	touch $@

# Picture of the placed design
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(CURDIR)/$(PLACED_DEF) IMAGE=$(CURDIR)/$(BUILD)/place/placed.png \
	  openroad -no_init -exit flow/picture.tcl
	convert $(BUILD)/place/placed.png -resize 1000x -colors 32 doc/layout_placed.png

# Picture of the routed design
picture-routed: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(CURDIR)/$(FINAL_DEF) IMAGE=$(CURDIR)/$(BUILD)/final/routed.png \
	  openroad -no_init -exit flow/picture.tcl
	convert $(BUILD)/final/routed.png -resize 1000x -colors 32 doc/layout_routed.png

# Early sign-off on the placed design
early: $(PLACED_DEF)
	signoff run signoff/masonry_snb.toml --early $(PLACED_DEF)

# Protocol models
model:
	$(MAKE) -C model all

# Testbench and RTL checks
bench:
	signoff run signoff/masonry_snb.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES)

# Project checks
CHECKS := build/checks
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
SIM_MODELS := $(CELL_MODELS) $(wildcard macros/*.v)
CHECK_NETLIST ?= $(BUILD)/place/masonry_snb.v
SCAN_REPORT ?= $(BUILD)/orfs/reports/asap7/masonry_snb/base/scan_chains.txt

$(CELL_MODELS): scripts/cell_models.sh
	FLOW_HOME=$(FLOW_HOME) scripts/cell_models.sh $@

# Completion latency on the RTL
latency: $(CELL_MODELS)
	scripts/run_bench.sh LATENCY $(CHECKS)/latency/latency.log \
	  $(FOUR_STATE_SIM) latency_tb +incdir+tests $(SIM_MODELS) $(RTL) tests/latency_tb.sv

# No control output unknown after reset
xcheck: $(CELL_MODELS)
	scripts/run_bench.sh XCHECK $(CHECKS)/xcheck/xcheck.log \
	  $(FOUR_STATE_SIM) xcheck_tb +incdir+tests $(SIM_MODELS) $(RTL) tests/xcheck_tb.sv

# Scan shift through every chain of the stitched netlist
scan-sim: $(CELL_MODELS)
	NETLIST_SIM="$(NETLIST_SIM)" scripts/scan_sim.sh $(CHECK_NETLIST) $(SCAN_REPORT) $(CELL_MODELS) $(CHECKS)/scan

# Threshold voltage mix
vt-mix:
	tclsh scripts/vt_mix.tcl $(CHECK_NETLIST)

# One 65,536-sector write of 512 parts in the Verilator bench, with both ends
# read back. It takes about 12 minutes, far over the bench check's limit, so
# make checks and make signoff run it and CI does not.
HUGE := build/huge
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_SOURCES := tests/bench_cells.sv $(sort $(wildcard macros/*.v)) $(RTL) $(BENCH_FILES)
VERILATOR_FLAGS := --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY

$(HUGE)/obj/bench: $(BENCH_SOURCES) design.json
	rm -rf $(HUGE)/obj
	mkdir -p $(HUGE)
	verilator $(VERILATOR_FLAGS) --cc --main --exe --build -j $(NUM_CORES) --Mdir $(HUGE)/obj --prefix Vbench \
	  --top-module snb_tb -o bench -Itb -Irtl $(BENCH_SOURCES) > $(HUGE)/build.log 2>&1 || (tail -40 $(HUGE)/build.log; exit 1)

huge: $(HUGE)/obj/bench
	scripts/run_bench.sh BENCH $(HUGE)/huge.log \
	  stdbuf -oL $(HUGE)/obj/bench +verilator+seed+1 +test=huge +period_ns=1.111

# Run every check, then fail if any failed
checks: $(CELL_MODELS)
	@failed=""; \
	for check in latency xcheck scan-sim vt-mix huge; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

ci: bench place check-place check-floorplan equiv early latency xcheck scan-sim vt-mix

# Kit-update ECO on the frozen routed layout
# The kit copy bans the xp33 AOI and OAI cells and the SLVT flops, and raises
# the wire capacitance of M1 to M7 by 12%. The ECO starts from the frozen
# flow's final database, or from ECO_START (a folder with 6_final.odb and
# 6_final.sdc), and signs off with its own configuration.
.PHONY: kit eco eco-signoff eco-test
ECO_BUILD ?= build/eco
ECO_START ?= $(RESULTS)
ECO_KIT := $(ECO_BUILD)/kit/asap7
ECO_RESULTS := $(ECO_BUILD)/orfs/results/asap7/masonry_snb/eco
ECO_REPORTS := $(ECO_BUILD)/orfs/reports/asap7/masonry_snb/eco
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs BUILD_DIR=$(CURDIR)/$(BUILD) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
  FLOW_VARIANT=eco PLATFORM_DIR=$(CURDIR)/$(ECO_KIT)

# Repair margins of the ECO, in ps
# The frozen layout's ends meet hold by 10 ps on its extracted parasitics, so
# the ECO repairs the ends that the new kit takes under the same margin and
# keeps the rest as built.
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN := 10

kit: $(ECO_KIT)/setRC.tcl
$(ECO_KIT)/setRC.tcl: scripts/kit_update.py
	mkdir -p $(ECO_BUILD)
	python3 scripts/kit_update.py $(FLOW_HOME)/platforms/asap7 $(ECO_KIT) > $(ECO_BUILD)/kit.log 2>&1 || (cat $(ECO_BUILD)/kit.log; exit 1)
	@grep -v "cells removed, " $(ECO_BUILD)/kit.log

$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc: $(FINAL_DEF) ;

ECO_DEF := $(ECO_RESULTS)/6_final.def
eco: $(ECO_DEF)
$(ECO_DEF): $(ECO_KIT)/setRC.tcl $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc flow/eco.tcl flow/config.mk flow/final.tcl \
  $(FUNC_SDC) tools/tools.mk
	rm -rf $(ECO_BUILD)/orfs
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/frozen.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/frozen.sdc
	$(ECO_ORFS) FUNC_SDC=$(CURDIR)/$(FUNC_SDC) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  RUN_LOG_NAME_STEM=6_0_eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 || (tail -40 $(ECO_BUILD)/eco.log; exit 1)
	@grep "^eco: " $(ECO_BUILD)/eco.log | grep -v " -> "
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) SLACK_REPORT=6_final_slack do-6_final.sdc do-6_report > $(ECO_BUILD)/final.log 2>&1 || (tail -40 $(ECO_BUILD)/final.log; exit 1)
	$(ECO_ORFS) do-gds > $(ECO_BUILD)/gds.log 2>&1 || (tail -40 $(ECO_BUILD)/gds.log; exit 1)
	@cat $(ECO_REPORTS)/6_final_slack.txt
	mkdir -p $(ECO_BUILD)/final
	ODB=$(ECO_RESULTS)/6_final.odb DEF=$(ECO_BUILD)/final/masonry_snb.def NETLIST=$(ECO_BUILD)/final/masonry_snb.v $(LAYOUT) flow/export.tcl
	ls -l $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.spef

# Sign-off of the ECO layout against the same limits, then the project's own
# checks of its netlist and layout; every step runs, and the target fails if
# any failed. The floorplan check is run directly, since its target would
# rebuild the frozen placement, and the frozen scan report serves because the
# ECO keeps the chains.
ECO_SIGNOFF_ARGS ?=
ECO_SCAN_REPORT ?= $(SCAN_REPORT)
ECO_FROZEN_DEF ?= $(FINAL_DEF)
eco-signoff: eco $(ECO_FROZEN_DEF)
	@failed=""; \
	signoff run signoff/masonry_snb_eco.toml -j $(NUM_CORES) --out build/signoff/masonry_snb_eco \
	  -D frozen=$(ECO_START) -D frozen_def=$(ECO_FROZEN_DEF) -D eco=$(ECO_RESULTS) -D kit=$(ECO_KIT) $(ECO_SIGNOFF_ARGS) \
	  || failed="$$failed signoff"; \
	for check in scan-sim vt-mix; do \
	  $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(ECO_BUILD)/final/masonry_snb.v SCAN_REPORT=$(ECO_SCAN_REPORT) \
	    || failed="$$failed $$check"; \
	done; \
	PIN_ORDER_DIR=flow/pins DEF=$(ECO_BUILD)/final/masonry_snb.def PACKAGE=rtl/snb_pkg.sv CONFIG=flow/config.mk \
	  LAYOUT_STAGE=routed FLOW_HOME=$(FLOW_HOME) $(LAYOUT) scripts/check_floorplan.tcl || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff failed:$$failed"; exit 1; fi; \
	echo "make eco-signoff: every step ran; see the sign-off verdict above"

# ECO on the frozen layout with banned cells seeded into it
# It passes only if the ECO found the seeded cells and left none.
ECO_TEST := build/eco_test
ECO_SEED_COUNT := 20
eco-test: $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc
	rm -rf $(ECO_TEST)/start
	mkdir -p $(ECO_TEST)/start
	ODB=$(ECO_START)/6_final.odb OUT=$(ECO_TEST)/start/6_final.odb SEED_COUNT=$(ECO_SEED_COUNT) \
	  $(LAYOUT) tests/cases/eco_seed_banned.tcl > $(ECO_TEST)/seed.log 2>&1 || (tail -20 $(ECO_TEST)/seed.log; exit 1)
	@grep "made banned" $(ECO_TEST)/seed.log
	cp $(ECO_START)/6_final.sdc $(ECO_TEST)/start/6_final.sdc
	$(MAKE) --no-print-directory eco ECO_START=$(ECO_TEST)/start ECO_BUILD=$(ECO_TEST)
	@awk '$$1 == "before_banned" { before = $$2 } $$1 == "after_banned" { after = $$2 } \
	  END { print "eco test: " before " banned cells before, " after " after"; exit !(before > 0 && after == "0") }' \
	  $(ECO_TEST)/orfs/reports/asap7/masonry_snb/eco/eco_summary.txt

# Whole sign-off of the routed layout, then the project's own checks on the
# final netlist and layout, the hand-off views, and the kit-update ECO with its
# sign-off and its seeded test; every step runs, and the target fails if any failed
SIGNOFF_ARGS ?=
signoff: final
	@failed=""; \
	signoff run signoff/masonry_snb.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(BUILD)/final/masonry_snb.v || failed="$$failed checks"; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FINAL_DEF) LAYOUT_STAGE=routed || failed="$$failed check-floorplan"; \
	cat $(BUILD)/final/clocks.txt || failed="$$failed clocks"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory eco-signoff || failed="$$failed eco-signoff"; \
	$(MAKE) --no-print-directory handoff-eco || failed="$$failed handoff-eco"; \
	$(MAKE) --no-print-directory eco-test || failed="$$failed eco-test"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step ran; see the sign-off verdicts above"

clean:
	rm -rf $(BUILD)
