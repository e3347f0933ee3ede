# Hand-off views of cfr_top for the chip integrator, from the routed layout

VIEWS_DIR = $(BUILD)/views/$(LEVEL)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_COMPARE = $(VIEWS_WORK)/compare
VIEWS_CAUSES = $(VIEWS_WORK)/causes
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

VIEWS_NAMES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_LIBS = $(foreach name,$(VIEWS_NAMES),$(VIEWS_DIR)/cfr_top_$(name).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cfr_top_$(corner).spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/cfr_top_$(mode).sdc)
VIEWS_PROBES = probe probe_recovery probe_margin
VIEWS_CHECKS = $(VIEWS_WORK)/check_lef.txt $(VIEWS_WORK)/check_liberty.txt \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/check_sdc_$(mode).txt) $(VIEWS_WORK)/check_spares.txt \
  $(foreach name,$(VIEWS_NAMES),$(VIEWS_WORK)/check_timing_$(name).txt) \
  $(foreach probe,$(VIEWS_PROBES),$(VIEWS_WORK)/check_timing_$(probe).txt)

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

# Timing, one mode and corner a session
# write_timing_model counts an input's driving cell into every arc, so the views are written from a
# copy of the constraints without it.
$(VIEWS_WORK)/cfr_views.sdc: constraints/cfr.sdc
	mkdir -p $(VIEWS_WORK)
	sed '/^\s*set_driving_cell/d' $< > $@

view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

.SECONDEXPANSION:
$(VIEWS_WORK)/written/cfr_top_%.lib: $$(VIEWS_DIR)/cfr_top_$$(call view_corner,$$*).spef $(VIEWS_WORK)/cfr_views.sdc \
    flow/views/liberty.tcl
	mkdir -p $(@D)
	VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) VIEW_LIB_OUT=$(abspath $@) $(VIEWS_SESSION) \
	  RUN_SCRIPT=$(CURDIR)/flow/views/liberty.tcl RUN_LOG_NAME_STEM=liberty_$* > /dev/null \
	  || { tail -30 $(VIEWS_WORK)/logs/liberty_$*.log; exit 1; }

# Each view gets the port-check margins that their causes call for, measured on the routed block at
# the view's mode and corner (see the causes below). The comparison with flat timing then judges the
# margined view, and no margin is read from it.
$(VIEWS_DIR)/cfr_top_%.lib: $(VIEWS_WORK)/written/cfr_top_%.lib $(VIEWS_CAUSES)/%_tables.tsv \
    $(VIEWS_CAUSES)/%_derate.tsv scripts/view_margin.py
	python3 scripts/view_margin.py --lib $< --causes $(word 2,$^) --aging-as-derate $(word 3,$^) \
	  --name $(LEVEL)_$* --table $(VIEWS_WORK)/margins_$*.tsv --out $@ > $(VIEWS_WORK)/margins_$*.txt \
	  || { cat $(VIEWS_WORK)/margins_$*.txt; exit 1; }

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

# Views against flat timing
# Each view and the routed block it stands for are timed at their ports under the mode's
# constraints: first as the view is written, then under the chip's derate against the block's own.
VIEW_INPUT_TRANSITION ?= 0.1
VIEW_OUTPUT_LOAD ?= 0.020
VIEW_CHIP_LATE ?= 1.05
VIEW_CHIP_EARLY ?= 0.95
view_timing_session = VIEW_INPUT_TRANSITION=$(VIEW_INPUT_TRANSITION) VIEW_OUTPUT_LOAD=$(VIEW_OUTPUT_LOAD) \
  VIEW_CHIP_LATE=$(VIEW_CHIP_LATE) VIEW_CHIP_EARLY=$(VIEW_CHIP_EARLY) VIEW_MODE=$(call view_mode,$(1)) \
  VIEW_CORNER=$(call view_corner,$(1)) $(VIEWS_SESSION) OPENROAD_EXE=$(shell command -v sta) \
  RUN_SCRIPT=$(CURDIR)/flow/views/$(or $(2),compare).tcl
VIEW_TIMING_INPUTS = $(VIEWS_DIR)/cfr_top.v $(VIEWS_SDCS) flow/views/compare.tcl flow/views/harness.tcl

$(VIEWS_COMPARE)/%_flat_bare.tsv $(VIEWS_COMPARE)/%_flat_derated.tsv: \
    $$(VIEWS_DIR)/cfr_top_$$(call view_corner,$$*).spef $(VIEWS_WORK)/written/cfr_top_%.lib $(VIEW_TIMING_INPUTS)
	for setting in bare derated; do \
	  VIEW_SIDE=flat_$$setting VIEW_TIMING_OUT=$(abspath $(VIEWS_COMPARE))/$*_flat_$$setting.tsv $(call view_timing_session,$*) \
	    RUN_LOG_NAME_STEM=compare_$*_flat_$$setting > /dev/null \
	    || { tail -30 $(VIEWS_WORK)/logs/compare_$*_flat_$$setting.log; exit 1; }; \
	done

$(VIEWS_COMPARE)/%_view.tsv: $(VIEWS_DIR)/cfr_top_%.lib $(VIEW_TIMING_INPUTS)
	VIEW_SIDE=view VIEW_LIB=$(abspath $<) VIEW_TIMING_OUT=$(abspath $@) $(call view_timing_session,$*) \
	  RUN_LOG_NAME_STEM=compare_$*_view > /dev/null || { tail -30 $(VIEWS_WORK)/logs/compare_$*_view.log; exit 1; }

# Causes of the margins, in sessions of their own: each input check's worst slack with the aging in
# the delay tables (as the view is written) and as a derate (as sign-off applies it), and the clock
# latency that a bound from an input ignores
$(VIEWS_CAUSES)/%_tables.tsv $(VIEWS_CAUSES)/%_derate.tsv: \
    $$(VIEWS_DIR)/cfr_top_$$(call view_corner,$$*).spef $(VIEWS_WORK)/written/cfr_top_%.lib $(VIEWS_DIR)/cfr_top.v \
    $(VIEWS_SDCS) flow/views/causes.tcl flow/views/harness.tcl
	for side in tables derate; do \
	  VIEW_CAUSE_SIDE=$$side VIEW_CAUSE_OUT=$(abspath $(VIEWS_CAUSES))/$*_$$side.tsv $(call view_timing_session,$*,causes) \
	    RUN_LOG_NAME_STEM=causes_$*_$$side > /dev/null \
	    || { tail -30 $(VIEWS_WORK)/logs/causes_$*_$$side.log; exit 1; }; \
	done

.SECONDARY: $(foreach name,$(VIEWS_NAMES),$(VIEWS_WORK)/written/cfr_top_$(name).lib \
  $(foreach file,view flat_bare flat_derated,$(VIEWS_COMPARE)/$(name)_$(file).tsv) \
  $(foreach side,tables derate,$(VIEWS_CAUSES)/$(name)_$(side).tsv))

$(VIEWS_WORK)/check_timing_%.txt: $(VIEWS_COMPARE)/%_view.tsv $(VIEWS_COMPARE)/%_flat_bare.tsv \
    $(VIEWS_COMPARE)/%_flat_derated.tsv scripts/view_timing.py
	cp $(VIEWS_WORK)/margins_$*.txt $@
	python3 scripts/view_timing.py --view $< --flat $(word 2,$^) --flat $(word 3,$^) --name $(LEVEL)_$* \
	  --table $(VIEWS_COMPARE)/$*_ports.tsv >> $@ || { cat $@; exit 1; }

# The comparison seen failing, on copies of one view:
# - probe: the final view with one port's setup moved 100 ps early
# - probe_recovery: the view as written with a reset pin's recovery 50 ps more optimistic than its
#   cause gives, margined from the causes as every view is
# - probe_margin: a reset pin's margin 100 ps larger than its cause, which must fail on pessimism
VIEW_PROBE ?= func_typ
VIEW_PROBE_PORT ?= frm_valid
VIEW_PROBE_RECOVERY_PORT ?= core_rst_n
VIEW_PROBE_MARGIN_PORT ?= reg_rst_n
VIEW_PROBE_DIR = $(VIEWS_WORK)/probe
VIEW_PROBE_LIB = $(VIEWS_DIR)/cfr_top_$(VIEW_PROBE).lib
VIEW_PROBE_WRITTEN = $(VIEWS_WORK)/written/cfr_top_$(VIEW_PROBE).lib
VIEW_PROBE_CAUSES = --causes $(VIEWS_CAUSES)/$(VIEW_PROBE)_tables.tsv --aging-as-derate $(VIEWS_CAUSES)/$(VIEW_PROBE)_derate.tsv
VIEW_PROBE_INPUTS = $(VIEW_PROBE_LIB) $(VIEW_PROBE_WRITTEN) $(VIEWS_CAUSES)/$(VIEW_PROBE)_tables.tsv \
  $(VIEWS_CAUSES)/$(VIEW_PROBE)_derate.tsv $(VIEWS_COMPARE)/$(VIEW_PROBE)_flat_bare.tsv \
  $(VIEWS_COMPARE)/$(VIEW_PROBE)_flat_derated.tsv scripts/view_margin.py scripts/view_timing.py $(VIEW_TIMING_INPUTS)

# A probe's view against the flat block, which passes only where the comparison fails and names the
# port's setup in the setting and direction given (arguments: probe, port, setting, direction, change)
define view_probe
VIEW_SIDE=view VIEW_LIB=$(abspath $(VIEW_PROBE_DIR))/$(1).lib VIEW_TIMING_OUT=$(abspath $(VIEW_PROBE_DIR))/$(1)_view.tsv \
  $(call view_timing_session,$(VIEW_PROBE)) RUN_LOG_NAME_STEM=compare_$(1) > /dev/null \
  || { tail -30 $(VIEWS_WORK)/logs/compare_$(1).log; exit 1; }
if python3 scripts/view_timing.py --view $(VIEW_PROBE_DIR)/$(1)_view.tsv --flat $(VIEWS_COMPARE)/$(VIEW_PROBE)_flat_bare.tsv \
    --flat $(VIEWS_COMPARE)/$(VIEW_PROBE)_flat_derated.tsv --name $(1)_$(VIEW_PROBE) --table $(VIEW_PROBE_DIR)/$(1)_ports.tsv >> $@; then \
  echo "VIEW TIMING PROBE FAILED: the check passed a view with $(5)" >> $@; cat $@; exit 1; \
fi
grep -q "$(3) $(2) setup_slack: .* $(4) by" $@ \
  || { echo "VIEW TIMING PROBE FAILED: the check did not find $(2)'s setup $(4)" >> $@; cat $@; exit 1; }
echo "VIEW TIMING PROBE PASSED: the check failed the view with $(5)" >> $@
endef

$(VIEWS_WORK)/check_timing_probe.txt: $(VIEW_PROBE_INPUTS)
	mkdir -p $(VIEW_PROBE_DIR)
	python3 scripts/view_margin.py --lib $(VIEW_PROBE_LIB) --shift $(VIEW_PROBE_PORT) setup_slack -0.100 \
	  --out $(VIEW_PROBE_DIR)/probe.lib > $@
	$(call view_probe,probe,$(VIEW_PROBE_PORT),bare,optimistic,$(VIEW_PROBE_PORT)'s setup moved by 100 ps)

$(VIEWS_WORK)/check_timing_probe_recovery.txt: $(VIEW_PROBE_INPUTS)
	mkdir -p $(VIEW_PROBE_DIR)
	python3 scripts/view_margin.py --lib $(VIEW_PROBE_WRITTEN) --shift $(VIEW_PROBE_RECOVERY_PORT) setup_slack -0.050 \
	  --out $(VIEW_PROBE_DIR)/probe_recovery_written.lib > $@
	python3 scripts/view_margin.py --lib $(VIEW_PROBE_DIR)/probe_recovery_written.lib $(VIEW_PROBE_CAUSES) \
	  --out $(VIEW_PROBE_DIR)/probe_recovery.lib >> $@
	$(call view_probe,probe_recovery,$(VIEW_PROBE_RECOVERY_PORT),bare,optimistic,$(VIEW_PROBE_RECOVERY_PORT)'s recovery written 50 ps optimistic)

$(VIEWS_WORK)/check_timing_probe_margin.txt: $(VIEW_PROBE_INPUTS)
	mkdir -p $(VIEW_PROBE_DIR)
	python3 scripts/view_margin.py --lib $(VIEW_PROBE_WRITTEN) $(VIEW_PROBE_CAUSES) \
	  --shift $(VIEW_PROBE_MARGIN_PORT) setup_slack 0.100 --out $(VIEW_PROBE_DIR)/probe_margin.lib > $@
	$(call view_probe,probe_margin,$(VIEW_PROBE_MARGIN_PORT),bare,pessimistic,$(VIEW_PROBE_MARGIN_PORT)'s margin 100 ps above its cause)
