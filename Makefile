# cfr_top build: model, simulation, synthesis, layout and sign-off

SHELL := /bin/bash
BUILD := build

include tools/tools.mk

.PHONY: all ci model-test cases-check units bench-signoff synth place early eqcheck floorplan-check clean

all: ci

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
SIGNOFF_ONLY ?= lock,design,bench
SIGNOFF_CORES ?= 8
bench-signoff:
	signoff run signoff/cfr.toml -j $(SIGNOFF_CORES) --only $(SIGNOFF_ONLY) --out $(BUILD)/signoff/bench

# Synthesis
synth: $(SYNTH_NETLIST)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/units
