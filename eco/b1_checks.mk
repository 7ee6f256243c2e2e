# B1's own checks against B0, and B0's targets on B1

B1_DB ?= $(B1_DIR)/6_b1.odb
B1_NETLIST ?= $(B1_DIR)/6_b1.v
B1_CHECK_DIR ?= $(B1_DIR)/checks
B1_CHECKS := b1-eco-count b1-clock-gates b1-frozen b1-shift-equivalence b1-scan-shift b1-targets
B1_DUMP_RUN = THREADS=$(CHECK_THREADS) CHECK_DIR=$(B1_CHECK_DIR) $(call pnr_run,$(CHECK_THREADS))
B1_ITEMS = B0_ITEMS=$(B1_CHECK_DIR)/items_b0.txt B1_ITEMS=$(B1_CHECK_DIR)/items_b1.txt

.PHONY: b1-checks b1-items $(B1_CHECKS)
b1-checks b1-items $(B1_CHECKS): CHECK_DIR = $(B1_CHECK_DIR)

# Every check, even after a failure
b1-checks: $(B1_DB)
	@echo "B1 checks on $(B1_DB) against $(B0_DB)"
	@failed=; for check in $(B1_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "B1 checks failed:$$failed"; exit 1; fi; \
	echo "B1 checks passed"

# Items of both databases, written anew for every check that reads them
b1-items: $(B1_DB)
	$(call check_run,b1_items_b0,CHECK_DB=$(B0_DB) ITEMS_DUMP=$(B1_CHECK_DIR)/items_b0.txt $(B1_DUMP_RUN) checks/b1_dump.tcl)
	$(call check_run,b1_items_b1,CHECK_DB=$(B1_DB) ITEMS_DUMP=$(B1_CHECK_DIR)/items_b1.txt $(B1_DUMP_RUN) checks/b1_dump.tcl)

# Cells added, removed, resized and moved, spares apart
b1-eco-count: b1-items
	$(call check_run,b1_eco_count,$(B1_ITEMS) tclsh checks/b1_eco_count.tcl)

# Registers' clock nets and the clock gates' test enables
b1-clock-gates: b1-items
	$(call check_run,b1_clock_gates,$(B1_ITEMS) tclsh checks/b1_clock_gates.tcl)

# Macros, scan order, pins and clock trees as in B0
b1-frozen: b1-items
	$(call check_run,b1_frozen_b0,CHECK_DB=$(B0_DB) FROZEN_DUMP=$(B1_CHECK_DIR)/frozen_b0.txt $(B1_DUMP_RUN) \
	  checks/frozen_dump.tcl)
	$(call check_run,b1_frozen_b1,CHECK_DB=$(B1_DB) FROZEN_DUMP=$(B1_CHECK_DIR)/frozen_b1.txt $(B1_DUMP_RUN) \
	  checks/frozen_dump.tcl)
	$(call check_run,b1_frozen,$(B1_ITEMS) B0_FROZEN=$(B1_CHECK_DIR)/frozen_b0.txt B1_FROZEN=$(B1_CHECK_DIR)/frozen_b1.txt \
	  tclsh checks/b1_frozen.tcl)

# B1 against B0 in shift mode
# With scan_en held every flop takes its scan input and every clock gate passes its clock, so the functional change
# must not show. test_mode is held as the shift mode's constraints hold it.
B1_SHIFT_HOLD := scan_en=1 test_mode=1
B1_SHIFT_EQUIVALENCE = { $(call netlist_equivalence,$(B0_DIR)/6_b0.v,$(B1_NETLIST),$(B1_CHECK_DIR)/shift_equivalence) \
    "$(B1_SHIFT_HOLD)" && echo "PASS b1_shift_equivalence: $(B1_NETLIST) equals B0's netlist register by register with \
    $(B1_SHIFT_HOLD)" || { echo "FAIL b1_shift_equivalence: $(B1_NETLIST) not proved equal to B0's netlist with \
    $(B1_SHIFT_HOLD)"; false; }; }

b1-shift-equivalence: $(B1_NETLIST)
	$(call check_run,b1_shift_equivalence,$(B1_SHIFT_EQUIVALENCE))

# The scan shift simulation on B1, with A0's chain order, which B0 and B1 keep
b1-scan-shift: $(B1_DB)
	@$(MAKE) --no-print-directory scan-shift CHECK_DB=$(B1_DB) CHECK_DIR=$(B1_CHECK_DIR)

# B0's targets, less the scan shift, which b1-scan-shift runs. The four-state run takes B1's RTL.
b1-targets: $(B1_DB) $(B1_DIR)/rtl/patched
	@$(MAKE) --no-print-directory targets CHECK_DB=$(B1_DB) CHECK_STEPPING=b1 CHECK_DIR=$(B1_CHECK_DIR) \
	  CHECKS="$(filter-out scan-shift,$(CHECKS))" RTL_FILES="$(B1_RTL_FILES)"
