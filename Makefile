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
include flow/views.mk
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

# the project's own target checks, beside sign-off: A0's, then B0's with its proof against A0, then the views
.PHONY: signoff-checks
signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	$(MAKE) --no-print-directory b0-equivalence || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status

# full sign-off from a clean checkout: both steppings to GDS and their views, the sign-off command on each, then the
# own checks.
# The two sign-offs run one after the other: side by side they need more memory than a 47 GB machine has.
# SIGNOFF_FLAGS=--record writes the main figures into runs/signoff.csv, to be committed after a change moves them.
B0_CONFIG := signoff/evaporite_b0.toml
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: gds b0-gds b0-constraints views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/evaporite || status=1; \
	$(SIGNOFF) run $(B0_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/evaporite_b0 || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status
