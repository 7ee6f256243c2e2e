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
ci: cases-check bench place check_floorplan eqcheck early

# the project's own target checks, beside sign-off
.PHONY: signoff-checks
signoff-checks: targets

# full sign-off from a clean checkout: every stage to GDS, the sign-off command, then the own checks
.PHONY: signoff
signoff: gds
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/evaporite; \
	  status=$$?; $(MAKE) --no-print-directory signoff-checks || status=1; exit $$status
