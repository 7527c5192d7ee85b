# Layout flow

FLOW_DIR := flow
include $(FLOW_DIR)/$(DESIGN)/config.mk

OPENROAD ?= openroad
LAYOUT_PICTURE := runs/$(DESIGN)_placed.png
LAYOUT_ENV := DESIGN=$(DESIGN) FLOW_DIR=$(FLOW_DIR) RESULTS_DIR=$(BLOCK) NETLIST=$(DESIGN_NETLIST) \
  SDC_FILE=$(DESIGN_SDC) THREADS=$(THREADS)
LAYOUT_CHECK_ENV := $(LAYOUT_ENV) DEF=$(BLOCK)/3_place.def FLOORPLAN_DEF=$(BLOCK)/2_floorplan.def

# Stage inputs, held by content
LAYOUT_COMMON := $(FLOW_DIR)/lib/load.tcl $(FLOW_DIR)/lib/scan.tcl $(FLOW_DIR)/$(DESIGN)/setup.tcl \
  $(FLOW_DIR)/$(DESIGN)/config.mk $(DESIGN_SDC_SOURCES)
STAMP_INPUTS_2_floorplan = $(LAYOUT_COMMON) $(DESIGN_NETLIST) $(FLOW_DIR)/lib/floorplan.tcl \
  $(FLOW_DIR)/$(DESIGN)/floorplan.tcl $(FLOW_DIR)/$(DESIGN)/pdn.tcl
STAMP_INPUTS_3_place = $(LAYOUT_COMMON) $(BLOCK)/2_floorplan.odb $(FLOW_DIR)/lib/place.tcl

.PHONY: floorplan place layout-check layout-check-case layout-picture
floorplan: $(BLOCK)/2_floorplan.odb
place: $(BLOCK)/3_place.odb

# Stages, each logged in full
$(BLOCK)/%.odb: SHELL := /bin/bash
$(BLOCK)/%.odb: .SHELLFLAGS := -o pipefail -c

$(BLOCK)/2_floorplan.odb: $(call stamp,2_floorplan) | $(DESIGN_NETLIST)
	@mkdir -p $(BLOCK)/logs
	$(LAYOUT_ENV) $(PNR_BATCH) $(FLOW_DIR)/lib/floorplan.tcl 2>&1 | tee $(BLOCK)/logs/2_floorplan.log

$(call stamp,3_place): $(BLOCK)/2_floorplan.odb
$(BLOCK)/3_place.odb: $(call stamp,3_place)
	@mkdir -p $(BLOCK)/logs
	$(LAYOUT_ENV) $(PNR_BATCH) $(FLOW_DIR)/lib/place.tcl 2>&1 | tee $(BLOCK)/logs/3_place.log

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

# Picture of the placed layout, cut to 32 colours to stay small
layout-picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(BLOCK)/3_place.odb checks/picture.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) DEF=$(BLOCK)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit checks/picture.tcl
	magick $@ -colors 32 $@
