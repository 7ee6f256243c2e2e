# Hand-off views of a level's final layout, and B0's with A0's, and their check

LEVEL_NAME ?= a0
VIEWS_DIR := $(BUILD)/views
VIEWS_TOLERANCE_PS := 2
STA ?= sta
PYTHON ?= python3

ifeq ($(LEVEL_NAME),b0)
$(error LEVEL_NAME=b0 would clash with the B0 stepping, whose views come with level a0)
endif

VIEW_STEPPINGS := $(LEVEL_NAME) $(if $(filter a0,$(LEVEL_NAME)),b0)

# sources of each stepping's views
view_db_$(LEVEL_NAME) := $(LAYOUT_DIR)/5_final.odb
view_def_$(LEVEL_NAME) := $(LAYOUT_DIR)/6_final.def
view_timing_$(LEVEL_NAME) := $(LAYOUT_DIR)/timing
view_constraints_$(LEVEL_NAME) := constraints
view_db_b0 := $(B0_DIR)/6_b0.odb
view_def_b0 := $(B0_DIR)/6_b0.def
view_timing_b0 := $(B0_DIR)/timing
view_constraints_b0 := $(B0_CONSTRAINTS)

VIEW_FILES := evaporite.lef evaporite_ss.lib evaporite_ff.lib evaporite_slow.spef evaporite_fast.spef \
  evaporite.v evaporite_func.sdc evaporite_shift.sdc
VIEW_SDC_FILES := func.sdc shift.sdc interface.sdc scan_chains.sdc
VIEW_SCRIPTS := flow/settings.tcl flow/helpers.tcl flow/views.tcl flow/views_lef.tcl
VIEW_MODEL_SCRIPTS := flow/settings.tcl flow/views_paths.tcl flow/views_block.tcl flow/views_model.tcl
VIEW_CHECK_SCRIPTS := flow/settings.tcl flow/helpers.tcl flow/views_paths.tcl flow/views_block.tcl \
  flow/views_compare.tcl
# The level's own clock and targets, which its constraints read from the environment
VIEW_SETTINGS := $(strip $(LEVEL_NAME) $(CLK_PERIOD_PS) $(HOLD_UNCERTAINTY_PS) $(MAX_TRANSITION_PS))

VIEW_ENV = THREADS=$(THREADS) VIEW_DB=$(view_db_$*) VIEW_DIR=$(VIEWS_DIR)/$* VIEW_CONSTRAINTS=$(view_constraints_$*)
VIEW_TIMING_ENV = THREADS=$(THREADS) VIEW_DEF=$(view_def_$*) VIEW_SPEF=$(view_timing_$*)/final.spef \
  VIEW_CONSTRAINTS=$(view_constraints_$*) TIMING_LIBERTY_DIR=$(TIMING_LIBERTY_DIR)
VIEW_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Final timing writes its parasitics together with its summary
$(foreach stepping,$(VIEW_STEPPINGS),$(eval $(view_timing_$(stepping))/final.spef: $(view_timing_$(stepping))/timing.txt ;))

# Stamps: the database for the abstract, netlist and constraints, and final timing's reading of the block for
# the parasitics, the models and the block's side of the check
view_stamp_files = $(view_db_$(1)) $(addprefix $(view_constraints_$(1))/,$(VIEW_SDC_FILES)) $(VIEW_SCRIPTS)
view_timing_stamp_files = $(view_def_$(1)) $(view_timing_$(1))/final.spef \
  $(addprefix $(view_constraints_$(1))/,$(VIEW_SDC_FILES)) $(TIMING_LIBERTY_DIR)/libraries.txt
$(foreach stepping,$(VIEW_STEPPINGS),\
  $(eval $(call content_stamp,views_$(stepping),$(call view_stamp_files,$(stepping)),$(VIEW_SETTINGS)))\
  $(eval $(call content_stamp,view_timing_$(stepping),$(call view_timing_stamp_files,$(stepping)),$(VIEW_SETTINGS))))

.PHONY: views views-check $(addprefix views-check-,$(VIEW_STEPPINGS))

# Views reached only through the checks' pattern rules would count as intermediate and be deleted
VIEW_TARGETS := $(foreach stepping,$(VIEW_STEPPINGS),$(addprefix $(VIEWS_DIR)/$(stepping)/,$(VIEW_FILES)))
.SECONDARY: $(VIEW_TARGETS)

views: $(VIEW_TARGETS)

# abstract, constraints and netlist, from the database in the layout tool
$(VIEWS_DIR)/%/evaporite.lef: $(STAMPS)/views_%.sha
	@mkdir -p $(@D)/logs
	$(VIEW_ENV) VIEW_LEF=$@ $(PNR_RUN) -log $(@D)/logs/abstract.log flow/views_lef.tcl || { rm -f $@; exit 1; }

$(VIEWS_DIR)/%/evaporite_func.sdc $(VIEWS_DIR)/%/evaporite.v: $(STAMPS)/views_%.sha
	@mkdir -p $(@D)/logs
	$(VIEW_ENV) VIEW_MODE=func $(PNR_RUN) -log $(@D)/logs/func.log flow/views.tcl \
	  || { rm -f $(@D)/evaporite_func.sdc $(@D)/evaporite.v; exit 1; }

$(VIEWS_DIR)/%/evaporite_shift.sdc: $(STAMPS)/views_%.sha
	@mkdir -p $(@D)/logs
	$(VIEW_ENV) VIEW_MODE=shift $(PNR_RUN) -log $(@D)/logs/shift.log flow/views.tcl || { rm -f $@; exit 1; }

# parasitics: final timing's extraction, which serves both corners
$(VIEWS_DIR)/%/evaporite_slow.spef: $(STAMPS)/view_timing_%.sha
	@mkdir -p $(@D)
	cp $(view_timing_$*)/final.spef $@

$(VIEWS_DIR)/%/evaporite_fast.spef: $(STAMPS)/view_timing_%.sha
	@mkdir -p $(@D)
	cp $(view_timing_$*)/final.spef $@

# timing models, one corner a session, because with both corners loaded the fast model takes the slow
# clock-to-output
$(VIEWS_DIR)/%/evaporite_ss.lib: $(STAMPS)/view_timing_%.sha $(VIEW_MODEL_SCRIPTS)
	@mkdir -p $(@D)/logs
	$(VIEW_TIMING_ENV) VIEW_CORNER=slow VIEW_LIB=$@ $(VIEW_OPENROAD) flow/views_model.tcl > $(@D)/logs/slow.log 2>&1 \
	  || { tail -5 $(@D)/logs/slow.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/%/evaporite_ff.lib: $(STAMPS)/view_timing_%.sha $(VIEW_MODEL_SCRIPTS)
	@mkdir -p $(@D)/logs
	$(VIEW_TIMING_ENV) VIEW_CORNER=fast VIEW_LIB=$@ $(VIEW_OPENROAD) flow/views_model.tcl > $(@D)/logs/fast.log 2>&1 \
	  || { tail -5 $(@D)/logs/fast.log; rm -f $@; exit 1; }

# Port timing of the block as final timing reads it (openroad) and of the model alone (sta) at each corner
$(VIEWS_DIR)/%/check/block_slow.tsv: $(STAMPS)/view_timing_%.sha $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(VIEW_TIMING_ENV) VIEW_SIDE=block VIEW_CORNER=slow VIEW_DIR=$(VIEWS_DIR)/$* VIEW_FIGURES=$@ \
	  $(VIEW_OPENROAD) flow/views_compare.tcl > $(@D)/block_slow.log 2>&1 \
	  || { tail -5 $(@D)/block_slow.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/%/check/block_fast.tsv: $(STAMPS)/view_timing_%.sha $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(VIEW_TIMING_ENV) VIEW_SIDE=block VIEW_CORNER=fast VIEW_DIR=$(VIEWS_DIR)/$* VIEW_FIGURES=$@ \
	  $(VIEW_OPENROAD) flow/views_compare.tcl > $(@D)/block_fast.log 2>&1 \
	  || { tail -5 $(@D)/block_fast.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/%/check/model_slow.tsv: $(VIEWS_DIR)/%/evaporite_ss.lib $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	VIEW_SIDE=model VIEW_CORNER=slow VIEW_DIR=$(VIEWS_DIR)/$* VIEW_CONSTRAINTS=$(view_constraints_$*) VIEW_FIGURES=$@ \
	  $(STA) -no_init -exit flow/views_compare.tcl > $(@D)/model_slow.log 2>&1 \
	  || { tail -5 $(@D)/model_slow.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/%/check/model_fast.tsv: $(VIEWS_DIR)/%/evaporite_ff.lib $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	VIEW_SIDE=model VIEW_CORNER=fast VIEW_DIR=$(VIEWS_DIR)/$* VIEW_CONSTRAINTS=$(view_constraints_$*) VIEW_FIGURES=$@ \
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

# The comparison itself, which fails on an arc off the block's timing by more than the tolerance, parasitics
# other than final timing's, an unread view or an abstract that leaves the keep-out blocked or the die open
VIEW_CHECK_FILES := block_slow.tsv block_fast.tsv model_slow.tsv model_fast.tsv abstract.tsv \
  readback_slow_func.tsv readback_fast_func.tsv readback_slow_shift.tsv

$(addprefix views-check-,$(VIEW_STEPPINGS)): views-check-%: $(addprefix $(VIEWS_DIR)/%/check/,$(VIEW_CHECK_FILES)) \
    flow/views_compare.py
	$(PYTHON) flow/views_compare.py $(VIEWS_DIR)/$* --tolerance-ps $(VIEWS_TOLERANCE_PS) \
	  --final-spef $(view_timing_$*)/final.spef

views-check:
	@status=0; \
	for stepping in $(VIEW_STEPPINGS); do $(MAKE) --no-print-directory views-check-$$stepping || status=1; done; \
	exit $$status
