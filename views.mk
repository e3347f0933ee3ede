# Hand-off views of cfr_top for the chip integrator, from the routed layout

VIEWS_DIR = $(BUILD)/views/$(LEVEL)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_SOURCE ?= $(FLOW_RESULTS)
VIEWS_CORES ?= 2
VIEWS_LAYOUT ?= $(STAMPS)/eco.done
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift

# The slow role's late cell derate in the constraints is 1.113, which is 5% on-chip variation times
# 6% aging. The slow view carries the aging alone, and the chip adds its own variation.
VIEWS_AGING = 1.06

VIEWS_ENV = VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
  VIEWS_SOURCE=$(abspath $(VIEWS_SOURCE)) VIEWS_AGING=$(VIEWS_AGING)

# A session runs a script in the flow's environment (libraries, LEFs, rules), with the layout tool
# unless OPENROAD_EXE names another.
VIEWS_SESSION = $(VIEWS_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk CFR_LEVEL=$(LEVEL) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(VIEWS_CORES) \
  $(LAYOUT_TOOL_VARS) LOG_DIR=$(abspath $(VIEWS_WORK)/logs) run

VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cfr_top_$(corner).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cfr_top_$(corner).spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/cfr_top_$(mode).sdc)
VIEWS_CHECKS = $(VIEWS_WORK)/check_lef.txt $(VIEWS_WORK)/check_liberty.txt \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/check_sdc_$(mode).txt) $(VIEWS_WORK)/check_spares.txt

.PHONY: views views-check

views: $(VIEWS_DIR)/cfr_top.gds $(VIEWS_SDCS) $(VIEWS_DIR)/cfr_top_spares.tsv $(VIEWS_CHECKS)
	@grep -h "PASSED" $(VIEWS_CHECKS)
	@ls -l $(VIEWS_DIR)/cfr_top*

views-check: $(VIEWS_CHECKS)

# Layout
$(VIEWS_DIR)/cfr_top.gds: $(VIEWS_LAYOUT)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_SOURCE)/6_final.gds $@

# Netlist, parasitics and abstract
$(VIEWS_DIR)/cfr_top.v $(VIEWS_DIR)/cfr_top.lef $(VIEWS_SPEFS) &: \
    $(VIEWS_LAYOUT) flow/views/layout.tcl flow/plan.tcl
	mkdir -p $(VIEWS_WORK)/logs
	$(VIEWS_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views/layout.tcl RUN_LOG_NAME_STEM=layout > /dev/null \
	  || { tail -30 $(VIEWS_WORK)/logs/layout.log; exit 1; }

# Timing, one corner a session
# write_timing_model counts an input's driving cell into every arc, so the views are written from a
# copy of the constraints without it.
$(VIEWS_WORK)/cfr_views.sdc: constraints/cfr.sdc
	mkdir -p $(VIEWS_WORK)
	sed '/^\s*set_driving_cell/d' $< > $@

$(VIEWS_DIR)/cfr_top_%.lib: $(VIEWS_DIR)/cfr_top_%.spef $(VIEWS_WORK)/cfr_views.sdc flow/views/liberty.tcl
	VIEW_CORNER=$* $(VIEWS_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views/liberty.tcl RUN_LOG_NAME_STEM=liberty_$* > /dev/null \
	  || { tail -30 $(VIEWS_WORK)/logs/liberty_$*.log; exit 1; }

# Constraints for the integrator, one file a mode
# The layout tool's SDC writer leaves the path exceptions out, so OpenROAD writes these.
$(VIEWS_DIR)/cfr_top_%.sdc: $(VIEWS_DIR)/cfr_top.v constraints/cfr.sdc flow/views/sdc.tcl
	VIEW_MODE=$* $(VIEWS_SESSION) OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(CURDIR)/flow/views/sdc.tcl \
	  RUN_LOG_NAME_STEM=sdc_$* > /dev/null || { tail -30 $(VIEWS_WORK)/logs/sdc_$*.log; exit 1; }

# Checks
$(VIEWS_WORK)/check_lef.txt: $(VIEWS_DIR)/cfr_top.lef $(VIEWS_DIR)/cfr_top.v flow/views/check_lef.tcl
	$(VIEWS_SESSION) OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(CURDIR)/flow/views/check_lef.tcl \
	  RUN_LOG_NAME_STEM=check_lef > /dev/null || { tail -30 $(VIEWS_WORK)/logs/check_lef.log; exit 1; }
	grep -v "^\[\|^(" $(VIEWS_WORK)/logs/check_lef.log > $@

$(VIEWS_WORK)/check_liberty.txt: $(VIEWS_LIBS) $(VIEWS_DIR)/cfr_top.v flow/views/check_liberty.tcl
	$(VIEWS_ENV) sta -no_init -no_splash -exit flow/views/check_liberty.tcl > $(VIEWS_WORK)/logs/check_liberty.log 2>&1 \
	  || { tail -30 $(VIEWS_WORK)/logs/check_liberty.log; exit 1; }
	grep -v "^Warning\|^\[" $(VIEWS_WORK)/logs/check_liberty.log > $@

$(VIEWS_WORK)/check_sdc_%.txt: $(VIEWS_DIR)/cfr_top_%.sdc $(VIEWS_DIR)/cfr_top.v flow/views/check_sdc.tcl
	VIEW_MODE=$* VIEW_SDC=$(abspath $<) VIEW_NETLIST=$(abspath $(VIEWS_DIR)/cfr_top.v) VIEW_TOP=cfr_top \
	  $(VIEWS_SESSION) OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(CURDIR)/flow/views/check_sdc.tcl \
	  RUN_LOG_NAME_STEM=check_sdc_$* > /dev/null || { tail -30 $(VIEWS_WORK)/logs/check_sdc_$*.log; exit 1; }
	grep -v "^\[\|^(" $(VIEWS_WORK)/logs/check_sdc_$*.log > $@

# Spare cells: every spare of the final layout, read back against it
SPARE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_CHECK_FLAGS ?=
# An ECO layout's change list, which names the spares it renames
SPARE_LIST_FLAGS ?=

$(VIEWS_DIR)/cfr_top_spares.tsv: $(VIEWS_LAYOUT) scripts/spare_list.py scripts/lefdef.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/spare_list.py write --def $(VIEWS_SOURCE)/6_final.def --out $@ --lef $(SPARE_LEFS) $(SPARE_LIST_FLAGS)

$(VIEWS_WORK)/check_spares.txt: $(VIEWS_DIR)/cfr_top_spares.tsv
	mkdir -p $(VIEWS_WORK)
	python3 scripts/spare_list.py check --def $(VIEWS_SOURCE)/6_final.def --list $< --lef $(SPARE_LEFS) \
	  $(SPARE_LIST_FLAGS) $(SPARE_CHECK_FLAGS) > $@ || { cat $@; exit 1; }
