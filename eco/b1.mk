# B1 stepping, a functional change made as an ECO on the routed B0 database

B1_DIR := $(BUILD)/b1
B1_CONFIG := signoff/evaporite_b1.toml
B0_DB := $(B0_DIR)/6_b0.odb

# The synthesis of B1 runs in a second make on the patched copies, which must not make them again.
ifndef B1_SYNTH_RUN

# patched copies of the RTL and the bench
B1_RTL_FILES := $(patsubst rtl/%,$(B1_DIR)/rtl/%,$(RTL_FILES))
B1_TB_FILES := $(patsubst tb/%,$(B1_DIR)/tb/%,$(wildcard tb/*.sv))
B1_TB_PATCH := $(wildcard eco/b1_tb.patch)

$(eval $(call content_stamp,b1_rtl,$(RTL_FILES) eco/b1_rtl.patch,))
$(eval $(call content_stamp,b1_tb,$(wildcard tb/*) $(B1_TB_PATCH),))

.PHONY: b1-rtl b1-tb b1-design b1-synth b1-bench
b1-rtl: $(B1_DIR)/rtl/patched
b1-tb: $(B1_DIR)/tb/patched
b1-design: $(B1_DIR)/design.json

$(B1_DIR)/rtl/patched: $(STAMPS)/b1_rtl.sha
	rm -rf $(B1_DIR)/rtl
	mkdir -p $(B1_DIR)
	cp -r rtl $(B1_DIR)/rtl
	patch -d $(B1_DIR) -p1 --quiet --no-backup-if-mismatch < eco/b1_rtl.patch || { rm -rf $(B1_DIR)/rtl; exit 1; }
	touch $@

$(B1_DIR)/tb/patched: $(STAMPS)/b1_tb.sha
	@test -n "$(B1_TB_PATCH)" || { echo "eco/b1_tb.patch is missing"; exit 1; }
	rm -rf $(B1_DIR)/tb
	mkdir -p $(B1_DIR)
	cp -r tb $(B1_DIR)/tb
	patch -d $(B1_DIR) -p1 --quiet --no-backup-if-mismatch < eco/b1_tb.patch || { rm -rf $(B1_DIR)/tb; exit 1; }
	touch $@

$(B1_RTL_FILES): $(B1_DIR)/rtl/patched ;
$(B1_TB_FILES): $(B1_DIR)/tb/patched ;

# The design description names the patched copies, so that the RTL proof, the bench, coverage and mutants
# run on B1's RTL.
$(B1_DIR)/design.json: design.json $(B1_DIR)/rtl/patched $(B1_DIR)/tb/patched
	python3 -c 'import json, sys; \
	  d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(B1_DIR) $@

# The patched RTL with A0's synthesis settings, in build/b1/synth
b1-synth: $(B1_DIR)/rtl/patched
	$(MAKE) --no-print-directory B1_SYNTH_RUN=1 BUILD=$(B1_DIR) RTL_FILES="$(B1_RTL_FILES)" synth

$(B1_DIR)/synth/evaporite.v: b1-synth ;

b1-bench: $(B1_DIR)/design.json
	$(SIGNOFF) run $(B1_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(B1_DIR)/signoff/bench

endif
