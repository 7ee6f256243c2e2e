# B1's functional patch for the B0 database, from B0's netlist and the synthesized B1 netlist

ifndef B1_SYNTH_RUN

B1_PATCH_DIR := $(B1_DIR)/patch
B1_PATCH_INPUTS := $(B0_DIR)/6_b0.v $(B1_DIR)/synth/evaporite.v eco/b1_patch.py $(SLOW_CELL_LIBS) $(MACRO_LIBS)

$(B0_DIR)/6_b0.v: $(B0_DIR)/6_b0.odb ;

$(eval $(call content_stamp,b1_patch,$(B1_PATCH_INPUTS),))

.PHONY: b1-patch
b1-patch: $(B1_PATCH_DIR)/patch.tcl

$(B1_PATCH_DIR)/patch.tcl: $(STAMPS)/b1_patch.sha
	rm -rf $(B1_PATCH_DIR)
	mkdir -p $(B1_PATCH_DIR)
	python3 eco/b1_patch.py --old $(B0_DIR)/6_b0.v --new $(B1_DIR)/synth/evaporite.v \
	    --liberty "$(SLOW_CELL_LIBS)" --macro-liberty "$(MACRO_LIBS)" --out $(B1_PATCH_DIR) \
	    > $(B1_PATCH_DIR)/patch.log 2>&1 || { rm -f $@; tail -20 $(B1_PATCH_DIR)/patch.log; exit 1; }
	@grep -E '^(compare|verify|patch|PASS)' $(B1_PATCH_DIR)/patch.log

endif
