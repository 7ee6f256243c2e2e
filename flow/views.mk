# Hand-off views of A0 and B0 from their final databases, and their check

VIEWS_DIR := $(BUILD)/views
VIEWS_A0_DB ?= $(LAYOUT_DIR)/5_final.odb
VIEWS_B0_DB ?= $(B0_DIR)/6_b0.odb
VIEWS_A0_CONSTRAINTS ?= constraints
VIEWS_B0_CONSTRAINTS ?= $(B0_CONSTRAINTS)
VIEWS_TOLERANCE_PS := 2
STA ?= sta
PYTHON ?= python3

VIEW_STEPPINGS := a0 b0
VIEW_FILES := evaporite.lef evaporite_ss.lib evaporite_ff.lib evaporite_slow.spef evaporite_fast.spef \
  evaporite.v evaporite_func.sdc evaporite_shift.sdc
VIEW_SDC_FILES := func.sdc shift.sdc interface.sdc scan_chains.sdc
VIEW_SCRIPTS := flow/settings.tcl flow/helpers.tcl flow/views.tcl flow/views_lef.tcl flow/views_paths.tcl
VIEW_CHECK_SCRIPTS := flow/settings.tcl flow/helpers.tcl flow/views_paths.tcl flow/views_compare.tcl

view_db_a0 = $(VIEWS_A0_DB)
view_db_b0 = $(VIEWS_B0_DB)
view_constraints_a0 = $(VIEWS_A0_CONSTRAINTS)
view_constraints_b0 = $(VIEWS_B0_CONSTRAINTS)
VIEW_ENV = THREADS=$(THREADS) VIEW_DB=$(view_db_$*) VIEW_DIR=$(VIEWS_DIR)/$* VIEW_CONSTRAINTS=$(view_constraints_$*)

$(foreach stepping,$(VIEW_STEPPINGS),$(eval $(call content_stamp,views_$(stepping),\
  $(view_db_$(stepping)) $(addprefix $(view_constraints_$(stepping))/,$(VIEW_SDC_FILES)) $(VIEW_SCRIPTS),)))

.PHONY: views views-check $(addprefix views-check-,$(VIEW_STEPPINGS))

# Views reached only through the checks' pattern rules would count as intermediate and be deleted
VIEW_TARGETS := $(foreach stepping,$(VIEW_STEPPINGS),$(addprefix $(VIEWS_DIR)/$(stepping)/,$(VIEW_FILES)))
.SECONDARY: $(VIEW_TARGETS)

views: $(VIEW_TARGETS)

# views
$(VIEWS_DIR)/%/evaporite.lef: $(STAMPS)/views_%.sha
	@mkdir -p $(@D)/logs
	$(VIEW_ENV) VIEW_LEF=$@ $(LAYOUT_TOOL) -threads $(THREADS) -log $(@D)/logs/abstract.log flow/views_lef.tcl \
	  || { rm -f $@; exit 1; }

$(VIEWS_DIR)/%/evaporite_ss.lib $(VIEWS_DIR)/%/evaporite_slow.spef: $(STAMPS)/views_%.sha
	@mkdir -p $(@D)/logs
	$(VIEW_ENV) VIEW_CORNER=slow $(LAYOUT_TOOL) -threads $(THREADS) -log $(@D)/logs/slow.log flow/views.tcl \
	  || { rm -f $(@D)/evaporite_ss.lib $(@D)/evaporite_slow.spef; exit 1; }

$(VIEWS_DIR)/%/evaporite_ff.lib $(VIEWS_DIR)/%/evaporite_fast.spef: $(STAMPS)/views_%.sha
	@mkdir -p $(@D)/logs
	$(VIEW_ENV) VIEW_CORNER=fast $(LAYOUT_TOOL) -threads $(THREADS) -log $(@D)/logs/fast.log flow/views.tcl \
	  || { rm -f $(@D)/evaporite_ff.lib $(@D)/evaporite_fast.spef; exit 1; }

$(VIEWS_DIR)/%/evaporite_func.sdc $(VIEWS_DIR)/%/evaporite.v: $(STAMPS)/views_%.sha
	@mkdir -p $(@D)/logs
	$(VIEW_ENV) VIEW_MODE=func $(LAYOUT_TOOL) -threads $(THREADS) -log $(@D)/logs/func.log flow/views.tcl \
	  || { rm -f $(@D)/evaporite_func.sdc $(@D)/evaporite.v; exit 1; }

$(VIEWS_DIR)/%/evaporite_shift.sdc: $(STAMPS)/views_%.sha
	@mkdir -p $(@D)/logs
	$(VIEW_ENV) VIEW_MODE=shift $(LAYOUT_TOOL) -threads $(THREADS) -log $(@D)/logs/shift.log flow/views.tcl \
	  || { rm -f $@; exit 1; }

# Port timing of the block (layout tool, database) and of the model (sta, Liberty alone) at each corner
$(VIEWS_DIR)/%/check/block_slow.tsv: $(VIEWS_DIR)/%/evaporite_slow.spef $(STAMPS)/views_%.sha $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_SIDE=block VIEW_CORNER=slow VIEW_FIGURES=$@ \
	  $(LAYOUT_TOOL) -threads $(THREADS) -log $(@D)/block_slow.log flow/views_compare.tcl || { rm -f $@; exit 1; }

$(VIEWS_DIR)/%/check/block_fast.tsv: $(VIEWS_DIR)/%/evaporite_fast.spef $(STAMPS)/views_%.sha $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_SIDE=block VIEW_CORNER=fast VIEW_FIGURES=$@ \
	  $(LAYOUT_TOOL) -threads $(THREADS) -log $(@D)/block_fast.log flow/views_compare.tcl || { rm -f $@; exit 1; }

$(VIEWS_DIR)/%/check/model_slow.tsv: $(VIEWS_DIR)/%/evaporite_ss.lib $(STAMPS)/views_%.sha $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_SIDE=model VIEW_CORNER=slow VIEW_FIGURES=$@ \
	  $(STA) -no_init -exit flow/views_compare.tcl > $(@D)/model_slow.log 2>&1 \
	  || { tail -5 $(@D)/model_slow.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/%/check/model_fast.tsv: $(VIEWS_DIR)/%/evaporite_ff.lib $(STAMPS)/views_%.sha $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_SIDE=model VIEW_CORNER=fast VIEW_FIGURES=$@ \
	  $(STA) -no_init -exit flow/views_compare.tcl > $(@D)/model_fast.log 2>&1 \
	  || { tail -5 $(@D)/model_fast.log; rm -f $@; exit 1; }

# Read-back by the open tools: the abstract in openroad, netlist, parasitics and constraints in sta
$(VIEWS_DIR)/%/check/abstract.tsv: $(VIEWS_DIR)/%/evaporite.lef flow/views_readback.tcl
	@mkdir -p $(@D)
	VIEW_READ=abstract VIEW_DIR=$(VIEWS_DIR)/$* VIEW_FIGURES=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/views_readback.tcl > $(@D)/abstract.log 2>&1 \
	  || { tail -5 $(@D)/abstract.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/%/check/readback_slow_func.tsv: $(VIEWS_DIR)/%/evaporite.v $(VIEWS_DIR)/%/evaporite_func.sdc \
    $(VIEWS_DIR)/%/evaporite_slow.spef flow/views_readback.tcl
	@mkdir -p $(@D)
	VIEW_READ=timing VIEW_CORNER=slow VIEW_MODE=func VIEW_DIR=$(VIEWS_DIR)/$* VIEW_FIGURES=$@ \
	  $(STA) -no_init -exit flow/views_readback.tcl > $(@D)/readback_slow_func.log 2>&1 \
	  || { tail -5 $(@D)/readback_slow_func.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/%/check/readback_fast_func.tsv: $(VIEWS_DIR)/%/evaporite.v $(VIEWS_DIR)/%/evaporite_func.sdc \
    $(VIEWS_DIR)/%/evaporite_fast.spef flow/views_readback.tcl
	@mkdir -p $(@D)
	VIEW_READ=timing VIEW_CORNER=fast VIEW_MODE=func VIEW_DIR=$(VIEWS_DIR)/$* VIEW_FIGURES=$@ \
	  $(STA) -no_init -exit flow/views_readback.tcl > $(@D)/readback_fast_func.log 2>&1 \
	  || { tail -5 $(@D)/readback_fast_func.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/%/check/readback_slow_shift.tsv: $(VIEWS_DIR)/%/evaporite.v $(VIEWS_DIR)/%/evaporite_shift.sdc \
    $(VIEWS_DIR)/%/evaporite_slow.spef flow/views_readback.tcl
	@mkdir -p $(@D)
	VIEW_READ=timing VIEW_CORNER=slow VIEW_MODE=shift VIEW_DIR=$(VIEWS_DIR)/$* VIEW_FIGURES=$@ \
	  $(STA) -no_init -exit flow/views_readback.tcl > $(@D)/readback_slow_shift.log 2>&1 \
	  || { tail -5 $(@D)/readback_slow_shift.log; rm -f $@; exit 1; }

# The comparison itself, which fails on an arc off the block's timing by more than the tolerance, an unread view
# or an abstract that leaves the keep-out blocked or the die open
VIEW_CHECK_FILES := block_slow.tsv block_fast.tsv model_slow.tsv model_fast.tsv abstract.tsv \
  readback_slow_func.tsv readback_fast_func.tsv readback_slow_shift.tsv

$(addprefix views-check-,$(VIEW_STEPPINGS)): views-check-%: $(addprefix $(VIEWS_DIR)/%/check/,$(VIEW_CHECK_FILES)) \
    flow/views_compare.py
	$(PYTHON) flow/views_compare.py $(VIEWS_DIR)/$* --tolerance-ps $(VIEWS_TOLERANCE_PS)

views-check:
	@status=0; \
	for stepping in $(VIEW_STEPPINGS); do $(MAKE) --no-print-directory views-check-$$stepping || status=1; done; \
	exit $$status
