# B1 layout session: the functional patch and spare gates on the routed B0 database

ifndef B1_SYNTH_RUN

B1_PATCH_DIR ?= $(B1_DIR)/patch
B1_PATCH_FILES := $(addprefix $(B1_PATCH_DIR)/,patch.tcl new_instances.txt removed_instances.txt touched_nets.txt)
$(filter-out %/patch.tcl,$(B1_PATCH_FILES)): $(B1_PATCH_DIR)/patch.tcl ;

B1_ENV = THREADS=$(THREADS) B0_DB=$(B0_DB) B1_DIR=$(B1_DIR) SDC=$(B0_SDC) LAYOUT_DIR=$(LAYOUT_DIR) \
  B1_PATCH=$(B1_PATCH_DIR)

$(eval $(call content_stamp,b1,$(B0_DB) $(B0_SDC_FILES) $(B1_PATCH_FILES) eco/b1.tcl eco/eco_procs.tcl $(COMMON_SCRIPTS),))
$(eval $(call content_stamp,b1_gds,$(B1_DIR)/6_b1.def flow/gds.py,$(KLAYOUT)))

.PHONY: b1 b1-gds b1-timing

b1: $(B1_DIR)/6_b1.odb

$(B1_DIR)/6_b1.odb: $(STAMPS)/b1.sha
	mkdir -p $(B1_DIR)
	$(B1_ENV) $(PNR_RUN) -log $(B1_DIR)/6_b1.log eco/b1.tcl || { rm -f $@; exit 1; }

$(B1_DIR)/6_b1.def $(B1_DIR)/6_b1.v $(B1_DIR)/eco_summary.txt: $(B1_DIR)/6_b1.odb ;

b1-gds: $(B1_DIR)/6_b1.gds $(B1_DIR)/6_b1.png $(B1_DIR)/timing/timing.txt

$(B1_DIR)/6_b1.gds: $(STAMPS)/b1_gds.sha
	LAYOUT_DEF=$(B1_DIR)/6_b1.def LAYOUT_GDS=$@ STREAM_INPUTS=$(LAYOUT_DIR)/stream_inputs.txt \
	  $(KLAYOUT) -zz -r flow/gds.py || { rm -f $@; exit 1; }

# Patch cells and spare gates in two colours over the layout
$(B1_DIR)/6_b1.png: $(B1_DIR)/6_b1.def eco/b1_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ $(OPENROAD) -gui -no_splash -exit eco/b1_image.tcl \
	  > $(B1_DIR)/6_b1_png.log 2>&1 || { tail -n 4 $(B1_DIR)/6_b1_png.log; rm -f $@; exit 1; }

# The picture in B1's run record
.PHONY: b1-picture
b1-picture: $(B1_DIR)/6_b1.png
	cp $< runs/b1_eco.png

# B1 final timing under B0's constraints
$(eval $(call content_stamp,b1_timing,$(B1_DIR)/6_b1.def $(B0_SDC_FILES) flow/final_timing.tcl flow/settings.tcl \
  $(TIMING_LIBERTY_DIR)/libraries.txt,$(OPENROAD)))

b1-timing: $(B1_DIR)/timing/timing.txt

$(B1_DIR)/timing/timing.txt: $(STAMPS)/b1_timing.sha
	$(call final_timing,$(B1_DIR)/6_b1.def,$(B0_CONSTRAINTS),$(B1_DIR)/timing)

endif
