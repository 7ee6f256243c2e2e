# B0 stepping, an ECO on the routed A0 database

B0_DIR := $(BUILD)/b0
B0_CONSTRAINTS := $(B0_DIR)/constraints
B0_SDC := $(B0_CONSTRAINTS)/flow.sdc
A0_DB := $(LAYOUT_DIR)/5_final.odb

# B0's constraints are a patched copy of constraints/. The other files come out of the patch with
# flow.sdc.
B0_SDC_FILES := $(addprefix $(B0_CONSTRAINTS)/,$(notdir $(SDC_FILES)))
$(filter-out $(B0_SDC),$(B0_SDC_FILES)): $(B0_SDC) ;

B0_ENV = THREADS=$(THREADS) A0_DB=$(A0_DB) B0_DIR=$(B0_DIR) SDC=$(B0_SDC) LAYOUT_DIR=$(LAYOUT_DIR)

$(eval $(call content_stamp,b0_constraints,$(SDC_FILES) eco/b0_constraints.patch,))
$(eval $(call content_stamp,b0,$(A0_DB) $(B0_SDC_FILES) eco/b0.tcl eco/eco_procs.tcl $(COMMON_SCRIPTS),))
$(eval $(call content_stamp,b0_gds,$(B0_DIR)/6_b0.def flow/gds.py,$(KLAYOUT)))

.PHONY: b0-constraints b0 b0-gds b0-checks b0-equivalence b0-frozen

b0-constraints: $(B0_SDC)

$(B0_SDC): $(STAMPS)/b0_constraints.sha
	rm -rf $(B0_CONSTRAINTS)
	mkdir -p $(B0_DIR)
	cp -r constraints $(B0_CONSTRAINTS)
	patch -d $(B0_DIR) -p1 --quiet < eco/b0_constraints.patch || { rm -rf $(B0_CONSTRAINTS); exit 1; }

b0: $(B0_DIR)/6_b0.odb

$(B0_DIR)/6_b0.odb: $(STAMPS)/b0.sha
	$(B0_ENV) $(PNR_RUN) -log $(B0_DIR)/6_b0.log eco/b0.tcl || { rm -f $@; exit 1; }

$(B0_DIR)/6_b0.def: $(B0_DIR)/6_b0.odb

b0-gds: $(B0_DIR)/6_b0.gds $(B0_DIR)/6_b0.png $(B0_DIR)/timing/timing.txt

$(B0_DIR)/6_b0.gds: $(STAMPS)/b0_gds.sha
	LAYOUT_DEF=$(B0_DIR)/6_b0.def LAYOUT_GDS=$@ STREAM_INPUTS=$(LAYOUT_DIR)/stream_inputs.txt \
	  $(KLAYOUT) -zz -r flow/gds.py || { rm -f $@; exit 1; }

$(B0_DIR)/6_b0.png: $(B0_DIR)/6_b0.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ $(OPENROAD) -no_splash -exit flow/image.tcl

# B0 final timing
$(eval $(call content_stamp,b0_timing,$(B0_DIR)/6_b0.def $(B0_SDC_FILES) flow/final_timing.tcl flow/settings.tcl \
  $(TIMING_LIBERTY_DIR)/libraries.txt,$(OPENROAD)))

.PHONY: b0-timing
b0-timing: $(B0_DIR)/timing/timing.txt

$(B0_DIR)/timing/timing.txt: $(STAMPS)/b0_timing.sha
	$(call final_timing,$(B0_DIR)/6_b0.def,$(B0_CONSTRAINTS),$(B0_DIR)/timing)

# B0 against A0, scan included
b0-equivalence: $(B0_DIR)/6_b0.odb
	$(call netlist_equivalence,$(LAYOUT_DIR)/5_final.v,$(B0_DIR)/6_b0.v,$(B0_DIR)/equivalence)

# Own checks on B0, its targets and its frozen items against A0
B0_CHECK_DIR := $(B0_DIR)/checks
FROZEN_DUMP_RUN = THREADS=$(CHECK_THREADS) CHECK_DIR=$(B0_CHECK_DIR) $(call pnr_run,$(CHECK_THREADS))

b0-checks: $(B0_DIR)/6_b0.odb
	@status=0; \
	$(MAKE) --no-print-directory targets CHECK_DB=$(B0_DIR)/6_b0.odb CHECK_STEPPING=b0 CHECK_DIR=$(B0_CHECK_DIR) || status=1; \
	$(MAKE) --no-print-directory b0-frozen CHECK_DIR=$(B0_CHECK_DIR) || status=1; \
	exit $$status

b0-frozen: $(B0_DIR)/6_b0.odb
	$(call check_run,frozen_a0,CHECK_DB=$(A0_DB) FROZEN_DUMP=$(B0_CHECK_DIR)/frozen_a0.txt $(FROZEN_DUMP_RUN) checks/frozen_dump.tcl)
	$(call check_run,frozen_b0,CHECK_DB=$(B0_DIR)/6_b0.odb FROZEN_DUMP=$(B0_CHECK_DIR)/frozen_b0.txt $(FROZEN_DUMP_RUN) checks/frozen_dump.tcl)
	$(call check_run,b0_frozen,A0_DUMP=$(B0_CHECK_DIR)/frozen_a0.txt B0_DUMP=$(B0_CHECK_DIR)/frozen_b0.txt tclsh checks/b0_frozen.tcl)
