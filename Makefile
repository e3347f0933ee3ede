# cfr_top build: model, simulation, synthesis, layout and sign-off

SHELL := /bin/bash
BUILD := build

include tools/tools.mk

.PHONY: all ci model-test cases-check units bench-signoff synth place early equiv floorplan-check script-tests clean FORCE

all: ci

# Landing checks, in the order of their cost
CI_STEPS = model-test cases-check script-tests units bench-signoff place floorplan-check early equiv

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Content stamps: a stamp's date moves only when the content of its inputs changes, so stages redo
# after real edits and not after a checkout that only touched dates.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SCRIPTS := $(wildcard flow/*.tcl) flow/config.mk tools/layout.tcl

$(BUILD)/stamps/synth.stamp: FORCE
	@scripts/content_stamp.sh $@ $(RTL_FILES) design.json constraints/cfr.sdc tools/synth.tcl

$(BUILD)/stamps/flow.stamp: FORCE
	@scripts/content_stamp.sh $@ $(FLOW_SCRIPTS)

FORCE:

# Reference model and its vectors
model-test:
	python3 -m pytest -q model

cases-check:
	python3 model/gen_cases.py --check

# Unit benches, one seed each
UNIT_BENCHES = \
  tests/unit/fft/files.f:tb_fft \
  tests/unit/clipper/files.f:tb \
  tests/unit/output/files.f:tb \
  tests/unit/control/reg_port.f:tb \
  tests/unit/control/loader.f:tb \
  tests/unit/control/sequencer.f:tb

units:
	@mkdir -p $(BUILD)/units
	@set -e; for bench in $(UNIT_BENCHES); do \
	  list=$${bench%%:*}; top=$${bench##*:}; name=$$(basename $$(dirname $$list))_$$(basename $$list .f); \
	  echo "unit $$name"; \
	  $(SIMULATE) -f $$list --top $$top --seed 1 > $(BUILD)/units/$$name.log 2>&1 || { tail -20 $(BUILD)/units/$$name.log; exit 1; }; \
	  tail -1 $(BUILD)/units/$$name.log | grep -q "BENCH PASS" || { tail -20 $(BUILD)/units/$$name.log; exit 1; }; \
	done

# Testbench, coverage and mutants on the RTL, by the sign-off command
SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 8
bench-signoff:
	signoff run signoff/cfr.toml -j $(SIGNOFF_CORES) --only $(SIGNOFF_ONLY) --out $(BUILD)/signoff/bench

# Synthesis
synth: $(SYNTH_NETLIST)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/units

# Layout flow through placement
FLOW_CORES ?= 4
FLOW_VARIANT ?= base
FLOW_RESULTS = $(CURDIR)/$(BUILD)/flow/results/ihp-sg13g2/cfr/$(FLOW_VARIANT)
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) $(LAYOUT_TOOL_VARS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

PLACED_DEF = $(FLOW_RESULTS)/3_5_place_dp.odb.def
FLOORPLAN_DEF = $(FLOW_RESULTS)/2_1_floorplan.odb.def

$(BUILD)/stamps/place.done: $(SYNTH_NETLIST) $(BUILD)/stamps/flow.stamp
	# The flow is told its netlist is old, so it never redoes a stage by date: start the variant afresh.
	rm -rf $(FLOW_RESULTS) $(foreach dir,logs reports objects,$(BUILD)/flow/$(dir)/ihp-sg13g2/cfr/$(FLOW_VARIANT))
	mkdir -p $(BUILD)/flow $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/cfr.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) place > $(BUILD)/flow/place.log 2>&1 || { tail -30 $(BUILD)/flow/place.log; exit 1; }
	$(FLOW) 2_1_floorplan.odb.def 3_5_place_dp.odb.def >> $(BUILD)/flow/place.log 2>&1 || { tail -30 $(BUILD)/flow/place.log; exit 1; }
	CHECK_DEF=$(PLACED_DEF) openroad -exit -no_init scripts/check_placed.tcl > $(BUILD)/flow/placed_gate.log 2>&1
	python3 scripts/flow_log_check.py $(BUILD)/flow/placed_gate.log
	touch $@

place: $(BUILD)/stamps/place.done

floorplan-check: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF) --config flow/config.mk

equiv: place
	$(MAKE) --no-print-directory equiv-placed

early: place
	signoff run signoff/cfr.toml -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Own scripts' tests, each with the bad input it must reject
script-tests:
	python3 -m pytest -q tests

# Layout flow from placement to GDS
ROUTE_CORES ?= 8
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FLOW_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(ROUTE_CORES) $(LAYOUT_TOOL_VARS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(BUILD)/stamps/route.done: $(BUILD)/stamps/place.done
	$(FLOW_ROUTE) cts route finish gds > $(BUILD)/flow/route.log 2>&1 || { tail -30 $(BUILD)/flow/route.log; exit 1; }
	touch $@

.PHONY: route signoff signoff-layout
route: $(BUILD)/stamps/route.done

# Clock trunk ECO: the trunk's Metal4 and Metal5 pieces at the rule's width, and the GDS streamed again
ECO_SCRIPTS = flow/eco/trunk.tcl flow/eco/reroute_lib.tcl flow/eco/reroute.tcl flow/eco/check.tcl

$(BUILD)/stamps/eco.done: $(BUILD)/stamps/route.done $(ECO_SCRIPTS)
	# Keep the routed layout as it left the flow, once after each route.
	if [ ! -f $(FLOW_RESULTS)/6_final_pre_eco.def ] || [ $(BUILD)/stamps/route.done -nt $(FLOW_RESULTS)/6_final_pre_eco.def ]; then \
	  for ext in def odb gds; do cp $(FLOW_RESULTS)/6_final.$$ext $(FLOW_RESULTS)/6_final_pre_eco.$$ext; done; \
	fi
	$(FLOW_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco/trunk.tcl RUN_LOG_NAME_STEM=6_eco_trunk > $(BUILD)/flow/eco.log 2>&1 || { tail -30 $(BUILD)/flow/eco.log; exit 1; }
	# Up to four more rounds for neighbours that the router moved against a wide trunk piece
	for round in 2 3 4 5; do \
	  $(FLOW_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco/reroute.tcl RUN_LOG_NAME_STEM=6_eco_round_$$round >> $(BUILD)/flow/eco.log 2>&1 \
	    || { tail -30 $(BUILD)/flow/eco.log; exit 1; }; \
	done
	$(FLOW_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco/check.tcl RUN_LOG_NAME_STEM=6_eco_check >> $(BUILD)/flow/eco.log 2>&1 || { tail -30 $(BUILD)/flow/eco.log; exit 1; }
	$(FLOW_ROUTE) do-gds >> $(BUILD)/flow/eco.log 2>&1 || { tail -30 $(BUILD)/flow/eco.log; exit 1; }
	touch $@

.PHONY: eco
eco: $(BUILD)/stamps/eco.done

# Metal-only ECO: a change list onto the spares of the routed layout, checked, then only the nets it
# touches routed, the trunk rule checked again, and the GDS and views written for the ECO's variant
ECO_CHANGES ?= tests/cases/spare_eco/trial.txt
ECO_VARIANT ?= trial
ECO_RESULTS = $(CURDIR)/$(BUILD)/flow/results/ihp-sg13g2/cfr/$(ECO_VARIANT)
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) $(LAYOUT_TOOL_VARS) \
  -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: spare-eco
spare-eco: eco
	$(MAKE) --no-print-directory $(BUILD)/views/cfr_top_spares.tsv
	rm -rf $(ECO_RESULTS) $(foreach dir,logs reports objects,$(BUILD)/flow/$(dir)/ihp-sg13g2/cfr/$(ECO_VARIANT))
	mkdir -p $(ECO_RESULTS)
	python3 scripts/check_change_list.py --changes $(ECO_CHANGES) --def $(FINAL_DEF) --spares $(BUILD)/views/cfr_top_spares.tsv \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --touched $(ECO_RESULTS)/touched.txt --resolved $(ECO_RESULTS)/changes.txt
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ECO_SOURCE_DEF=$(FINAL_DEF) ECO_CHANGES=$(ECO_RESULTS)/changes.txt ECO_TOUCHED=$(ECO_RESULTS)/touched.txt \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/spare_eco.tcl RUN_LOG_NAME_STEM=6_eco_spare > $(BUILD)/flow/spare_eco.log 2>&1 \
	  || { tail -30 $(BUILD)/flow/spare_eco.log; exit 1; }
	for step in check netlist; do \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/$$step.tcl RUN_LOG_NAME_STEM=6_eco_$$step >> $(BUILD)/flow/spare_eco.log 2>&1 \
	    || { tail -30 $(BUILD)/flow/spare_eco.log; exit 1; }; \
	done
	$(ECO_FLOW) do-gds >> $(BUILD)/flow/spare_eco.log 2>&1 || { tail -30 $(BUILD)/flow/spare_eco.log; exit 1; }
	python3 scripts/check_clock_nets.py --def $(ECO_RESULTS)/6_final.def --report $(BUILD)/checks/$(ECO_VARIANT)/clock_nets.txt
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(ECO_VARIANT) VIEWS_DIR=$(BUILD)/views_$(ECO_VARIANT) \
	  SPARE_CHECK_FLAGS=--allow-used

# Whole sign-off of the ECO layout against the layout it started from, and the own checks on it
.PHONY: spare-eco-signoff
spare-eco-signoff: spare-eco
	signoff run signoff/cfr_$(ECO_VARIANT).toml -j $(SIGNOFF_ALL_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(ECO_VARIANT) || true
	$(MAKE) --no-print-directory checks FLOW_VARIANT=$(ECO_VARIANT) SIGNOFF_OUT=$(BUILD)/signoff/$(ECO_VARIANT) \
	  CHECKS_DIR=$(BUILD)/checks/$(ECO_VARIANT)
	@grep -q '"verdict": "PASS"' $(BUILD)/signoff/$(ECO_VARIANT)/report.json \
	  || { echo "ECO layout not signed off: see $(BUILD)/signoff/$(ECO_VARIANT)/report.json"; exit 1; }

# Whole sign-off from a clean checkout: every level to GDS, the command, then the own checks
SIGNOFF_OUT ?= $(BUILD)/signoff/cfr
SIGNOFF_ALL_CORES ?= 12

signoff: eco
	signoff run signoff/cfr.toml -j $(SIGNOFF_ALL_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || true
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory views
	@grep -q '"verdict": "PASS"' $(SIGNOFF_OUT)/report.json || { echo "not signed off: see $(SIGNOFF_OUT)/report.json"; exit 1; }

# The kit's extra DRC rules, on their own: about half an hour on this die
DRC_EXTRA_CORES ?= 4
DRC_EXTRA_OUT ?= $(BUILD)/signoff/extra
.PHONY: drc-extra
drc-extra: eco
	signoff run signoff/cfr_extra.toml -j $(DRC_EXTRA_CORES) --only drc --out $(DRC_EXTRA_OUT)

# The kit's density rules, on their own: the block's metal densities before the chip's fill
DRC_DENSITY_OUT ?= $(BUILD)/signoff/density
.PHONY: drc-density
drc-density: eco
	signoff run signoff/cfr_density.toml -j $(DRC_EXTRA_CORES) --only drc --out $(DRC_DENSITY_OUT)

# Timing and electrical checks between layouts
signoff-layout: eco
	signoff run signoff/cfr.toml -j $(SIGNOFF_ALL_CORES) --only slack,electrical,clocks --out $(BUILD)/signoff/layout

# Picture of the final layout for the run records, reduced to 32 colours
.PHONY: picture
picture: eco
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(BUILD)/picture/cfr_routed.png \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/picture/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture/picture.log; exit 1; }
	convert $(BUILD)/picture/cfr_routed.png -colors 32 runs/img/cfr_routed.png

# Cells and area by kind at synthesis, floorplan, placement and the end
.PHONY: area
area: eco
	mkdir -p $(BUILD)/area
	python3 scripts/area_report.py --netlist $(SYNTH_NETLIST) --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	  --final $(FINAL_DEF) --out $(BUILD)/area/area.rst

# Power of the last sign-off run by kind, unit and clock gate, with the gates' and SRAMs' duties
.PHONY: power-report
power-report:
	mkdir -p $(BUILD)/power
	python3 scripts/power_report.py --instances $(SIGNOFF_OUT)/power/instances.tsv \
	  --activity $(SIGNOFF_OUT)/activity/activity.tcl --netlist $(FINAL_NETLIST) \
	  $(foreach lib,$(sort $(wildcard $(SIGNOFF_OUT)/power/macro*.lib)),--liberty $(lib)) --out $(BUILD)/power/power.rst

# Own checks beside sign-off, on the final layout
CHECKS_DIR ?= $(BUILD)/checks

.PHONY: checks check-clock-nets check-clock-slew check-derate check-reset-x check-scan-shift
checks: check-clock-nets check-clock-slew check-derate check-reset-x check-scan-shift

check-clock-nets:
	python3 scripts/check_clock_nets.py --def $(FINAL_DEF) --report $(CHECKS_DIR)/clock_nets.txt

# Parasitics come from the last sign-off run of the final layout.
check-clock-slew:
	CLOCK_SLEW_NETLIST=$(FINAL_NETLIST) CLOCK_SLEW_SPEF=$(SIGNOFF_OUT)/parasitics CHECK_OUT=$(CHECKS_DIR)/clock_slew \
	  sta -no_init -no_splash -exit scripts/check_clock_slew.tcl

check-derate:
	python3 scripts/check_derate.py --out $(CHECKS_DIR)/derate

check-reset-x:
	SIMULATE="$(SIMULATE)" CHECK_OUT=$(CHECKS_DIR)/reset_x scripts/check_reset_x.sh

check-scan-shift:
	SIMULATE="$(SIMULATE)" python3 scripts/check_scan_shift.py --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/scan_shift

# Hand-off views for chip integration
include views.mk
