# Synthesis, layout, simulation and equivalence tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
export TOOL_THREADS ?= 4

# Synthesis
SYNTH_DIR ?= build/synth/$(LEVEL)
SYNTH_NETLIST := $(SYNTH_DIR)/cfr_top.v
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)

# The stamp moves only when the sources' content changes (see the Makefile).
$(SYNTH_NETLIST): $(STAMPS)/synth.stamp
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(DESIGN_FILE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# Synthesis with the units kept apart, for the area by unit in the run records
.PHONY: synth-units
synth-units:
	mkdir -p build/synth_units/$(LEVEL)
	SYNTH_UNITS=1 $(GATESYN) tools/synth.tcl build/synth_units/$(LEVEL) $(DESIGN_FILE) > build/synth_units/$(LEVEL)/synth.log 2>&1 \
	  || (tail -20 build/synth_units/$(LEVEL)/synth.log; exit 1)
	python3 scripts/unit_cells.py build/synth_units/$(LEVEL)/units.txt

# Layout: the stock flow runs with the place-and-route tool in place of openroad
LAYOUT_TOOL_VARS = OPENROAD_EXE=$(shell command -v $(LAYPNR)) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

# Simulation and equivalence
SIMULATE = $(POPPY) sim
PROVE = $(EQCHECK) --config

# Testbench runs by file list (LIST) and top (TOP); a probe run stops at its first error
BENCH_SIMULATE = $(SIMULATE) -f LIST --top TOP --seed 1
PROBE_SIMULATE = $(SIMULATE) --stop-after-errors 1 -f LIST --top TOP --seed 1

# Equivalence of the layout netlists
include tools/equiv.mk
