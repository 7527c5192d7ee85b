# Layout flow

FLOW_DIR := flow
include $(FLOW_DIR)/$(DESIGN)/config.mk

OPENROAD ?= openroad
KLAYOUT ?= klayout
LAYOUT_PICTURE := runs/$(DESIGN)_placed.png
LAYOUT_ENV := DESIGN=$(DESIGN) FLOW_DIR=$(FLOW_DIR) RESULTS_DIR=$(BLOCK) NETLIST=$(DESIGN_NETLIST) \
  SDC_FILE=$(DESIGN_SDC) THREADS=$(LAYOUT_THREADS)
LAYOUT_CHECK_ENV := $(LAYOUT_ENV) DEF=$(BLOCK)/3_place.def FLOORPLAN_DEF=$(BLOCK)/2_floorplan.def

# Stage inputs, held by content
LAYOUT_COMMON := $(FLOW_DIR)/lib/load.tcl $(FLOW_DIR)/lib/scan.tcl $(FLOW_DIR)/$(DESIGN)/setup.tcl \
  $(FLOW_DIR)/$(DESIGN)/config.mk $(DESIGN_SDC_SOURCES) $(DESIGN_SETUP_SOURCES)
STAMP_INPUTS_2_floorplan = $(LAYOUT_COMMON) $(DESIGN_NETLIST) $(FLOW_DIR)/lib/floorplan.tcl \
  $(FLOW_DIR)/$(DESIGN)/floorplan.tcl $(FLOW_DIR)/$(DESIGN)/pdn.tcl
STAMP_INPUTS_3_place = $(LAYOUT_COMMON) $(BLOCK)/2_floorplan.odb $(FLOW_DIR)/lib/place.tcl $(FLOW_DIR)/lib/spares.tcl

STAMP_INPUTS_4_cts = $(LAYOUT_COMMON) $(BLOCK)/3_place.odb $(FLOW_DIR)/lib/cts.tcl $(FLOW_DIR)/$(DESIGN)/clock.tcl
STAMP_INPUTS_5_1_grt = $(LAYOUT_COMMON) $(BLOCK)/4_cts.odb $(FLOW_DIR)/lib/grt.tcl
STAMP_INPUTS_5_2_route = $(LAYOUT_COMMON) $(BLOCK)/5_1_grt.odb $(FLOW_DIR)/lib/route.tcl
STAMP_INPUTS_6_final = $(LAYOUT_COMMON) $(BLOCK)/5_2_route.odb $(FLOW_DIR)/lib/final.tcl
STAMP_INPUTS_6_gds = $(BLOCK)/6_final.def $(FLOW_DIR)/lib/gds.py
ECO_PARASITICS ?= $(BLOCK)/signoff/pre_eco/parasitics
STAMP_INPUTS_7_eco = $(LAYOUT_COMMON) $(BLOCK)/6_final.odb $(FLOW_DIR)/$(DESIGN)/eco.tcl \
  $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef
STAMP_INPUTS_7_gds = $(BLOCK)/7_eco.def $(FLOW_DIR)/lib/gds.py

.PHONY: floorplan place cts grt route final gds eco layout-check layout-check-case layout-picture
floorplan: $(BLOCK)/2_floorplan.odb
place: $(BLOCK)/3_place.odb
cts: $(BLOCK)/4_cts.odb
grt: $(BLOCK)/5_1_grt.odb
route: $(BLOCK)/5_2_route.odb
final: $(BLOCK)/6_final.odb
gds: $(BLOCK)/6_final.gds
eco: $(BLOCK)/7_eco.gds

# Stages, each logged in full
$(BLOCK)/%.odb $(BLOCK)/%.gds: SHELL := /bin/bash
$(BLOCK)/%.odb $(BLOCK)/%.gds: .SHELLFLAGS := -o pipefail -c

$(BLOCK)/2_floorplan.odb: $(call stamp,2_floorplan) | $(DESIGN_NETLIST)
	@mkdir -p $(BLOCK)/logs
	$(LAYOUT_ENV) $(PNR_BATCH) $(FLOW_DIR)/lib/floorplan.tcl 2>&1 | tee $(BLOCK)/logs/2_floorplan.log

$(call stamp,3_place): $(BLOCK)/2_floorplan.odb
$(BLOCK)/3_place.odb: $(call stamp,3_place)
	@mkdir -p $(BLOCK)/logs
	$(LAYOUT_ENV) $(PNR_BATCH) $(FLOW_DIR)/lib/place.tcl 2>&1 | tee $(BLOCK)/logs/3_place.log

$(call stamp,4_cts): $(BLOCK)/3_place.odb
$(BLOCK)/4_cts.odb: $(call stamp,4_cts)
	@mkdir -p $(BLOCK)/logs
	$(LAYOUT_ENV) $(PNR_BATCH) $(FLOW_DIR)/lib/cts.tcl 2>&1 | tee $(BLOCK)/logs/4_cts.log

$(call stamp,5_1_grt): $(BLOCK)/4_cts.odb
$(BLOCK)/5_1_grt.odb: $(call stamp,5_1_grt)
	@mkdir -p $(BLOCK)/logs
	$(LAYOUT_ENV) $(PNR_BATCH) $(FLOW_DIR)/lib/grt.tcl 2>&1 | tee $(BLOCK)/logs/5_1_grt.log

$(call stamp,5_2_route): $(BLOCK)/5_1_grt.odb
$(BLOCK)/5_2_route.odb: $(call stamp,5_2_route)
	@mkdir -p $(BLOCK)/logs
	$(LAYOUT_ENV) $(PNR_BATCH) $(FLOW_DIR)/lib/route.tcl 2>&1 | tee $(BLOCK)/logs/5_2_route.log

$(call stamp,6_final): $(BLOCK)/5_2_route.odb
$(BLOCK)/6_final.odb: $(call stamp,6_final)
	@mkdir -p $(BLOCK)/logs
	$(LAYOUT_ENV) $(PNR_BATCH) $(FLOW_DIR)/lib/final.tcl 2>&1 | tee $(BLOCK)/logs/6_final.log

$(FINAL_DEF) $(BLOCK)/6_final.v: $(BLOCK)/6_final.odb ;

# Merge the routed layout with the cells' layouts, reading the DEF from its own folder so that the
# technology's relative paths keep the vias
$(call stamp,6_gds): $(BLOCK)/6_final.odb
$(FINAL_GDS): $(call stamp,6_gds)
	@mkdir -p $(BLOCK)/logs
	cd $(BLOCK) && $(KLAYOUT) -zz -r $(abspath $(FLOW_DIR)/lib/gds.py) -rd design=$(DESIGN) \
	  -rd inputs=6_final.merge -rd def_file=6_final.def -rd gds_file=6_final.gds 2>&1 | tee logs/6_gds.log

# Timing ECO on the routed layout, on the sign-off's parasitics where a run left them
$(call stamp,7_eco): $(BLOCK)/6_final.odb
$(BLOCK)/7_eco.odb: $(call stamp,7_eco)
	@mkdir -p $(BLOCK)/logs
	$(LAYOUT_ENV) ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) $(PNR_BATCH) $(FLOW_DIR)/$(DESIGN)/eco.tcl 2>&1 \
	  | tee $(BLOCK)/logs/7_eco.log

$(BLOCK)/7_eco.def: $(BLOCK)/7_eco.odb ;

$(call stamp,7_gds): $(BLOCK)/7_eco.odb
$(BLOCK)/7_eco.gds: $(call stamp,7_gds)
	cd $(BLOCK) && $(KLAYOUT) -zz -r $(abspath $(FLOW_DIR)/lib/gds.py) -rd design=$(DESIGN) \
	  -rd inputs=6_final.merge -rd def_file=7_eco.def -rd gds_file=7_eco.gds 2>&1 | tee logs/7_gds.log

# Floorplan and scan targets of the placed design
layout-check: $(BLOCK)/3_place.odb
	$(LAYOUT_CHECK_ENV) $(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl

# The check must fail on the placed design with one macro turned
layout-check-case: $(BLOCK)/3_place.odb
	@mkdir -p $(BLOCK)/cases
	$(LAYOUT_CHECK_ENV) CASE=$(BLOCK)/cases/rotated_macro.def \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/rotated_macro/generate.tcl
	@if $(LAYOUT_ENV) DEF=$(BLOCK)/cases/rotated_macro.def CHECKS=macros \
	  $(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl; then \
	  echo "check: the turned macro went unnoticed"; exit 1; \
	else \
	  echo "check: the turned macro was caught"; \
	fi

# Pictures of the placed and the routed layout, cut to 32 colours to stay small
ROUTED_PICTURE := runs/$(DESIGN)_routed.png
layout-picture: $(LAYOUT_PICTURE) $(ROUTED_PICTURE)
$(ROUTED_PICTURE): $(BLOCK)/7_eco.odb checks/picture.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) DEF=$(BLOCK)/7_eco.def PICTURE=$@ ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit checks/picture.tcl
	magick $@ -colors 32 $@

$(LAYOUT_PICTURE): $(BLOCK)/3_place.odb checks/picture.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) DEF=$(BLOCK)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit checks/picture.tcl
	magick $@ -colors 32 $@

# Setup slack by path class at a stage, 3_place unless CLASS_STAGE names another
CLASS_STAGE ?= 3_place
.PHONY: path-classes
path-classes: $(BLOCK)/$(CLASS_STAGE).odb
	@$(LAYOUT_ENV) CLASS_STAGE=$(CLASS_STAGE) $(PNR_BATCH) $(FLOW_DIR)/lib/path_classes.tcl 2>&1 \
	  | tee $(BLOCK)/logs/path_classes_$(CLASS_STAGE).log | grep '^classes:'

# Picture of the placed layout with the cells of a list marked
.PHONY: layout-picture-highlight
layout-picture-highlight: $(BLOCK)/3_place.odb checks/picture.tcl
	$(LAYOUT_ENV) DEF=$(BLOCK)/3_place.def HIGHLIGHT=$(HIGHLIGHT_LIST) PICTURE=$(HIGHLIGHT_PICTURE) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit checks/picture.tcl
	magick $(HIGHLIGHT_PICTURE) -colors 32 $(HIGHLIGHT_PICTURE)
