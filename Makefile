# Evaporite-ARE build: synthesis, layout stages, checks and sign-off
THREADS ?= 8
BUILD := build
CONFIG := signoff/evaporite.toml
SIGNOFF := signoff

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include eco/eco.mk
include checks/faults.mk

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
.PHONY: ci
ci: cases-check bench place check_floorplan rtl-equivalence early

# the project's own target checks, beside sign-off: A0's, then B0's with its proof against A0
.PHONY: signoff-checks
signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	$(MAKE) --no-print-directory b0-equivalence || status=1; \
	exit $$status

# full sign-off from a clean checkout: both steppings to GDS, the sign-off command on both side by side, then the
# own checks. SIGNOFF_FLAGS=--record writes the main figures into runs/signoff.csv, to be committed after a change
# moves them. Each sign-off gets SIGNOFF_JOBS cores, so that the two together fill the machine.
B0_CONFIG := signoff/evaporite_b0.toml
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: signoff
signoff: gds b0-gds b0-constraints
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/evaporite \
	  > $(BUILD)/signoff/evaporite.log 2>&1 & a0=$$!; \
	$(SIGNOFF) run $(B0_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/evaporite_b0 \
	  > $(BUILD)/signoff/evaporite_b0.log 2>&1 & b0=$$!; \
	status=0; \
	wait $$a0 || status=1; \
	cat $(BUILD)/signoff/evaporite.log; \
	wait $$b0 || status=1; \
	cat $(BUILD)/signoff/evaporite_b0.log; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status
