# Equivalence of the layout netlists with the RTL

# eqcheck refuses any path through a symbolic link, and build/ is one, so every folder it sees is
# resolved first. It also refuses inputs that lie in its working folder, so each run keeps its files
# one folder below EQUIV_DIR.
EQUIV_DIR := $(shell realpath -m build)/equiv/$(LEVEL)
# Hints of the synthesis run: its stages and the clock gates it made
EQUIV_STAGES := $(shell realpath -m $(SYNTH_DIR)/hints)
EQUIV_RESULTS = $(shell realpath -m build)/flow/results/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)
EQUIV_PLACED_SOURCE ?= $(EQUIV_RESULTS)/3_place.odb
EQUIV_ROUTED_SOURCE ?= $(EQUIV_RESULTS)/6_final.odb
EQUIV_THREADS ?= $(TOOL_THREADS)

# A pass takes well under a minute, so a search still open after five is a failure in CI.
EQUIV_WALL_S ?= 300

# Slow-corner Liberty of the cells and memories
EQUIV_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))' 2>/dev/null)
EQUIV_LIB_DIR := $(shell realpath -m $(PDK_ROOT)/ihp-sg13g2/libs.ref)
EQUIV_LIBS = $(EQUIV_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
equiv_comma := ,
EQUIV_LIB_LIST = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(EQUIV_LIBS)))

.PHONY: equiv-ref equiv-placed equiv-routed equiv-bad

# Reference
# The RTL ties scan_out low while the layout drives it from the chains, so the port is left out.
equiv-ref:
	mkdir -p $(EQUIV_DIR)/ref
	$(GATESYN) ref --top cfr_top $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/cfr_top.v $(SYNTH_SOURCES) \
	  > $(EQUIV_DIR)/ref/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref/ref.log; exit 1; }

# Netlist of a layout: $(call equiv_netlist,SOURCE,RUN)
define equiv_netlist
@test -f $(1) || { echo "$(1) is missing"; exit 1; }
mkdir -p $(EQUIV_DIR)/$(2)
EQUIV_SOURCE=$(1) EQUIV_MACROS="$(EQUIV_MACROS)" \
  EQUIV_NETLIST=$(EQUIV_DIR)/$(2)/cfr_top.v EQUIV_NETLIST_NOSCAN=$(EQUIV_DIR)/$(2)/cfr_top_noscan.v \
  $(LAYPNR) -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/$(2)/netlist.log 2>&1 \
  || { tail -20 $(EQUIV_DIR)/$(2)/netlist.log; exit 1; }
endef

# Job and run: $(call equiv_run,RUN,NETLIST)
# The exit code and seconds go to RUN/exit.txt for the caller to judge.
define equiv_run
sed -e 's|@NETLIST@|$(2)|' -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e 's|@STAGES@|$(EQUIV_STAGES)|' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' -e 's|@RUN@|$(1)|' \
  tools/equiv_job.yaml.in > $(EQUIV_DIR)/$(1)/job.yaml
@cd $(EQUIV_DIR) && start=$$(date +%s) && status=0 && \
  { $(PROVE) $(1)/job.yaml > $(1)/eqcheck.out 2>&1 || status=$$?; } && \
  echo "$$status $$(( $$(date +%s) - start ))" > $(1)/exit.txt && \
  grep -h "Verdict:" $(1)/eqcheck.out | tail -1 | sed 's/.*Verdict:/Verdict:/' && \
  echo "equivalence $(1): exit $$status after $$(cut -d' ' -f2 $(1)/exit.txt) s"
endef

# Only exit 0 is a pass. An unfinished search (2) can hide a real difference.
equiv_passed = test "$$(cut -d' ' -f1 $(EQUIV_DIR)/$(1)/exit.txt)" = 0

# Placed design
equiv-placed: equiv-ref
	$(call equiv_netlist,$(EQUIV_PLACED_SOURCE),placed)
	$(call equiv_run,placed,placed/cfr_top_noscan.v)
	@$(call equiv_passed,placed)

# Routed design
equiv-routed: equiv-ref
	$(call equiv_netlist,$(EQUIV_ROUTED_SOURCE),routed)
	$(call equiv_run,routed,routed/cfr_top_noscan.v)
	@$(call equiv_passed,routed)

# Placed design with one gate changed, which must not pass
# A difference (1) or an unfinished search (2) both count as caught. A refused input (3 to 5)
# fails the target, because the run then proves nothing about the check.
equiv-bad: equiv-ref
	$(call equiv_netlist,$(EQUIV_PLACED_SOURCE),bad)
	python3 tests/cases/equiv/make_bad_netlist.py $(EQUIV_DIR)/bad/cfr_top_noscan.v $(EQUIV_DIR)/bad/cfr_top_bad.v
	$(call equiv_run,bad,bad/cfr_top_bad.v)
	@status=$$(cut -d' ' -f1 $(EQUIV_DIR)/bad/exit.txt); \
	  if [ $$status = 1 ] || [ $$status = 2 ]; then echo "bad netlist rejected"; \
	  else echo "bad netlist not rejected (exit $$status)"; exit 1; fi
