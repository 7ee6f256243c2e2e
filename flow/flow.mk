# Layout stages through placement. tools/tools.mk gives the layout tool's command (PNR, PNR_FLAGS)
# and the content stamps, so a stage is redone when the content of its inputs changes.

OPENROAD ?= openroad
LAYOUT_DIR ?= $(BUILD)/layout
NETLIST ?= $(BUILD)/synth/evaporite.v
SDC ?= constraints/flow.sdc
SDC_FILES ?= $(SDC) $(filter-out $(SDC),$(wildcard constraints/*.sdc))

LAYOUT_ENV = THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) LAYOUT_DIR=$(LAYOUT_DIR)
LAYOUT_TOOL = $(if $(PNR),,$(error PNR names no layout tool; tools/tools.mk sets it))$(PNR) $(PNR_FLAGS)

COMMON_SCRIPTS := flow/settings.tcl flow/helpers.tcl flow/scan.tcl scripts/region_utilization.tcl
FLOORPLAN_SCRIPTS := $(COMMON_SCRIPTS) flow/floorplan.tcl flow/outline.tcl flow/macros.tcl \
  flow/rows.tcl flow/pins.tcl flow/pdn.tcl flow/regions.tcl
PLACE_SCRIPTS := $(COMMON_SCRIPTS) flow/place.tcl flow/place_reports.tcl flow/ir_estimate.tcl

$(eval $(call content_stamp,floorplan,$(NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS),$(NETLIST) $(SDC)))
$(eval $(call content_stamp,place,$(LAYOUT_DIR)/1_floorplan.odb $(SDC_FILES) $(PLACE_SCRIPTS),$(SDC)))

.PHONY: floorplan place check_floorplan

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

place: $(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/2_place.png

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -threads $(THREADS) -log $(LAYOUT_DIR)/1_floorplan.log flow/floorplan.tcl \
	  || { rm -f $@; exit 1; }

$(LAYOUT_DIR)/2_place.odb: $(STAMPS)/place.sha
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -threads $(THREADS) -log $(LAYOUT_DIR)/2_place.log flow/place.tcl \
	  || { rm -f $@; exit 1; }

$(LAYOUT_DIR)/2_place.png: $(LAYOUT_DIR)/2_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/2_place.def LAYOUT_IMAGE=$@ \
	  $(OPENROAD) -no_splash -exit flow/image.tcl

# Floorplan and scan rules: the starting utilization on the floorplan, the rest on both stages
check_floorplan: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/2_place.odb
	$(LAYOUT_ENV) LAYOUT_DB=$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_TOOL) scripts/check_floorplan.tcl
	$(LAYOUT_ENV) LAYOUT_DB=$(LAYOUT_DIR)/2_place.odb $(LAYOUT_TOOL) scripts/check_floorplan.tcl
