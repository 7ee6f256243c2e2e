# Target checks beside sign-off

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := 4
CHECKS := slvt-share hold-buffers clock-targets $(if $(filter a0,$(LEVEL)),b0-readiness) shift-exceptions scan-shift \
  four-state

# Newest layout stage, or CHECK_DB=FILE
CHECK_DB ?= $(firstword $(wildcard $(addprefix $(LAYOUT_DIR)/,5_final.odb 4_route.odb 3_cts.odb 2_place.odb)))

CHECK_LAYOUT_RUN = THREADS=$(CHECK_THREADS) CHECK_DIR=$(CHECK_DIR) CHECK_DB=$(CHECK_DB) \
    $(if $(CHECK_CONSTRAINTS),CHECK_CONSTRAINTS=$(CHECK_CONSTRAINTS)) \
    $(call pnr_run,$(CHECK_THREADS))

# $(call check_run,NAME,COMMAND), output in NAME.log
# A check passes only on exit 0 with a PASS line, so a crash or a run that stops early fails.
define check_run
@mkdir -p $(CHECK_DIR)
@echo "check $(1)"
@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
  grep -E '^(FIGURE|PASS|FAIL) ' $(CHECK_DIR)/$(1).log; \
  if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(CHECK_DIR)/$(1).log; then \
    grep -vE '^(FIGURE|PASS|FAIL) ' $(CHECK_DIR)/$(1).log | tail -n 4; echo "$(1) failed with exit $$status, see $(CHECK_DIR)/$(1).log"; exit 1; \
  fi
endef

.PHONY: targets $(CHECKS)

# Every check, even after a failure
targets:
	@echo "target checks on $(or $(CHECK_DB),no layout database)"
	@for database in $(if $(CHECK_DB),$(wildcard $(LAYOUT_DIR)/*.odb)); do \
	  if [ $$database -nt $(CHECK_DB) ]; then echo "note: $$database is newer than $(CHECK_DB)"; fi; \
	done
	@failed=; for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory CHECK_DB=$(CHECK_DB) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "target checks failed:$$failed"; exit 1; fi; \
	echo "target checks passed"

# Cell checks
slvt-share:
	$(call check_run,slvt_share,$(CHECK_LAYOUT_RUN) checks/slvt_share.tcl)

hold-buffers:
	$(call check_run,hold_buffers,$(CHECK_LAYOUT_RUN) checks/hold_buffers.tcl)

# Clock trees
clock-targets:
	$(call check_run,clock_targets,$(CHECK_LAYOUT_RUN) checks/clock_targets.tcl)

# B0 readiness
# The stepping is an argument, since nothing in a B0 database marks it as one. With CHECK_STEPPING=b0, as make b0-checks
# gives it, the database must also meet B0's transition and hold limits as it stands, and its move limit comes from A0's
# final database. B1 keeps B0's targets, so CHECK_STEPPING=b1 (make b1-targets) is judged as B0 is, with B0's database
# in place of A0's for the move limit.
CHECK_STEPPING ?= a0
CHECK_A0_DB = $(if $(filter b0,$(CHECK_STEPPING)),$(LAYOUT_DIR)/5_final.odb,$(if $(filter b1,$(CHECK_STEPPING)),$(B0_DIR)/6_b0.odb,$(CHECK_DB)))
CHECK_ESTIMATE_STEPPING = $(if $(filter b1,$(CHECK_STEPPING)),b0,$(CHECK_STEPPING))
uc = $(subst a,A,$(subst b,B,$(1)))

b0-readiness:
	@case '$(CHECK_STEPPING)' in a0|b0|b1) ;; *) echo "CHECK_STEPPING is '$(CHECK_STEPPING)', not a0, b0 or b1"; exit 1 ;; esac
	@rm -f $(addprefix $(CHECK_DIR)/b0_,func.txt shift.txt trial.txt a0_dump.txt)
	$(call check_run,b0_func,CHECK_MODE=func $(CHECK_LAYOUT_RUN) checks/b0_readiness.tcl)
	$(call check_run,b0_shift,CHECK_MODE=shift $(CHECK_LAYOUT_RUN) checks/b0_readiness.tcl)
	$(call check_run,b0_trial,CHECK_MODE=flow $(CHECK_LAYOUT_RUN) checks/b0_readiness.tcl)
	$(call check_run,b0_a0_cells,THREADS=$(CHECK_THREADS) CHECK_DIR=$(CHECK_DIR) CHECK_DB=$(CHECK_A0_DB) \
	  FROZEN_DUMP=$(CHECK_DIR)/b0_a0_dump.txt $(call pnr_run,$(CHECK_THREADS)) checks/frozen_dump.tcl)
	$(call check_run,b0_estimate,CHECK_DIR=$(CHECK_DIR) CHECK_STEPPING=$(CHECK_ESTIMATE_STEPPING) \
	  CHECK_STEPPING_NAME=$(call uc,$(CHECK_STEPPING)) tclsh checks/b0_estimate.tcl)

# Shift mode's hold exception
shift-exceptions:
	$(call check_run,shift_exceptions,$(CHECK_LAYOUT_RUN) checks/shift_exceptions.tcl)

# Scan shift simulation
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_ORDER ?= $(LAYOUT_DIR)/$(if $(filter %/2_place.odb,$(CHECK_DB)),scan_order.txt,scan_order_cts.txt)
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
MACRO_MODELS := models/fakeregfile_128x64.sv checks/fakeram_256x64.sv

# The kit models its RVT cells only. The LVT and SLVT models are the RVT files with the cell names
# changed, less the primitives that the RVT files already define.
SCAN_CELL_MODELS := $(foreach model,$(KIT_CELL_MODELS),$(foreach flavour,L SL,\
    $(SCAN_DIR)/models/$(basename $(notdir $(model)))_$(flavour).v))

SCAN_SIM = $(call sim_run,scan_shift_tb,$(SCAN_DIR)/netlist.v $(MACRO_MODELS) checks/scan_shift_tb.sv,\
    $(KIT_CELL_MODELS) $(SCAN_CELL_MODELS),+chain_lengths=$(SCAN_DIR)/chain_lengths.hex,$(CHECK_THREADS))

scan-shift:
	@test $(words $(KIT_CELL_MODELS)) -eq 5 || { echo "expected 5 RVT cell model files under $(PLATFORM_DIR)"; exit 1; }
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)/models
	$(call check_run,scan_netlist,SCAN_ORDER=$(SCAN_ORDER) $(CHECK_LAYOUT_RUN) checks/scan_netlist.tcl)
	@for model in $(KIT_CELL_MODELS); do \
	  for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	      > $(SCAN_DIR)/models/$$(basename $$model .v)_$$flavour.v || exit 1; \
	  done; \
	done
	$(call check_run,scan_shift,$(SCAN_SIM))

# Four-state RTL run on one case
FOUR_STATE_CASE ?= tests/cases/carry
FOUR_STATE_SIM = $(call sim_run,four_state_tb,$(RTL_FILES) $(MACRO_MODELS) checks/four_state_tb.sv,$(KIT_CELL_MODELS),\
    +case=$(FOUR_STATE_CASE),$(CHECK_THREADS))

four-state:
	$(call check_run,four_state,$(FOUR_STATE_SIM))

# Hold as the layout tool reads the routed and the global-routed database, against final timing
HOLD_COMPARE_DIR = $(CHECK_DIR)/hold
hold_list = $(LAYOUT_ENV) HOLD_DB=$(1) HOLD_SDC=$(SDC) HOLD_SPEF=$(2) HOLD_OUT=$(HOLD_COMPARE_DIR)/$(3).txt \
  $(call pnr_run,$(CHECK_THREADS)) scripts/layout_hold_endpoints.tcl > $(HOLD_COMPARE_DIR)/$(3).log 2>&1 \
  || { tail -n 4 $(HOLD_COMPARE_DIR)/$(3).log; exit 1; }

.PHONY: hold-compare
hold-compare: $(LAYOUT_DIR)/timing/timing.txt
	@mkdir -p $(HOLD_COMPARE_DIR)
	$(call hold_list,$(LAYOUT_DIR)/5_final.odb,$(LAYOUT_DIR)/5_final.spef,extracted)
	$(call hold_list,$(LAYOUT_DIR)/4_global_route.odb,,global_route)
	python3 scripts/hold_compare.py $(HOLD_COMPARE_DIR)/extracted.txt $(LAYOUT_DIR)/timing --label "$(LEVEL) extracted"
	python3 scripts/hold_compare.py $(HOLD_COMPARE_DIR)/global_route.txt $(LAYOUT_DIR)/timing --label "$(LEVEL) global routes"
	python3 scripts/hold_compare.py $(HOLD_COMPARE_DIR)/global_route.txt $(LAYOUT_DIR)/timing --rank layout \
	  --label "$(LEVEL) global routes, its own worst"

# Clock arrival, branch and place of every register at SS, for reading what sets the skew
.PHONY: clock-sinks
clock-sinks: $(LAYOUT_DIR)/timing/timing.txt
	@mkdir -p $(CHECK_DIR)
	THREADS=$(CHECK_THREADS) SINKS_DEF=$(LAYOUT_DIR)/6_final.def SINKS_SPEF=$(LAYOUT_DIR)/timing/final.spef \
	  SINKS_OUT=$(CHECK_DIR)/clock_sinks.tsv TIMING_LIBERTY_DIR=$(TIMING_LIBERTY_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_sinks.tcl > $(CHECK_DIR)/clock_sinks.log 2>&1 \
	  || { tail -n 4 $(CHECK_DIR)/clock_sinks.log; exit 1; }
	@tail -n 1 $(CHECK_DIR)/clock_sinks.log
