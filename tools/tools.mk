# Tool commands, synthesis, the equivalence check and content stamps for the other makefiles

# tool commands
SYNTH := gatesyn
PNR := laypnr
PNR_FLAGS := -no_init -no_splash -exit
# layout script runs: $(PNR_RUN) SCRIPT at $(THREADS), $(call pnr_run,N) SCRIPT at N threads
pnr_run = $(PNR) $(PNR_FLAGS) -threads $(1)
PNR_RUN = $(call pnr_run,$(THREADS))
SIM := poppy
EQCHECK := eqcheck

# content stamps
# $(eval $(call content_stamp,NAME,FILES,SETTINGS)) makes the rule for $(STAMPS)/NAME.sha, which runs on every call
# but is rewritten only when the files' contents, their list or the settings text change. A stage that depends on
# the stamp is therefore redone on a change of content, not of dates. Files that are targets are made first.
STAMPS := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(subst ','\'',$(3))'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# libraries
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLOW_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SYNTH_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)

# sources
RTL_PACKAGES := $(wildcard rtl/*_pkg.sv)
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/evaporite.v
SYNTH_SDC := constraints/func.sdc
SYNTH_SDC_FILES := $(SYNTH_SDC) constraints/interface.sdc constraints/scan_chains.sdc
SLVT_LIMIT := 0.28

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SYNTH_SDC_FILES) tools/synth.tcl $(SYNTH_LIBS),$(SLVT_LIMIT) $(LEVEL_SETTINGS)))

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@test $(words $(SLOW_CELL_LIBS)) -eq 15 || { echo "expected 15 slow-corner cell libraries under $(PLATFORM_DIR)"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC) "$(SYNTH_LIBS)" "$(RTL_FILES)" $(SLVT_LIMIT) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/groups.txt

# equivalence
# The last netlist of the layout flow against the RTL, after the layout target that writes it (EQ_STAGE).
# EQ_NETLIST=$(SYNTH_NETLIST) checks synthesis alone.
EQ_NETLIST ?= $(BUILD)/layout/2_place.v
EQ_STAGE ?= $(if $(filter $(SYNTH_NETLIST),$(EQ_NETLIST)),,place)
EQ_DIR := $(BUILD)/equivalence
EQ_BUDGET_S := 1800

.PHONY: rtl-equivalence
rtl-equivalence: $(SYNTH_NETLIST) $(EQ_STAGE)
	@test -f $(EQ_NETLIST) || { echo "$(EQ_NETLIST) is missing"; exit 1; }
	tools/equivalence.sh $(EQ_NETLIST) $(SYNTH_DIR)/hints $(EQ_DIR) $(THREADS) $(EQ_BUDGET_S) "$(SYNTH_LIBS)" $(RTL_FILES)

# simulator runs of the project's own checks
include tools/sim.mk

# Two netlists of the layout, register by register: $(call netlist_equivalence,GOLDEN,CANDIDATE,WORK_DIR)
netlist_equivalence = tools/netlist_equivalence.sh $(1) $(2) $(3) $(THREADS) $(EQ_BUDGET_S) "$(SYNTH_LIBS)"
