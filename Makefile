# Evaporite-ARE build: synthesis, layout stages, checks and sign-off
THREADS ?= 8
SIGNOFF := signoff

# levels
# C0, B1's RTL laid out afresh with B0's targets, builds in build/c0 (make c0-TARGET). The 900 MHz grade builds in
# build/g900 (make grade-TARGET) and the compact derivative in build/compact (make compact-TARGET), all from the same
# scripts. A0, with its B0 and B1 ECOs, builds in build/. Their clock and electrical targets reach
# the constraints through the environment, taken from their sign-off configurations so that the flow and sign-off
# read the same figures.
LEVEL ?= a0
ifeq ($(LEVEL),a0)
BUILD := build
CONFIG := signoff/evaporite.toml
BUMPS_CONFIG := signoff/evaporite.bumps.toml
else
ifeq ($(LEVEL),g900)
BUILD := build/g900
CONFIG := signoff/evaporite_900.toml
BUMPS_CONFIG := signoff/evaporite.bumps.toml
else ifeq ($(LEVEL),compact)
BUILD := build/compact
CONFIG := signoff/evaporite_compact.toml
BUMPS_CONFIG := signoff/evaporite_compact.bumps.toml
else ifeq ($(LEVEL),c0)
BUILD := build/c0
CONFIG := signoff/evaporite_c0.toml
BUMPS_CONFIG := signoff/evaporite.bumps.toml
# C0 is laid out from B1's RTL, which make patches and synthesizes in build/c0/b1
NETLIST := $(BUILD)/b1/synth/evaporite.v
else
$(error LEVEL is a0, g900, compact or c0)
endif
level_var = $(or $(shell sed -n 's/.*$(1) = "\([0-9.]*\)".*/\1/p' $(CONFIG) | sort -u),$(error $(CONFIG) sets no $(1)))
export CLK_PERIOD_PS := $(call level_var,CLK_PERIOD_PS)
export HOLD_UNCERTAINTY_PS := $(call level_var,HOLD_UNCERTAINTY_PS)
export MAX_TRANSITION_PS := $(call level_var,MAX_TRANSITION_PS)
export LAYOUT_LEVEL := $(LEVEL)
endif
LEVEL_SETTINGS := $(LEVEL) $(CLK_PERIOD_PS) $(HOLD_UNCERTAINTY_PS) $(MAX_TRANSITION_PS)
LEVEL_NAME := $(LEVEL)

.PHONY: grade-%
grade-%:
	$(MAKE) --no-print-directory LEVEL=g900 $*

.PHONY: compact-%
compact-%:
	$(MAKE) --no-print-directory LEVEL=compact $*

.PHONY: c0-%
c0-%:
	$(MAKE) --no-print-directory LEVEL=c0 $*

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include eco/eco.mk
include eco/b1.mk
include eco/b1_patch.mk eco/b1_session.mk eco/b1_checks.mk
include flow/views.mk
include checks/faults.mk

# C0's own checks and proof read B1's patched RTL and its synthesis, and its sign-off the design description of it
ifeq ($(LEVEL),c0)
bench early signoff-level: $(B1_DIR)/design.json

four-state: RTL_FILES = $(B1_RTL_FILES)
four-state: $(B1_DIR)/rtl/patched

.PHONY: c0-rtl-equivalence
c0-rtl-equivalence: $(NETLIST) place
	$(MAKE) --no-print-directory B1_SYNTH_RUN=1 BUILD=$(B1_DIR) RTL_FILES="$(B1_RTL_FILES)" \
	  EQ_NETLIST=$(LAYOUT_DIR)/2_place.v EQ_STAGE= rtl-equivalence
endif

# test cases against their generator
.PHONY: cases cases-check
cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# RTL checks: lock, design description, bench runs, coverage and mutants
.PHONY: bench
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

# constraints and taps on the placed design
.PHONY: early
early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/layout/2_place.def -j $(THREADS) --out $(BUILD)/signoff/early

# continuous integration
# Four streams run side by side, since each leaves most cores idle for long stretches: the function checks of the
# RTL and of C0's RTL through the sign-off command, C0's placement, proof and early sign-off, and the grade's and the
# compact's placements and early sign-offs. The targets inside a stream are independent once the placement is made.
.PHONY: ci ci-function ci-layout ci-grade ci-compact
ci:
	$(MAKE) --no-print-directory -j 4 ci-function ci-layout ci-grade ci-compact

ci-function:
	$(MAKE) --no-print-directory cases-check bench
	$(MAKE) --no-print-directory LEVEL=c0 bench

ci-layout:
	$(MAKE) --no-print-directory LEVEL=c0 place check_floorplan c0-rtl-equivalence early

ci-grade:
	$(MAKE) --no-print-directory LEVEL=g900 place check_floorplan early

ci-compact:
	$(MAKE) --no-print-directory LEVEL=compact place check_floorplan early

# full sign-off from a clean checkout
# Every level is built to GDS with its views and then checked by its own checks, the levels side by side. The
# sign-off command then runs on each level in turn, alone, since beside anything large it needs more memory than
# a 47 GB machine has.
# SIGNOFF_FLAGS=--record writes the main figures into runs/signoff.csv, to be committed after a change moves them.
B0_CONFIG := signoff/evaporite_b0.toml
SIGNOFF_FLAGS ?=
# A0 with its B0 and B1 ECOs stays buildable by hand (make LEVEL=a0 level-build), but its layouts are release 1.3's,
# made at that release's commit from the RTL before the C0 repairs; C0 takes that line's place here.
SIGNOFF_LEVELS := c0 g900 compact
SIGNOFF_LOG_DIR := build/signoff

.PHONY: signoff signoff-level signoff-checks level-build signoff-builds
ifeq ($(LEVEL),a0)
# A0's own checks, then B0's with its proof against A0, B1's with its proof against B0 in shift, then the views
signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	$(MAKE) --no-print-directory b0-equivalence || status=1; \
	$(MAKE) --no-print-directory b1-checks || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status

# The views start a make of their own, so they follow the layout targets rather than run beside them.
level-build:
	$(MAKE) --no-print-directory gds b0-gds b0-constraints b1-design b1-gds
	$(MAKE) --no-print-directory views

signoff-level:
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/evaporite || status=1; \
	$(SIGNOFF) run $(B0_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/evaporite_b0 || status=1; \
	$(SIGNOFF) run $(B1_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/evaporite_b1 || status=1; \
	exit $$status

# each level's build and own checks, by level name
# Each views session takes about 2.4 GB, so three levels side by side run three sessions each.
SIGNOFF_VIEW_JOBS := 3
signoff-build-%:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@$(MAKE) --no-print-directory LEVEL=$* VIEW_JOBS=$(SIGNOFF_VIEW_JOBS) level-build > $(SIGNOFF_LOG_DIR)/build_$*.log 2>&1 \
	  || { tail -n 20 $(SIGNOFF_LOG_DIR)/build_$*.log; echo "level $* did not build"; exit 1; }
	@$(MAKE) --no-print-directory LEVEL=$* VIEW_JOBS=$(SIGNOFF_VIEW_JOBS) signoff-checks > $(SIGNOFF_LOG_DIR)/checks_$*.log 2>&1 \
	  && echo "own checks of level $* passed" \
	  || { tail -n 20 $(SIGNOFF_LOG_DIR)/checks_$*.log; echo "own checks of level $* failed"; exit 1; }

signoff-builds:
	@$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_LEVELS)) $(addprefix signoff-build-,$(SIGNOFF_LEVELS))

# A level that did not build still has its sign-off run, which then reports what is missing.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-builds || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level || { echo "sign-off of level $$level failed"; status=1; }; \
	done; \
	exit $$status
else
signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status

level-build:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory views

signoff-level:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/$(notdir $(basename $(CONFIG)))

signoff: level-build
	@status=0; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory signoff-level || status=1; \
	exit $$status
endif
