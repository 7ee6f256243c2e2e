# Faults for the target checks

# Read once, whether the Makefile includes this file or it is given with -f after the Makefile.
ifndef FAULTS_MAKEFILE
FAULTS_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FAULT_DIR := $(BUILD)/faults
# The grade has no B0 stepping, so the faults that need one are A0's alone
B0_FAULTS := b0_clock_slew b0_weak_drivers frozen_macro
FAULTS := slvt hold_buffers clock_tree b0_clock_slew b0_weak_drivers scan_link scan_cross four_state \
    floorplan_macro floorplan_outline floorplan_pin frozen_macro shift_exception view_model view_budget \
    view_hold view_hold_small
ifneq ($(LEVEL),a0)
FAULTS := $(filter-out $(B0_FAULTS),$(FAULTS))
endif
FAULT_LAYOUT_RUN = THREADS=$(CHECK_THREADS) $(call pnr_run,$(CHECK_THREADS))
A0_FINAL_DB := $(LAYOUT_DIR)/5_final.odb

# B1's own faults, on copies of B1's database or netlist
B1_FAULTS := b1_count b1_moved b1_clock_net b1_gate_tied b1_macro b1_chain_order b1_shift_swap b1_scan_cross \
    b1_clock_slew

.PHONY: check-faults b1-check-faults $(addprefix fault-,$(FAULTS) $(B1_FAULTS))

# Every fault, even after a failure: $(call run_faults,FAULTS,WHAT)
define run_faults
@failed=; for fault in $(1); do \
  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(FAULTS_MAKEFILE) fault-$$fault \
    || failed="$$failed $$fault"; \
done; \
if [ -n "$$failed" ]; then echo "$(2) not caught:$$failed"; exit 1; fi; \
echo "all $(words $(1)) $(2) caught"
endef

check-faults:
	$(call run_faults,$(FAULTS),faults)

b1-check-faults:
	$(call run_faults,$(B1_FAULTS),B1 faults)

# Each fault sets FAULT_MAKE (writes the bad input and prints a FAULT line), FAULT_CHECK (the check's
# target with overrides) and FAULT_EXPECTED (the line the check must print). A fault is caught only
# when the check exits non-zero with that line, so a check that passes or stops early fails here.
FAULT_HERE = $(FAULT_DIR)/$*
FAULT_DB_RUN = FAULT_SOURCE=$(A0_FINAL_DB) FAULT_DB=$(FAULT_HERE)/$*.odb $(FAULT_LAYOUT_RUN) checks/faults/$*.tcl
ON_FAULT_DB = CHECK_DB=$(FAULT_HERE)/$*.odb CHECK_DIR=$(FAULT_HERE)

$(addprefix fault-,$(FAULTS) $(B1_FAULTS)): fault-%:
	@rm -rf $(FAULT_HERE)
	@mkdir -p $(FAULT_HERE)
	@echo "fault $*"
	@$(FAULT_MAKE) > $(FAULT_HERE)/fault.log 2>&1 && grep '^FAULT ' $(FAULT_HERE)/fault.log || \
	  { tail -n 4 $(FAULT_HERE)/fault.log; echo "$*: the bad input was not made, see $(FAULT_HERE)/fault.log"; exit 1; }
	@$(MAKE) --no-print-directory $(FAULT_CHECK) > $(FAULT_HERE)/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|MISS) ' $(FAULT_HERE)/check.log; \
	  if [ $$status -eq 0 ]; then \
	    echo "$*: the check passed on the bad input, see $(FAULT_HERE)/check.log"; exit 1; \
	  elif ! grep -qE '$(FAULT_EXPECTED)' $(FAULT_HERE)/check.log; then \
	    tail -n 4 $(FAULT_HERE)/check.log; \
	    echo "$*: the check failed without a line matching '$(FAULT_EXPECTED)', see $(FAULT_HERE)/check.log"; exit 1; \
	  fi; \
	  echo "$*: caught"

# cells
fault-slvt: FAULT_MAKE = $(FAULT_DB_RUN)
fault-slvt: FAULT_CHECK = slvt-share $(ON_FAULT_DB)
fault-slvt: FAULT_EXPECTED = ^FAIL slvt_share: [0-9]+ of [0-9]+ standard cells are SLVT

fault-hold_buffers: FAULT_MAKE = $(FAULT_DB_RUN)
fault-hold_buffers: FAULT_CHECK = hold-buffers $(ON_FAULT_DB)
fault-hold_buffers: FAULT_EXPECTED = ^FAIL hold_buffers: [0-9]+ hold buffers take

# clock trees
fault-clock_tree: FAULT_MAKE = $(FAULT_DB_RUN)
fault-clock_tree: FAULT_CHECK = clock-targets $(ON_FAULT_DB)
fault-clock_tree: FAULT_EXPECTED = ^FAIL clock_targets: .*[1-9][0-9]* figures over their limits: clk skew

# B0 readiness
fault-b0_clock_slew: FAULT_MAKE = $(FAULT_DB_RUN)
fault-b0_clock_slew: FAULT_CHECK = b0-readiness $(ON_FAULT_DB)
fault-b0_clock_slew: FAULT_EXPECTED = ^FAIL b0_estimate: [0-9]+ clock nets over 110 ps

fault-b0_weak_drivers: FAULT_MAKE = $(FAULT_DB_RUN)
fault-b0_weak_drivers: FAULT_CHECK = b0-readiness $(ON_FAULT_DB)
fault-b0_weak_drivers: FAULT_EXPECTED = ^FAIL b0_estimate: .*cells (changed|moved), over

# scan and four-state simulations
fault-scan_link: FAULT_MAKE = $(FAULT_DB_RUN)
fault-scan_link: FAULT_CHECK = scan-shift $(ON_FAULT_DB)
fault-scan_link: FAULT_EXPECTED = ^FAIL scan_shift: 1 of 16 chains do not shift

fault-scan_cross: FAULT_MAKE = $(FAULT_DB_RUN)
fault-scan_cross: FAULT_CHECK = scan-shift $(ON_FAULT_DB)
fault-scan_cross: FAULT_EXPECTED = ^FAIL scan_shift: 2 of 16 chains do not shift

FAULT_RTL_DIR := $(FAULT_DIR)/rtl

fault-four_state: FAULT_MAKE = tclsh checks/faults/rtl_reset.tcl $(FAULT_RTL_DIR)
fault-four_state: FAULT_CHECK = four-state RTL_FILES="$(patsubst rtl/%,$(FAULT_RTL_DIR)/%,$(RTL_FILES))" CHECK_DIR=$(FAULT_HERE)
fault-four_state: FAULT_EXPECTED = ^FAIL four_state: [1-9][0-9]* cycles with an unknown control output

# shift mode's hold exception
fault-shift_exception: FAULT_MAKE = tclsh checks/faults/shift_exception.tcl $(FAULT_HERE)/constraints
fault-shift_exception: FAULT_CHECK = shift-exceptions CHECK_CONSTRAINTS=$(FAULT_HERE)/constraints CHECK_DB=$(A0_FINAL_DB) \
    CHECK_DIR=$(FAULT_HERE)
fault-shift_exception: FAULT_EXPECTED = ^FAIL shift_exceptions: [1-9][0-9]* of [0-9]+ pins

# Floorplan
# The bad stage stands beside a link to the good one, and -o keeps make from rebuilding either.
LINK_BUMPS = ln -s $(abspath $(LAYOUT_DIR)/bumps.txt) $(FAULT_HERE)/bumps.txt
FLOORPLAN_FAULT_CHECK = check_floorplan LAYOUT_DIR=$(FAULT_HERE) THREADS=$(CHECK_THREADS) \
    -o $(FAULT_HERE)/1_floorplan.odb -o $(FAULT_HERE)/2_place.odb

fault-floorplan_macro: FAULT_MAKE = ln -s $(abspath $(LAYOUT_DIR)/2_place.odb) $(FAULT_HERE)/2_place.odb && $(LINK_BUMPS) && \
    FAULT_SOURCE=$(LAYOUT_DIR)/1_floorplan.odb FAULT_DB=$(FAULT_HERE)/1_floorplan.odb $(FAULT_LAYOUT_RUN) \
    checks/faults/floorplan_macro.tcl
fault-floorplan_macro: FAULT_CHECK = $(FLOORPLAN_FAULT_CHECK)
fault-floorplan_macro: FAULT_EXPECTED = ^MISS lane 2.s macros are R0 and R0

fault-floorplan_outline: FAULT_MAKE = ln -s $(abspath $(LAYOUT_DIR)/2_place.odb) $(FAULT_HERE)/2_place.odb && $(LINK_BUMPS) && \
    FAULT_SOURCE=$(LAYOUT_DIR)/1_floorplan.odb FAULT_DB=$(FAULT_HERE)/1_floorplan.odb $(FAULT_LAYOUT_RUN) \
    checks/faults/floorplan_outline.tcl
fault-floorplan_outline: FAULT_CHECK = $(FLOORPLAN_FAULT_CHECK)
fault-floorplan_outline: FAULT_EXPECTED = ^MISS outline has a core margin of

fault-floorplan_pin: FAULT_MAKE = ln -s $(abspath $(LAYOUT_DIR)/1_floorplan.odb) $(FAULT_HERE)/1_floorplan.odb && $(LINK_BUMPS) && \
    FAULT_SOURCE=$(LAYOUT_DIR)/2_place.odb FAULT_DB=$(FAULT_HERE)/2_place.odb $(FAULT_LAYOUT_RUN) \
    checks/faults/floorplan_pin.tcl
fault-floorplan_pin: FAULT_CHECK = $(FLOORPLAN_FAULT_CHECK)
fault-floorplan_pin: FAULT_EXPECTED = ^MISS pin cod_tvalid at .* is not on the east edge

# Hand-off views, a copy of the level's checked views with one figure moved
# The copy keeps the dates of the views and their check, so only the sessions that read the moved view run again.
FAULT_VIEWS = $(FAULT_HERE)/views
VIEW_FAULT_MAKE = $(PYTHON) checks/faults/views.py $(1) $(VIEWS_DIR)/$(LEVEL_NAME) $(FAULT_VIEWS)/$(LEVEL_NAME)

fault-view_model: FAULT_MAKE = $(call VIEW_FAULT_MAKE,model)
fault-view_model: FAULT_CHECK = views-check-$(LEVEL_NAME) VIEWS_DIR=$(FAULT_VIEWS)
fault-view_model: FAULT_EXPECTED = ^FAIL ss: rec_tdata\[0\] setup rise at 30ps/30ps model

fault-view_budget: FAULT_MAKE = $(call VIEW_FAULT_MAKE,budget)
fault-view_budget: FAULT_CHECK = views-check-$(LEVEL_NAME) VIEWS_DIR=$(FAULT_VIEWS)
fault-view_budget: FAULT_EXPECTED = ^FAIL flat func at ss: port rec_tdata\[0\] max slack

fault-view_hold: FAULT_MAKE = $(call VIEW_FAULT_MAKE,hold)
fault-view_hold: FAULT_CHECK = views-check-$(LEVEL_NAME) VIEWS_DIR=$(FAULT_VIEWS)
fault-view_hold: FAULT_EXPECTED = ^FAIL ss [a-z_]+: rec_tdata\[0\] min slack .* on the model, .* flat

# 2 ps, just over the optimism that the views in a top may show
fault-view_hold_small: FAULT_MAKE = $(call VIEW_FAULT_MAKE,hold_small)
fault-view_hold_small: FAULT_CHECK = views-check-$(LEVEL_NAME) VIEWS_DIR=$(FAULT_VIEWS)
fault-view_hold_small: FAULT_EXPECTED = ^FAIL ss [a-z_]+: rec_tdata\[0\] min slack .* on the model, .* flat

# B0 frozen items, a moved copy of A0 as B0
fault-frozen_macro: FAULT_MAKE = FAULT_SOURCE=$(A0_FINAL_DB) FAULT_DB=$(FAULT_HERE)/6_b0.odb $(FAULT_LAYOUT_RUN) \
    checks/faults/frozen_macro.tcl
fault-frozen_macro: FAULT_CHECK = b0-frozen B0_DIR=$(FAULT_HERE) CHECK_DIR=$(FAULT_HERE)/checks -o $(FAULT_HERE)/6_b0.odb
fault-frozen_macro: FAULT_EXPECTED = ^FAIL b0_frozen: [0-9]+ macros against [0-9]+, 1 changed or gone

# B1's checks, each on a damaged copy of B1
B1_FAULT_DB_RUN = FAULT_SOURCE=$(B1_DB) FAULT_DB=$(FAULT_HERE)/6_b1.odb $(FAULT_LAYOUT_RUN) checks/faults/$(1).tcl
ON_B1_FAULT_DB = B1_DB=$(FAULT_HERE)/6_b1.odb B1_CHECK_DIR=$(FAULT_HERE)/checks

fault-b1_count: FAULT_MAKE = $(call B1_FAULT_DB_RUN,b1_resize)
fault-b1_count: FAULT_CHECK = b1-eco-count $(ON_B1_FAULT_DB)
fault-b1_count: FAULT_EXPECTED = ^FAIL b1_eco_count: [0-9]+ cells added, removed or resized \(limit 300\)

fault-b1_moved: FAULT_MAKE = $(call B1_FAULT_DB_RUN,b1_cell_moved)
fault-b1_moved: FAULT_CHECK = b1-eco-count $(ON_B1_FAULT_DB)
fault-b1_moved: FAULT_EXPECTED = ^FAIL b1_eco_count: 1 cells moved \(limit 0\)

fault-b1_clock_net: FAULT_MAKE = $(call B1_FAULT_DB_RUN,b1_clock_net)
fault-b1_clock_net: FAULT_CHECK = b1-clock-gates $(ON_B1_FAULT_DB)
fault-b1_clock_net: FAULT_EXPECTED = ^FAIL b1_clock_gates: registers \(clock net, driver\): 1 changed.*; 31 of u_csr.first_bin

fault-b1_gate_tied: FAULT_MAKE = $(call B1_FAULT_DB_RUN,b1_gate_tied)
fault-b1_gate_tied: FAULT_CHECK = b1-clock-gates $(ON_B1_FAULT_DB)
fault-b1_gate_tied: FAULT_EXPECTED = ^FAIL b1_clock_gates: .*1 clock gates with the test enable tied or off scan_en

fault-b1_macro: FAULT_MAKE = $(call B1_FAULT_DB_RUN,frozen_macro)
fault-b1_macro: FAULT_CHECK = b1-frozen $(ON_B1_FAULT_DB)
fault-b1_macro: FAULT_EXPECTED = ^FAIL b1_frozen: macros \(master, place, orientation\): 1 changed

fault-b1_chain_order: FAULT_MAKE = $(call B1_FAULT_DB_RUN,scan_cross)
fault-b1_chain_order: FAULT_CHECK = b1-frozen $(ON_B1_FAULT_DB)
fault-b1_chain_order: FAULT_EXPECTED = ^FAIL b1_frozen: scan chain positions \(kind, name\): [0-9]+ changed

fault-b1_shift_swap: FAULT_MAKE = python3 checks/faults/b1_scan_swap.py $(B1_NETLIST) $(FAULT_HERE)/6_b1.v
fault-b1_shift_swap: FAULT_CHECK = b1-shift-equivalence B1_NETLIST=$(FAULT_HERE)/6_b1.v B1_CHECK_DIR=$(FAULT_HERE)/checks
fault-b1_shift_swap: FAULT_EXPECTED = ^FAIL b1_shift_equivalence:

fault-b1_scan_cross: FAULT_MAKE = $(call B1_FAULT_DB_RUN,scan_cross)
fault-b1_scan_cross: FAULT_CHECK = b1-scan-shift $(ON_B1_FAULT_DB)
fault-b1_scan_cross: FAULT_EXPECTED = ^FAIL scan_shift: 2 of 16 chains do not shift

fault-b1_clock_slew: FAULT_MAKE = $(call B1_FAULT_DB_RUN,b0_clock_slew)
fault-b1_clock_slew: FAULT_CHECK = b1-targets $(ON_B1_FAULT_DB)
fault-b1_clock_slew: FAULT_EXPECTED = ^FAIL b0_estimate: [0-9]+ clock nets over 110 ps

endif
