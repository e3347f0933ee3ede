# cfr_top build: model, simulation, synthesis, layout and sign-off

SHELL := /bin/bash
BUILD := build

# Level: cfr is the one-lane product (release 1.4), cfr2l the two-lane derivative (release 2.0) and
# cfr1k the one-lane block with a single polar macro (release 3.0). Each has its own design file,
# sign-off configuration and build folders, so that none reads another's files.
LEVELS := cfr cfr2l cfr1k
LEVEL ?= cfr
DESIGN_FILE := $(if $(filter cfr,$(LEVEL)),design.json,designs/$(LEVEL).json)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
STAMPS := $(BUILD)/stamps/$(LEVEL)

include tools/tools.mk

.PHONY: all ci model-test cases-check units bench-signoff synth place early equiv floorplan-check script-tests clean FORCE

all: ci

# Landing checks, in the order of their cost; STEP@LEVEL runs a step for one level
LEVEL_STEPS = bench-signoff place floorplan-check early equiv
CI_STEPS = model-test cases-check script-tests units assert-probes@cfr1k \
  $(foreach level,$(LEVELS),$(addsuffix @$(level),$(LEVEL_STEPS)))

ci:
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  case $$step in *@*) target=$${step%@*}; level=LEVEL=$${step#*@};; *) target=$$step; level=;; esac; \
	  if $(MAKE) --no-print-directory $$target $$level; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# Content stamps: a stamp's date moves only when the content of its inputs changes, so stages redo
# after real edits and not after a checkout that only touched dates.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# The routed clock balance judges the tree with the own clock spread check (flow/clock_balance.tcl).
FLOW_SCRIPTS := $(wildcard flow/*.tcl) $(wildcard flow/pins/*.tcl) flow/config.mk tools/layout.tcl \
  scripts/check_clock_spread.tcl

$(STAMPS)/synth.stamp: FORCE
	@scripts/content_stamp.sh $@ $(RTL_FILES) $(DESIGN_FILE) constraints/cfr.sdc tools/synth.tcl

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
  tests/unit/clipper/files_2l.f:tb \
  tests/unit/clipper/cordic_vector.f:tb_cordic_vector \
  tests/unit/output/files.f:tb \
  tests/unit/output/files_1k.f:tb \
  tests/unit/control/reg_port.f:tb \
  tests/unit/control/reg_port_split.f:tb_reg_port_split \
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

# Testbench, coverage and mutants on the RTL, by the sign-off command. Each level's bench reads
# its own vectors (tests/cases, tests/cases/cfr2l); cfr1k runs cfr's.
BENCH_CHECKS_cfr = lock,design,bench,coverage,mutants
BENCH_CHECKS_cfr2l = lock,design,bench,coverage,mutants
BENCH_CHECKS_cfr1k = lock,design,bench,coverage,mutants
SIGNOFF_ONLY ?= $(BENCH_CHECKS_$(LEVEL))
SIGNOFF_CORES ?= 8
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_ONLY) --out $(BUILD)/signoff/$(LEVEL)-bench

# The testbench in the simulator for one level, with the polar pass monitor bound in: every run of
# the level's design file, each polar pass counted to 2,048 writes, and the figures
SIM_DIR = $(BUILD)/sim/$(LEVEL)
BENCH_LIST = $(SIM_DIR)/cfr_tb.f
BENCH_JOBS ?= 4

.PHONY: bench-list polar-writes assert-probes ready-edges
bench-list:
	python3 scripts/bench_files.py --design $(DESIGN_FILE) --extra tb/cfr_tb_polar_pass.sv --out $(BENCH_LIST)

polar-writes: bench-list
	python3 scripts/bench_runs.py --simulate "$(BENCH_SIMULATE)" --list $(BENCH_LIST) --out $(SIM_DIR)/runs \
	  --design $(DESIGN_FILE) --jobs $(BENCH_JOBS) --require '^POLAR passes: [0-9]+ finished'

# Assertion probes: each file under tests/cases/assert_probes breaks one rule in a copy of the RTL,
# and its run must stop at that rule's assertion
ASSERT_PROBES = $(sort $(wildcard tests/cases/assert_probes/*.patch))

assert-probes:
	python3 scripts/assert_probes.py --simulate "$(PROBE_SIMULATE)" --design $(DESIGN_FILE) \
	  --out $(BUILD)/probes/$(LEVEL) --jobs $(BENCH_JOBS) $(ASSERT_PROBES)

# frm_ready edges of cfr and cfr1k on one case, with the strobes and the modulator stream required to
# be the same cycle for cycle
READY_CASE ?= late

ready-edges:
	$(MAKE) --no-print-directory bench-list LEVEL=cfr
	$(MAKE) --no-print-directory bench-list LEVEL=cfr1k
	python3 scripts/bench_runs.py --simulate "$(BENCH_SIMULATE)" --list $(BUILD)/sim/cfr/cfr_tb.f \
	  --out $(BUILD)/sim/cfr/ready "+test=$(READY_CASE) +ready_trace" & \
	python3 scripts/bench_runs.py --simulate "$(BENCH_SIMULATE)" --list $(BUILD)/sim/cfr1k/cfr_tb.f \
	  --out $(BUILD)/sim/cfr1k/ready "+test=$(READY_CASE) +ready_trace" & \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	python3 scripts/ready_edges.py --names cfr,cfr1k $(BUILD)/sim/cfr/ready/test=$(READY_CASE),ready_trace.log \
	  $(BUILD)/sim/cfr1k/ready/test=$(READY_CASE),ready_trace.log

# Synthesis
synth: $(SYNTH_NETLIST)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/units

# Layout flow through placement
FLOW_CORES ?= 4
FLOW_VARIANT ?= base
FLOW_WORK ?= $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)
FLOW_LOGS = $(BUILD)/flow/$(LEVEL)
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk CFR_LEVEL=$(LEVEL) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) $(LAYOUT_TOOL_VARS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

PLACED_DEF = $(FLOW_RESULTS)/3_5_place_dp.odb.def
# cfr1k's polar store is one macro in place of two
MACRO_COUNT = $(if $(filter cfr1k,$(LEVEL)),9,10)
FLOORPLAN_DEF = $(FLOW_RESULTS)/2_1_floorplan.odb.def

$(STAMPS)/place.done: $(SYNTH_NETLIST) $(BUILD)/stamps/flow.stamp
	# The flow is told its netlist is old, so it never redoes a stage by date: start the variant afresh.
	rm -rf $(FLOW_RESULTS) $(foreach dir,logs reports objects,$(BUILD)/flow/$(dir)/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT))
	mkdir -p $(FLOW_LOGS) $(FLOW_RESULTS) $(STAMPS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/cfr.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) place > $(FLOW_LOGS)/place.log 2>&1 || { tail -30 $(FLOW_LOGS)/place.log; exit 1; }
	$(FLOW) 2_1_floorplan.odb.def 3_5_place_dp.odb.def >> $(FLOW_LOGS)/place.log 2>&1 || { tail -30 $(FLOW_LOGS)/place.log; exit 1; }
	CHECK_DEF=$(PLACED_DEF) openroad -exit -no_init scripts/check_placed.tcl > $(FLOW_LOGS)/placed_gate.log 2>&1
	python3 scripts/flow_log_check.py $(FLOW_LOGS)/placed_gate.log --macros $(MACRO_COUNT)
	touch $@

place: $(STAMPS)/place.done

floorplan-check: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF) --config flow/config.mk --level $(LEVEL)

equiv: place
	$(MAKE) --no-print-directory equiv-placed

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff/$(LEVEL)-early

# Own scripts' tests, each with the bad input it must reject
# The change list onto release 1.3's spares and the equivalence across it (release 1.4) run at commit
# 9205684, where make signoff builds releases 1.3, 1.4 and 2.0; their tests run there too.
ECO_RELEASE_TESTS = tests/test_check_change_list.py tests/test_expect_differ.py

script-tests:
	python3 -m pytest -q tests $(addprefix --ignore=,$(ECO_RELEASE_TESTS))

# Layout flow from placement to GDS
ROUTE_CORES ?= 8
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FLOW_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk CFR_LEVEL=$(LEVEL) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(ROUTE_CORES) $(LAYOUT_TOOL_VARS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(STAMPS)/route.done: $(STAMPS)/place.done
	$(FLOW_ROUTE) cts route finish gds > $(FLOW_LOGS)/route.log 2>&1 || { tail -30 $(FLOW_LOGS)/route.log; exit 1; }
	touch $@

.PHONY: route signoff signoff-layout
route: $(STAMPS)/route.done

# Clock trunk ECO: the trunk's Metal4 and Metal5 pieces at the rule's width, and the GDS streamed again
ECO_SCRIPTS = flow/eco/trunk.tcl flow/eco/reroute_lib.tcl flow/eco/reroute.tcl flow/eco/check.tcl scripts/gds_dates.py

$(STAMPS)/eco.done: $(STAMPS)/route.done $(ECO_SCRIPTS)
	# Keep the routed layout as it left the flow, once after each route.
	if [ ! -f $(FLOW_RESULTS)/6_final_pre_eco.def ] || [ $(STAMPS)/route.done -nt $(FLOW_RESULTS)/6_final_pre_eco.def ]; then \
	  for ext in def odb gds; do cp $(FLOW_RESULTS)/6_final.$$ext $(FLOW_RESULTS)/6_final_pre_eco.$$ext; done; \
	fi
	# A second attempt keeps the router's tapers on trunk nets whose own pieces broke a rule in the first.
	rm -f $(FLOW_RESULTS)/6_eco_keep_tapered.txt
	$(FLOW_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco/trunk.tcl RUN_LOG_NAME_STEM=6_eco_trunk > $(FLOW_LOGS)/eco.log 2>&1 \
	  || { test -f $(FLOW_RESULTS)/6_eco_keep_tapered.txt \
	       && $(FLOW_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco/trunk.tcl RUN_LOG_NAME_STEM=6_eco_trunk_again >> $(FLOW_LOGS)/eco.log 2>&1; } \
	  || { tail -30 $(FLOW_LOGS)/eco.log; exit 1; }
	# Up to four more rounds for neighbours that the router moved against a wide trunk piece
	for round in 2 3 4 5; do \
	  $(FLOW_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco/reroute.tcl RUN_LOG_NAME_STEM=6_eco_round_$$round >> $(FLOW_LOGS)/eco.log 2>&1 \
	    || { tail -30 $(FLOW_LOGS)/eco.log; exit 1; }; \
	done
	$(FLOW_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco/check.tcl RUN_LOG_NAME_STEM=6_eco_check >> $(FLOW_LOGS)/eco.log 2>&1 || { tail -30 $(FLOW_LOGS)/eco.log; exit 1; }
	$(FLOW_ROUTE) do-gds >> $(FLOW_LOGS)/eco.log 2>&1 || { tail -30 $(FLOW_LOGS)/eco.log; exit 1; }
	# Fixed stream dates, so that a rebuild of the commit gives the same GDS bytes
	python3 scripts/gds_dates.py $(FINAL_GDS)
	touch $@

.PHONY: eco
eco: $(STAMPS)/eco.done

# Whole sign-off of every level from a clean checkout, each from its own layout in the tree: the
# layout, the sign-off run, its hashes, the own checks, the trunk ECO's checks and the hand-off views.
# Every step runs even where another fails, so that one run shows every miss. One level alone:
# make signoff-LEVEL.
# The levels run side by side, each sign-off run on a share of the cores; the layouts' thread counts
# are fixed, so their results do not depend on that. Each level's own steps run one at a time (-j 1),
# because the layout flow writes some files as side effects that a parallel make would want first.
SIGNOFF_OUT ?= $(BUILD)/signoff/$(LEVEL)
SIGNOFF_ALL_CORES ?= 12
SIGNOFF_LEVEL_CORES ?= 5

.PHONY: signoff $(addprefix signoff-,$(LEVELS))
signoff:
	@$(MAKE) --no-print-directory -k -j $(words $(LEVELS)) $(addprefix signoff-,$(LEVELS)) \
	  SIGNOFF_ALL_CORES=$(SIGNOFF_LEVEL_CORES)

$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(MAKE) -j 1 --no-print-directory eco synth LEVEL=$*
	signoff run signoff/$*.toml -j $(SIGNOFF_ALL_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* || true
	@status=0; \
	$(MAKE) -j 1 --no-print-directory release-hashes LEVEL=$* || { status=1; echo "$*: the layout is not its release's"; }; \
	$(MAKE) -j 1 --no-print-directory -k checks mask-diff-trunk check-touched-paths-trunk LEVEL=$* \
	  || { status=1; echo "$*: an own check failed"; }; \
	$(MAKE) -j 1 --no-print-directory views LEVEL=$* VIEWS_LAYOUT=$(BUILD)/stamps/$*/eco.done || status=1; \
	grep -q '"verdict": "PASS"' $(BUILD)/signoff/$*/report.json || { status=1; echo "$* not signed off: see $(BUILD)/signoff/$*/report.json"; }; \
	exit $$status

# The level's final DEF and GDS against the SHA-256 recorded at its release. Every GDS is written with
# fixed dates, so the same commit rebuilds every file byte for byte. A later release of a level
# records its own hashes and does not edit these.
RELEASE_HASHES_cfr = flow/eco/release_1.6.sha256
RELEASE_HASHES_cfr2l = flow/eco/release_2.2.sha256
RELEASE_HASHES_cfr1k = flow/eco/release_3.2.sha256
RELEASE_HASHES ?= $(RELEASE_HASHES_$(LEVEL))

.PHONY: release-hashes
release-hashes:
	@test -n "$(RELEASE_HASHES)" || { echo "no release hashes for level $(LEVEL)"; exit 1; }
	cd $(LAYOUT_RESULTS) && sha256sum --check --strict $(abspath $(RELEASE_HASHES))

PYTHON_EXE ?= python3
MASK_DIFF_OUT = $(CHECKS_DIR)/mask_diff

# The level's final layout
LAYOUT_DONE = $(STAMPS)/eco.done
LAYOUT_RESULTS = $(FLOW_RESULTS)

# The trunk ECO: masks of the routed layout before and after it, and
# the worst paths through every net that it changed
.PHONY: mask-diff-trunk check-touched-paths-trunk
mask-diff-trunk:
	$(PYTHON_EXE) scripts/mask_diff.py --before $(FLOW_RESULTS)/6_final_pre_eco.gds --after $(FINAL_GDS) \
	  --top cfr_top --out $(MASK_DIFF_OUT)

check-touched-paths-trunk:
	TOUCHED_NETS=$(FLOW_RESULTS)/6_eco_touched.txt TOUCHED_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	  TOUCHED_SPEF=$(SIGNOFF_OUT)/parasitics CHECK_OUT=$(CHECKS_DIR)/touched_paths \
	  sta -no_init -no_splash -exit scripts/touched_paths.tcl

# The kit's extra DRC rules, on their own, on the level's final layout: about half an hour on either die
DRC_EXTRA_CORES ?= 4
DRC_EXTRA_OUT ?= $(BUILD)/signoff/$(LEVEL)-extra
.PHONY: drc-extra
drc-extra: $(LAYOUT_DONE)
	signoff run signoff/$(LEVEL)_extra.toml -j $(DRC_EXTRA_CORES) --only drc --out $(DRC_EXTRA_OUT)

# The kit's density rules, on their own: the block's metal densities before the chip's fill
DRC_DENSITY_OUT ?= $(BUILD)/signoff/$(LEVEL)-density
.PHONY: drc-density
drc-density: $(LAYOUT_DONE)
	signoff run signoff/$(LEVEL)_density.toml -j $(DRC_EXTRA_CORES) --only drc --out $(DRC_DENSITY_OUT)

# The kit's antenna deck on the level's final GDS, as the kit ships it and in a stricter copy written
# into the build folder: the copy counts a diode only where the wiring up to the layer being checked
# joins it to the gate, so a gate that only a higher metal joins to a diode is judged on its own
# wiring. About a quarter of an hour each, side by side on two cores.
ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_OUT = $(CHECKS_DIR)/antenna
.PHONY: drc-antenna
drc-antenna: $(LAYOUT_DONE)
	mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" $(ANTENNA_DECK) > $(ANTENNA_OUT)/strict.drc
	status=0; \
	for deck in $(ANTENNA_DECK):kit $(ANTENNA_OUT)/strict.drc:strict; do \
	  klayout -b -r $${deck%:*} -rd input=$(abspath $(LAYOUT_RESULTS))/6_final.gds -rd topcell=cfr_top \
	    -rd report=$(abspath $(ANTENNA_OUT))/$${deck##*:}.lyrdb > $(ANTENNA_OUT)/$${deck##*:}.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	test $$status -eq 0 || { echo "an antenna deck stopped: see $(ANTENNA_OUT)"; exit 1; }
	python3 scripts/lyrdb_markers.py $(ANTENNA_OUT)/kit.lyrdb $(ANTENNA_OUT)/strict.lyrdb

# Timing and electrical checks between layouts

signoff-layout: $(LAYOUT_DONE)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_ALL_CORES) --only slack,electrical,clocks --out $(BUILD)/signoff/$(LEVEL)-layout

# Picture of the final layout for the run records, reduced to 32 colours
.PHONY: picture
picture: $(LAYOUT_DONE)
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_RESULTS)/6_final.def PICTURE_PNG=$(BUILD)/picture/$(LEVEL)_routed.png \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/picture/$(LEVEL).log 2>&1 \
	  || { tail -20 $(BUILD)/picture/$(LEVEL).log; exit 1; }
	convert $(BUILD)/picture/$(LEVEL)_routed.png -colors 32 runs/img/$(LEVEL)_routed.png

# The README's picture: the final layouts of releases 1.6, 2.2 and 3.2 side by side at one scale
# (PICTURE_SCALE um a pixel), each labelled, reduced to 32 colours
PICTURE_SCALE = 4.8
RELEASE_PICTURES = cfr:$(CURDIR)/$(BUILD)/flow/results/ihp-sg13g2/cfr/base/6_final.def:cfr,_release_1.6 \
  cfr2l:$(CURDIR)/$(BUILD)/flow/results/ihp-sg13g2/cfr2l/base/6_final.def:cfr2l,_release_2.2 \
  cfr1k:$(CURDIR)/$(BUILD)/flow/results/ihp-sg13g2/cfr1k/base/6_final.def:cfr1k,_release_3.2

.PHONY: picture-releases
picture-releases:
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory eco LEVEL=$(level) && ) true
	mkdir -p $(BUILD)/picture
	set -e; panels=; for entry in $(RELEASE_PICTURES); do \
	  IFS=: read -r name def label <<< "$$entry"; \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$def PICTURE_PNG=$(BUILD)/picture/$${name}_scaled.png PICTURE_SCALE=$(PICTURE_SCALE) \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/picture/$${name}_scaled.log 2>&1 \
	    || { tail -20 $(BUILD)/picture/$${name}_scaled.log; exit 1; }; \
	  convert $(BUILD)/picture/$${name}_scaled.png -background white -gravity north -splice 0x28 \
	    -font DejaVu-Sans -pointsize 18 -annotate +0+4 "$${label//_/ }" -gravity east -splice 16x0 \
	    $(BUILD)/picture/$${name}_panel.png; \
	  panels="$$panels $(BUILD)/picture/$${name}_panel.png"; \
	done; \
	convert $$panels -background white -gravity south +append +repage -colors 32 \
	  -set comment "Written by make picture-releases from the final layouts" runs/img/releases.png

# Cells and area by kind at synthesis, floorplan, placement and the end
.PHONY: area
area: $(LAYOUT_DONE)
	mkdir -p $(BUILD)/area
	python3 scripts/area_report.py --netlist $(SYNTH_NETLIST) --floorplan $(FLOORPLAN_DEF) \
	  --placed $(PLACED_DEF) --final $(FINAL_DEF) --out $(BUILD)/area/$(LEVEL).rst

# Power of the last sign-off run by kind, unit and clock gate, with the gates' and SRAMs' duties
.PHONY: power-report
power-report:
	mkdir -p $(BUILD)/power
	python3 scripts/power_report.py --instances $(SIGNOFF_OUT)/power/instances.tsv \
	  --activity $(SIGNOFF_OUT)/activity/activity.tcl --netlist $(FINAL_NETLIST) \
	  $(foreach lib,$(sort $(wildcard $(SIGNOFF_OUT)/power/macro*.lib)),--liberty $(lib)) --out $(BUILD)/power/$(LEVEL).rst

# Own checks beside sign-off, on the final layout
CHECKS_DIR ?= $(BUILD)/checks/$(LEVEL)

.PHONY: checks check-clock-nets check-clock-slew check-clock-spread check-derate check-reset-x check-scan-shift check-pins
checks: check-clock-nets check-clock-slew check-clock-spread check-derate check-reset-x check-scan-shift check-pins

check-clock-nets:
	python3 scripts/check_clock_nets.py --def $(FINAL_DEF) --report $(CHECKS_DIR)/clock_nets.txt

# Parasitics come from the last sign-off run of the final layout.
check-clock-slew:
	CLOCK_SLEW_NETLIST=$(FINAL_NETLIST) CLOCK_SLEW_SPEF=$(SIGNOFF_OUT)/parasitics CHECK_OUT=$(CHECKS_DIR)/clock_slew \
	  sta -no_init -no_splash -exit scripts/check_clock_slew.tcl

# Spread of the registers' clock arrival over the core and within each clipper lane
check-clock-spread:
	CLOCK_SPREAD_NETLIST=$(FINAL_NETLIST) CLOCK_SPREAD_SPEF=$(SIGNOFF_OUT)/parasitics CHECK_OUT=$(CHECKS_DIR)/clock_spread \
	  sta -no_init -no_splash -exit scripts/check_clock_spread.tcl

check-derate:
	python3 scripts/check_derate.py --out $(CHECKS_DIR)/derate

check-reset-x:
	SIMULATE="$(SIMULATE)" CHECK_OUT=$(CHECKS_DIR)/reset_x scripts/check_reset_x.sh $(DESIGN_FILE)

check-scan-shift:
	SIMULATE="$(SIMULATE)" python3 scripts/check_scan_shift.py --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/scan_shift

# Ports of the final layout against the level's list of release ports
PINS_LIST = flow/pins/$(LEVEL).tcl

# cfr and cfr2l keep no list: on their new netlists the ports of releases 1.4 and 2.0 left global
# routing one to 20 gcell edges over capacity (doc/integration.rst).
PINS_LEVELS = cfr1k

check-pins:
	@mkdir -p $(CHECKS_DIR)
	@if [ -z "$(filter $(LEVEL),$(PINS_LEVELS))" ]; then \
	  echo "pin check: not run on $(LEVEL), whose ports are placed anew"; \
	else \
	  test -f $(PINS_LIST) || { echo "pin check: FAIL, no list $(PINS_LIST)"; exit 1; }; \
	  PINS_DEF=$(FINAL_DEF) PINS_OUT=$(CHECKS_DIR)/pins.tcl PINS_HEADER="$$(head -1 $(PINS_LIST))" \
	    openroad -exit -no_init scripts/release_pins.tcl > $(CHECKS_DIR)/pins.log 2>&1 || { tail -5 $(CHECKS_DIR)/pins.log; exit 1; }; \
	  if diff $(PINS_LIST) $(CHECKS_DIR)/pins.tcl > $(CHECKS_DIR)/pins.diff; then \
	    echo "pin check: PASS ($$(grep -c place_pin $(PINS_LIST)) ports as listed)"; \
	  else \
	    head -6 $(CHECKS_DIR)/pins.diff; echo "pin check: FAIL, $$(grep -c '^>' $(CHECKS_DIR)/pins.diff) ports moved"; exit 1; \
	  fi; \
	fi

# The list of a release's ports, from the layout of its commit (PINS_DEF, named PINS_RELEASE)
.PHONY: release-pins
release-pins:
	test -n "$(PINS_DEF)" -a -n "$(PINS_RELEASE)" || { echo "give PINS_DEF and PINS_RELEASE"; exit 1; }
	mkdir -p flow/pins
	PINS_DEF=$(PINS_DEF) PINS_OUT=$(PINS_LIST) \
	  PINS_HEADER="# Ports of $(LEVEL) at $(PINS_RELEASE), written by make release-pins (scripts/release_pins.tcl) from its layout" \
	  openroad -exit -no_init scripts/release_pins.tcl

# Hand-off views for chip integration
include views.mk
