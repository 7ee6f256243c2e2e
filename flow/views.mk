# Hand-off views of a level's final layout, and B0's with A0's, and their check

LEVEL_NAME ?= a0
VIEWS_DIR := $(BUILD)/views
VIEWS_TOLERANCE_PS := 2
VIEWS_FLAT_TOLERANCE_PS := 0.5
# A model may read a port's slack in a top at most this much better and this much worse than the flat block. Within
# the block's transition limit the inputs read at most 0.93 ps worse than flat, where the lumped late capacitance
# slows the top's register a little more than the flat net does.
VIEWS_TOP_OPTIMISM_PS := 1
VIEWS_TOP_PESSIMISM_PS := 2
STA ?= sta
PYTHON ?= python3
# Sessions side by side in make views and make views-check, each at THREADS
VIEW_JOBS ?= 8

# Model tables over the transition at the data and clock pins (ps) and the load of the outputs (fF), and the points
# at which the check compares them with the block, in the tables and between their points
VIEW_TRANSITIONS := 10 30 50 80 110
VIEW_LOADS := 1 2.5 5 10 20 40 80
VIEW_CHECK_TRANSITIONS := 30 90
VIEW_CHECK_LOADS := 5 10 30
# Cases of the small top that the models are timed in: the driver of the block's inputs, at the pins or on a wire
VIEW_TOP_DRIVERS := register weak strong
VIEW_TOP_CASES := register weak_wire strong_wire
# The register at the pin and the BUFx4 on the wire give some input nets an edge beyond the block's transition limit
# at SS. A chip's timer flags such a pin at the model's max_transition, so in these cases the check lists those ports
# and leaves them out. Any other case fails on such a pin.
VIEW_TOP_RANGE_CASES := register weak_wire

ifeq ($(LEVEL_NAME),b0)
$(error LEVEL_NAME=b0 would clash with the B0 stepping, whose views come with level a0)
endif

VIEW_STEPPINGS := $(LEVEL_NAME) $(if $(filter a0,$(LEVEL_NAME)),b0 b1)

# sources of each stepping's views
view_db_$(LEVEL_NAME) := $(LAYOUT_DIR)/5_final.odb
view_def_$(LEVEL_NAME) := $(LAYOUT_DIR)/6_final.def
view_timing_$(LEVEL_NAME) := $(LAYOUT_DIR)/timing
view_constraints_$(LEVEL_NAME) := constraints
view_db_b0 := $(B0_DIR)/6_b0.odb
view_def_b0 := $(B0_DIR)/6_b0.def
view_timing_b0 := $(B0_DIR)/timing
view_constraints_b0 := $(B0_CONSTRAINTS)
view_db_b1 := $(B1_DIR)/6_b1.odb
view_def_b1 := $(B1_DIR)/6_b1.def
view_timing_b1 := $(B1_DIR)/timing
view_constraints_b1 := $(B0_CONSTRAINTS)

VIEW_MODES := func shift
view_tag_slow := ss
view_tag_fast := ff
VIEW_SDC_VIEWS := $(foreach mode,$(VIEW_MODES),evaporite_$(mode)_ss.sdc evaporite_$(mode)_ff.sdc)
VIEW_FILES := evaporite_ss.lib evaporite_ff.lib $(VIEW_SDC_VIEWS) evaporite.lef evaporite.v evaporite_slow.spef \
  evaporite_fast.spef
VIEW_SDC_FILES := func.sdc shift.sdc interface.sdc scan_chains.sdc
VIEW_SCRIPTS := flow/settings.tcl flow/helpers.tcl flow/views.tcl flow/views_lef.tcl
VIEW_BLOCK_SCRIPTS := flow/settings.tcl flow/views_paths.tcl flow/views_block.tcl
VIEW_CONSTRAINT_SCRIPTS := $(VIEW_BLOCK_SCRIPTS) flow/views_constraints.tcl
VIEW_MODEL_SCRIPTS := $(VIEW_BLOCK_SCRIPTS) flow/views_model.tcl
VIEW_CHECK_SCRIPTS := $(VIEW_BLOCK_SCRIPTS) flow/helpers.tcl flow/views_compare.tcl
VIEW_READBACK_SCRIPTS := flow/settings.tcl flow/views_paths.tcl flow/views_readback.tcl
# The level's own clock and targets, which its constraints read from the environment
VIEW_SETTINGS := $(strip $(LEVEL_NAME) $(CLK_PERIOD_PS) $(HOLD_UNCERTAINTY_PS) $(MAX_TRANSITION_PS))
VIEW_POINTS := $(VIEW_TRANSITIONS) / $(VIEW_LOADS) / $(VIEW_CHECK_TRANSITIONS) / $(VIEW_CHECK_LOADS)

VIEW_ENV = THREADS=$(THREADS) VIEW_DB=$(view_db_$*) VIEW_DIR=$(VIEWS_DIR)/$*
VIEW_TIMING_ENV = THREADS=$(THREADS) VIEW_DEF=$(view_def_$*) VIEW_SPEF=$(view_timing_$*)/final.spef \
  VIEW_CONSTRAINTS=$(view_constraints_$*) TIMING_LIBERTY_DIR=$(TIMING_LIBERTY_DIR) \
  VIEW_OUTPUT_SPEF=$(VIEWS_DIR)/$*/work/outputs.spef
VIEW_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Final timing writes its parasitics together with its summary
$(foreach stepping,$(VIEW_STEPPINGS),$(eval $(view_timing_$(stepping))/final.spef: $(view_timing_$(stepping))/timing.txt ;))

# Stamps: the database for the abstract and netlist, and final timing's reading of the block for the parasitics,
# the constraints, the models and the block's side of the check
view_stamp_files = $(view_db_$(1)) $(VIEW_SCRIPTS)
view_timing_stamp_files = $(view_def_$(1)) $(view_timing_$(1))/final.spef $(view_timing_$(1))/timing.txt \
  $(addprefix $(view_constraints_$(1))/,$(VIEW_SDC_FILES)) $(TIMING_LIBERTY_DIR)/libraries.txt
$(foreach stepping,$(VIEW_STEPPINGS),\
  $(eval $(call content_stamp,views_$(stepping),$(call view_stamp_files,$(stepping)),$(VIEW_SETTINGS)))\
  $(eval $(call content_stamp,view_timing_$(stepping),$(call view_timing_stamp_files,$(stepping)),\
    $(VIEW_SETTINGS) $(VIEW_POINTS))))

.PHONY: views views-files views-check $(addprefix views-check-,$(VIEW_STEPPINGS))

# Views reached only through the checks' pattern rules would count as intermediate and be deleted
VIEW_TARGETS := $(foreach file,$(VIEW_FILES),$(foreach stepping,$(VIEW_STEPPINGS),$(VIEWS_DIR)/$(stepping)/$(file)))
.SECONDARY: $(VIEW_TARGETS) $(foreach stepping,$(VIEW_STEPPINGS),$(VIEWS_DIR)/$(stepping)/work/outputs.spef \
  $(addprefix $(VIEWS_DIR)/$(stepping)/check/top/,$(foreach driver,$(VIEW_TOP_DRIVERS),evaporite_top_$(driver).v) \
    $(foreach case,$(VIEW_TOP_CASES),$(case)_slow.spef $(case)_fast.spef $(if $(findstring _wire,$(case)),$(case)_model.spef))))

# Each session reads the whole block for a minute or more, so the sessions run side by side, the models' first
views:
	@$(MAKE) --no-print-directory -j$(VIEW_JOBS) views-files

views-files: $(VIEW_TARGETS)

# abstract and netlist, from the database in the layout tool
$(VIEWS_DIR)/%/evaporite.lef: $(STAMPS)/views_%.sha
	@mkdir -p $(@D)/logs
	$(VIEW_ENV) VIEW_LEF=$@ $(PNR_RUN) -log $(@D)/logs/abstract.log flow/views_lef.tcl || { rm -f $@; exit 1; }

$(VIEWS_DIR)/%/evaporite.v: $(STAMPS)/views_%.sha
	@mkdir -p $(@D)/logs
	$(VIEW_ENV) $(PNR_RUN) -log $(@D)/logs/netlist.log flow/views.tcl || { rm -f $@; exit 1; }

# constraints of each mode at each corner, with the block's slack as final timing reads it for the check
# They wait for the output nets' parasitics only so that make starts the longer model sessions first.
define constraints_view
$$(VIEWS_DIR)/%/evaporite_$(1)_$$(view_tag_$(2)).sdc $$(VIEWS_DIR)/%/check/final_$(1)_$(2).tsv: \
    $$(STAMPS)/view_timing_%.sha $$(VIEW_CONSTRAINT_SCRIPTS) | $$(VIEWS_DIR)/%/work/outputs.spef
	@mkdir -p $$(VIEWS_DIR)/$$*/logs $$(VIEWS_DIR)/$$*/check
	$$(VIEW_TIMING_ENV) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DIR=$$(VIEWS_DIR)/$$* \
	  VIEW_FIGURES=$$(VIEWS_DIR)/$$*/check/final_$(1)_$(2).tsv \
	  $$(VIEW_OPENROAD) flow/views_constraints.tcl > $$(VIEWS_DIR)/$$*/logs/$(1)_$(2).log 2>&1 \
	  || { tail -5 $$(VIEWS_DIR)/$$*/logs/$(1)_$(2).log; \
	    rm -f $$(VIEWS_DIR)/$$*/evaporite_$(1)_$$(view_tag_$(2)).sdc $$(VIEWS_DIR)/$$*/check/final_$(1)_$(2).tsv; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(eval $(call constraints_view,$(mode),$(corner)))))

# parasitics: final timing's extraction, which serves both corners
$(VIEWS_DIR)/%/evaporite_slow.spef: $(STAMPS)/view_timing_%.sha
	@mkdir -p $(@D)
	cp $(view_timing_$*)/final.spef $@

$(VIEWS_DIR)/%/evaporite_fast.spef: $(STAMPS)/view_timing_%.sha
	@mkdir -p $(@D)
	cp $(view_timing_$*)/final.spef $@

# The output nets' parasitics alone, which the model and the check read again after each change of load
$(VIEWS_DIR)/%/work/outputs.spef: $(STAMPS)/view_timing_%.sha flow/views_spef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/views_spef.py $(view_timing_$*)/final.spef $@ || { rm -f $@; exit 1; }

# timing models, one corner a session, because with both corners loaded the fast model takes the slow
# clock-to-output
$(VIEWS_DIR)/%/evaporite_ss.lib: $(STAMPS)/view_timing_%.sha $(VIEWS_DIR)/%/work/outputs.spef $(VIEW_MODEL_SCRIPTS)
	@mkdir -p $(@D)/logs
	$(VIEW_TIMING_ENV) VIEW_CORNER=slow VIEW_LIB=$@ VIEW_TRANSITIONS="$(VIEW_TRANSITIONS)" VIEW_LOADS="$(VIEW_LOADS)" \
	  $(VIEW_OPENROAD) flow/views_model.tcl > $(@D)/logs/slow.log 2>&1 \
	  || { tail -5 $(@D)/logs/slow.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/%/evaporite_ff.lib: $(STAMPS)/view_timing_%.sha $(VIEWS_DIR)/%/work/outputs.spef $(VIEW_MODEL_SCRIPTS)
	@mkdir -p $(@D)/logs
	$(VIEW_TIMING_ENV) VIEW_CORNER=fast VIEW_LIB=$@ VIEW_TRANSITIONS="$(VIEW_TRANSITIONS)" VIEW_LOADS="$(VIEW_LOADS)" \
	  $(VIEW_OPENROAD) flow/views_model.tcl > $(@D)/logs/fast.log 2>&1 \
	  || { tail -5 $(@D)/logs/fast.log; rm -f $@; exit 1; }

# Port timing of the block as final timing reads it (openroad) and of the model alone (sta) at each corner, at the
# compared transitions and loads
VIEW_CHECK_POINTS = VIEW_CHECK_TRANSITIONS="$(VIEW_CHECK_TRANSITIONS)" VIEW_CHECK_LOADS="$(VIEW_CHECK_LOADS)"

$(VIEWS_DIR)/%/check/block_slow.tsv: $(STAMPS)/view_timing_%.sha $(VIEWS_DIR)/%/work/outputs.spef \
    $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(VIEW_TIMING_ENV) $(VIEW_CHECK_POINTS) VIEW_SIDE=block VIEW_CORNER=slow VIEW_DIR=$(VIEWS_DIR)/$* VIEW_FIGURES=$@ \
	  $(VIEW_OPENROAD) flow/views_compare.tcl > $(@D)/block_slow.log 2>&1 \
	  || { tail -5 $(@D)/block_slow.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/%/check/block_fast.tsv: $(STAMPS)/view_timing_%.sha $(VIEWS_DIR)/%/work/outputs.spef \
    $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(VIEW_TIMING_ENV) $(VIEW_CHECK_POINTS) VIEW_SIDE=block VIEW_CORNER=fast VIEW_DIR=$(VIEWS_DIR)/$* VIEW_FIGURES=$@ \
	  $(VIEW_OPENROAD) flow/views_compare.tcl > $(@D)/block_fast.log 2>&1 \
	  || { tail -5 $(@D)/block_fast.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/%/check/model_slow.tsv: $(VIEWS_DIR)/%/evaporite_ss.lib $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(VIEW_CHECK_POINTS) VIEW_SIDE=model VIEW_CORNER=slow VIEW_DIR=$(VIEWS_DIR)/$* \
	  VIEW_CONSTRAINTS=$(view_constraints_$*) VIEW_FIGURES=$@ \
	  $(STA) -no_init -exit flow/views_compare.tcl > $(@D)/model_slow.log 2>&1 \
	  || { tail -5 $(@D)/model_slow.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/%/check/model_fast.tsv: $(VIEWS_DIR)/%/evaporite_ff.lib $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(VIEW_CHECK_POINTS) VIEW_SIDE=model VIEW_CORNER=fast VIEW_DIR=$(VIEWS_DIR)/$* \
	  VIEW_CONSTRAINTS=$(view_constraints_$*) VIEW_FIGURES=$@ \
	  $(STA) -no_init -exit flow/views_compare.tcl > $(@D)/model_fast.log 2>&1 \
	  || { tail -5 $(@D)/model_fast.log; rm -f $@; exit 1; }

# Read-back by the open tools: the abstract in openroad, and the block timed flat in sta from the netlist, the
# parasitics and each constraints view
$(VIEWS_DIR)/%/check/abstract.tsv: $(VIEWS_DIR)/%/evaporite.lef flow/views_readback.tcl
	@mkdir -p $(@D)
	VIEW_READ=abstract VIEW_DIR=$(VIEWS_DIR)/$* VIEW_FIGURES=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/views_readback.tcl > $(@D)/abstract.log 2>&1 \
	  || { tail -5 $(@D)/abstract.log; rm -f $@; exit 1; }

define flat_readback
$$(VIEWS_DIR)/%/check/flat_$(1)_$(2).tsv: $$(VIEWS_DIR)/%/evaporite.v $$(VIEWS_DIR)/%/evaporite_$(1)_$$(view_tag_$(2)).sdc \
    $$(VIEWS_DIR)/%/evaporite_$(2).spef $$(TIMING_LIBERTY_DIR)/libraries.txt $$(VIEW_READBACK_SCRIPTS)
	@mkdir -p $$(@D)
	VIEW_READ=timing VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEW_DIR=$$(VIEWS_DIR)/$$* VIEW_FIGURES=$$@ \
	  TIMING_LIBERTY_DIR=$$(TIMING_LIBERTY_DIR) \
	  $$(STA) -no_init -exit flow/views_readback.tcl > $$(@D)/flat_$(1)_$(2).log 2>&1 \
	  || { tail -5 $$(@D)/flat_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(eval $(call flat_readback,$(mode),$(corner)))))

# The views in a small top: registers on the block's ports, timed with the model and flat with the block's netlist
# and parasitics under the same top constraints, one corner and one case a session. The inputs are driven by the
# registers at the block's pins, or by a buffer after them on a wire of the top: the port driver of the sign-off limits
# (BUFx4, weak) or a BUFx16f (strong). The case "strong", the BUFx16f at the pins, is left out of VIEW_TOP_CASES,
# because no early capacitance serves it and the register at once. The wire is 100 um on M4 at the layer's resistance
# and capacitance in the platform's RC settings, which the layout flow's estimates use: 2.03 kohm and 18.9 fF. It also
# stands between each output and its capturing register.
VIEW_TOP_CLOCK_TRANSITION_PS := 30
VIEW_TOP_WIRE := --wire-um 100 --wire-layer M4 --rc-script $(PLATFORM_DIR)/setRC.tcl
VIEW_TOP_SCRIPTS := flow/settings.tcl flow/views_paths.tcl flow/views_top.tcl
# The top takes the stepping's period and hold uncertainty from its func constraints view, since level a0 does not
# set them in the environment
view_top_figure = $(or $(shell sed -n 's/^$(2) \([0-9.]*\) $(3)$$/\1/p' $(VIEWS_DIR)/$(1)/evaporite_func_ss.sdc),\
  $(error $(VIEWS_DIR)/$(1)/evaporite_func_ss.sdc gives no $(2)))
VIEW_TOP_ENV = VIEW_DIR=$(VIEWS_DIR)/$* TIMING_LIBERTY_DIR=$(TIMING_LIBERTY_DIR) \
  VIEW_TOP_CLOCK_TRANSITION_PS=$(VIEW_TOP_CLOCK_TRANSITION_PS) \
  CLK_PERIOD_PS=$(call view_top_figure,$*,create_clock -name clk -period,\[get_ports {clk}\]) \
  HOLD_UNCERTAINTY_PS=$(call view_top_figure,$*,set_clock_uncertainty -hold,clk)
view_top_driver = $(firstword $(subst _, ,$(1)))
view_top_wire = $(if $(findstring _wire,$(1)),$(VIEW_TOP_WIRE))

define top_netlist
$$(VIEWS_DIR)/%/check/top/evaporite_top_$(1).v: $$(VIEWS_DIR)/%/evaporite.v $$(VIEWS_DIR)/%/evaporite_ss.lib flow/views_top.py
	@mkdir -p $$(@D)
	$$(PYTHON) flow/views_top.py netlist $$(VIEWS_DIR)/$$*/evaporite.v $$(VIEWS_DIR)/$$*/evaporite_ss.lib $$@ --driver $(1) \
	  || { rm -f $$@; exit 1; }
endef
$(foreach driver,$(VIEW_TOP_DRIVERS),$(eval $(call top_netlist,$(driver))))

# The model's side reads the top's wires alone, and no parasitics without them
define top_case
$$(VIEWS_DIR)/%/check/top/$(1)_model.spef: $$(VIEWS_DIR)/%/check/top/evaporite_top_$$(call view_top_driver,$(1)).v \
    flow/views_top.py
	$$(PYTHON) flow/views_top.py spef $$< $$@ $$(call view_top_wire,$(1)) || { rm -f $$@; exit 1; }

$$(VIEWS_DIR)/%/check/top/$(1)_$(2).spef: $$(VIEWS_DIR)/%/evaporite_$(2).spef \
    $$(VIEWS_DIR)/%/check/top/evaporite_top_$$(call view_top_driver,$(1)).v flow/views_top.py
	$$(PYTHON) flow/views_top.py spef $$(VIEWS_DIR)/$$*/check/top/evaporite_top_$$(call view_top_driver,$(1)).v $$@ \
	  --block-spef $$(VIEWS_DIR)/$$*/evaporite_$(2).spef $$(call view_top_wire,$(1)) || { rm -f $$@; exit 1; }

$$(VIEWS_DIR)/%/check/top_model_$(1)_$(2).tsv: $$(VIEWS_DIR)/%/check/top/evaporite_top_$$(call view_top_driver,$(1)).v \
    $$(if $$(call view_top_wire,$(1)),$$(VIEWS_DIR)/%/check/top/$(1)_model.spef) $$(VIEWS_DIR)/%/evaporite_$(3).lib \
    $$(VIEWS_DIR)/%/evaporite_func_ss.sdc $$(TIMING_LIBERTY_DIR)/libraries.txt $$(VIEW_TOP_SCRIPTS)
	$$(VIEW_TOP_ENV) VIEW_SIDE=model VIEW_CORNER=$(2) VIEW_FIGURES=$$@ \
	  VIEW_TOP_NETLIST=$$(VIEWS_DIR)/$$*/check/top/evaporite_top_$$(call view_top_driver,$(1)).v \
	  VIEW_TOP_SPEF=$$(if $$(call view_top_wire,$(1)),$$(VIEWS_DIR)/$$*/check/top/$(1)_model.spef) \
	  $$(STA) -no_init -exit flow/views_top.tcl > $$(@D)/top_model_$(1)_$(2).log 2>&1 \
	  || { tail -5 $$(@D)/top_model_$(1)_$(2).log; rm -f $$@; exit 1; }

$$(VIEWS_DIR)/%/check/top_flat_$(1)_$(2).tsv: $$(VIEWS_DIR)/%/check/top/evaporite_top_$$(call view_top_driver,$(1)).v \
    $$(VIEWS_DIR)/%/check/top/$(1)_$(2).spef $$(VIEWS_DIR)/%/evaporite.v $$(VIEWS_DIR)/%/evaporite_$(2).spef \
    $$(VIEWS_DIR)/%/evaporite_func_ss.sdc $$(TIMING_LIBERTY_DIR)/libraries.txt $$(VIEW_TOP_SCRIPTS)
	$$(VIEW_TOP_ENV) VIEW_SIDE=flat VIEW_CORNER=$(2) VIEW_FIGURES=$$@ \
	  VIEW_TOP_NETLIST=$$(VIEWS_DIR)/$$*/check/top/evaporite_top_$$(call view_top_driver,$(1)).v \
	  VIEW_TOP_SPEF=$$(VIEWS_DIR)/$$*/check/top/$(1)_$(2).spef \
	  $$(STA) -no_init -exit flow/views_top.tcl > $$(@D)/top_flat_$(1)_$(2).log 2>&1 \
	  || { tail -5 $$(@D)/top_flat_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach case,$(VIEW_TOP_CASES),$(eval $(call top_case,$(case),slow,ss))$(eval $(call top_case,$(case),fast,ff)))

# The comparison itself, which fails on an arc off the block's timing by more than the tolerance, a flat slack off
# final timing's by more than its own, parasitics other than final timing's, an unread view or an abstract that
# leaves the keep-out blocked or the die open
VIEW_CHECK_FILES := model_slow.tsv model_fast.tsv block_slow.tsv block_fast.tsv \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,final_$(mode)_$(corner).tsv flat_$(mode)_$(corner).tsv)) \
  abstract.tsv $(foreach case,$(VIEW_TOP_CASES),$(foreach side,model flat,$(foreach corner,slow fast,\
    top_$(side)_$(case)_$(corner).tsv)))
VIEW_CHECK_TARGETS := $(foreach file,$(VIEW_CHECK_FILES),$(foreach stepping,$(VIEW_STEPPINGS),\
  $(VIEWS_DIR)/$(stepping)/check/$(file)))

$(addprefix views-check-,$(VIEW_STEPPINGS)): views-check-%: $(addprefix $(VIEWS_DIR)/%/check/,$(VIEW_CHECK_FILES)) \
    flow/views_compare.py
	status=0; \
	$(PYTHON) flow/views_compare.py $(VIEWS_DIR)/$* --tolerance-ps $(VIEWS_TOLERANCE_PS) \
	  --flat-tolerance-ps $(VIEWS_FLAT_TOLERANCE_PS) --final-spef $(view_timing_$*)/final.spef \
	  --final-timing $(view_timing_$*)/timing.txt || status=1; \
	$(PYTHON) flow/views_top.py compare $(VIEWS_DIR)/$*/check --cases "$(VIEW_TOP_CASES)" \
	  --range-cases "$(VIEW_TOP_RANGE_CASES)" --optimism-ps $(VIEWS_TOP_OPTIMISM_PS) \
	  --pessimism-ps $(VIEWS_TOP_PESSIMISM_PS) || status=1; \
	exit $$status

# Every stepping is compared even when another one's sessions failed
views-check:
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(VIEW_JOBS) $(VIEW_CHECK_TARGETS) || status=1; \
	for stepping in $(VIEW_STEPPINGS); do $(MAKE) --no-print-directory views-check-$$stepping || status=1; done; \
	exit $$status
