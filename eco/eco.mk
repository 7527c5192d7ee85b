# Release 1.1: saturation erasure, as patches to a copy and an ECO on the routed 1.0 layout

ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v))

.PHONY: eco-copy

# Copy the RTL and bench, patch them, and point a design description at the copy:
# $(call patched_copy,FOLDER,PATCHES,MORE DESCRIPTION OPTIONS)
define patched_copy
	@echo "copy: patching a copy in $(1)"
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp --parents $(ECO_SOURCES) $(1)/
	@for patch in $(2); do \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(1) < $$patch \
	    || { echo "copy: $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/design_copy.py design.json $(1) $(3) > $(1)/design.json.new
	@mv $(1)/design.json.new $(1)/design.json
endef

STAMP_INPUTS_eco_copy = $(ECO_SOURCES) design.json $(ECO_PATCHES) eco/design_copy.py
$(ECO_DESIGN): $(call stamp,eco_copy)
	$(call patched_copy,$(ECO_COPY),$(ECO_PATCHES))

$(ECO_RTL_FILES): $(ECO_DESIGN) ;

eco-copy: $(ECO_DESIGN)

# Cones of the new and changed registers, from the 1.1 netlist against the routed 1.0 layout
ECO_START := $(BLOCK)/7_eco.odb
ECO_CONES := $(ECO_BLOCK)/cones.tcl
ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef

# Nets that synthesis keeps by name, where a cone stops
ECO_KEPT_NETS := core_reset_n ring_reset_n core_reset_ring_n bridge_reset_n

$(BLOCK)/7_eco.v: $(BLOCK)/7_eco.odb ;

STAMP_INPUTS_eco_cones = $(ECO_SYNTH_NETLIST) $(BLOCK)/7_eco.v flow/lib/eco_cones.py
$(ECO_CONES): $(call stamp,eco_cones)
	python3 flow/lib/eco_cones.py --changed $(ECO_SYNTH_NETLIST) --layout $(BLOCK)/7_eco.v \
	  --lef $(ECO_LEFS) --keep-nets $(ECO_KEPT_NETS) --out $@

# The ECO on the routed layout, in its own folder. A make that only reads the built layout, such as the
# views', sets ECO_LAYOUT_BUILT and skips these rules.
.PHONY: eco-layout
eco-layout: $(ECO_BLOCK)/8_eco.gds

ifndef ECO_LAYOUT_BUILT

# Sign-off's parasitics of the start, on which the ECO times every net that it leaves alone
ECO_START_PARASITICS := $(BLOCK)/signoff/eco_start/parasitics
$(ECO_START_PARASITICS)/SS.spef $(ECO_START_PARASITICS)/FF.spef: $(SIGNED_DEF) $(SIGNED_GDS)
	signoff run $(CONFIG) -j $(THREADS) --only parasitics --out $(BLOCK)/signoff/eco_start

ECO_ENV = $(LAYOUT_ENV) RESULTS_DIR=$(ECO_BLOCK) START_DB=$(ECO_START) ECO_CONES=$(ECO_CONES) \
  ECO_PARASITICS=$(ECO_START_PARASITICS)
STAMP_INPUTS_8_eco = $(LAYOUT_COMMON) $(ECO_START) $(ECO_CONES) flow/lib/eco_edit.tcl \
  flow/discriminator/eco_saturation.tcl $(ECO_START_PARASITICS)/SS.spef $(ECO_START_PARASITICS)/FF.spef
$(call stamp,8_eco): $(ECO_START) $(ECO_CONES) $(ECO_START_PARASITICS)/SS.spef $(ECO_START_PARASITICS)/FF.spef
$(ECO_BLOCK)/8_eco.odb: SHELL := /bin/bash
$(ECO_BLOCK)/8_eco.odb: .SHELLFLAGS := -o pipefail -c
$(ECO_BLOCK)/8_eco.odb: $(call stamp,8_eco)
	@mkdir -p $(ECO_BLOCK)/logs
	$(ECO_ENV) $(PNR_BATCH) flow/discriminator/eco_saturation.tcl 2>&1 | tee $(ECO_BLOCK)/logs/8_eco.log

$(ECO_BLOCK)/8_eco.def $(ECO_BLOCK)/8_eco.v: $(ECO_BLOCK)/8_eco.odb ;

STAMP_INPUTS_8_gds = $(ECO_BLOCK)/8_eco.def $(FLOW_DIR)/lib/gds.py $(BLOCK)/6_final.merge
$(ECO_BLOCK)/8_eco.gds: $(call stamp,8_gds)
	cd $(ECO_BLOCK) && $(KLAYOUT) -zz -r $(abspath $(FLOW_DIR)/lib/gds.py) -rd design=$(DESIGN) \
	  -rd inputs=$(abspath $(BLOCK)/6_final.merge) -rd def_file=8_eco.def -rd gds_file=8_eco.gds 2>&1 \
	  | tee logs/8_gds.log
endif

# Pictures of the ECO's cells as placed, before routing, and of the routed ECO
ECO_PLACED_PICTURE := runs/$(DESIGN)_1_1_placed.png
ECO_ROUTED_PICTURE := runs/$(DESIGN)_1_1_routed.png
.PHONY: eco-picture
eco-picture: $(ECO_PLACED_PICTURE) $(ECO_ROUTED_PICTURE)

$(ECO_PLACED_PICTURE): $(ECO_BLOCK)/8_eco.odb checks/picture.tcl
	$(LAYOUT_ENV) DEF=$(ECO_BLOCK)/8_eco_placed.def HIGHLIGHT=$(ECO_BLOCK)/8_eco_cells.txt PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit checks/picture.tcl
	magick $@ -colors 32 $@

$(ECO_ROUTED_PICTURE): $(ECO_BLOCK)/8_eco.odb checks/picture.tcl
	$(LAYOUT_ENV) DEF=$(ECO_BLOCK)/8_eco.def PICTURE=$@ ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit checks/picture.tcl
	magick $@ -colors 32 $@

# Sign-off of 1.1, with the project's own checks, the twelve slots and the views on its layout and RTL
ECO_CONFIG := signoff/$(DESIGN)_1_1.toml
ECO_SIGNOFF := signoff run $(ECO_CONFIG) -j $(THREADS) -D build=$(BUILD)
ECO_CHECKS := CHECK_DEF=$(ECO_BLOCK)/8_eco.def CHECK_NETLIST=$(ECO_BLOCK)/8_eco.v CHECK_OUT=$(ECO_BLOCK)/checks \
  CHECK_PARASITICS=$(ECO_BLOCK)/signoff/full/parasitics RTL_FILES="$(ECO_RTL_FILES)"
.PHONY: eco-model-test eco-function eco-except eco-except-check eco-own-checks eco-layout-check eco-twelve-slots eco-views \
  eco-views-same eco-views-same-case eco-signoff

eco-model-test: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory model-test MODEL_TB=$(ECO_COPY)/tb MODEL_TEST_DIR=$(ECO_BLOCK)/model_test

eco-function: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(ECO_BLOCK)/signoff/function

# The frozen table's except list, written from the ECO's list of changes, and its check
eco-except: $(ECO_BLOCK)/8_eco.odb
	python3 eco/frozen_except.py $(ECO_BLOCK)/reports/8_eco_changes.txt $(ECO_CONFIG)

eco-except-check: $(ECO_BLOCK)/8_eco.odb
	python3 eco/frozen_except.py --check $(ECO_BLOCK)/reports/8_eco_changes.txt $(ECO_CONFIG)

eco-own-checks: $(ECO_BLOCK)/8_eco.odb $(ECO_DESIGN)
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

eco-layout-check: $(ECO_BLOCK)/8_eco.odb
	$(LAYOUT_ENV) DEF=$(ECO_BLOCK)/8_eco.def FLOORPLAN_DEF=$(BLOCK)/2_floorplan.def \
	  $(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl

eco-twelve-slots: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory twelve-slots RTL_FILES="$(ECO_RTL_FILES)" SLOTS_TB=$(ECO_COPY)/tb \
	  SLOTS_OUT=$(ECO_BLOCK)/checks/twelve_slots

# Hand-off views of the ECO's layout, beside 1.0's, and the check that the slots take them unchanged
eco-views: $(ECO_BLOCK)/8_eco.odb
	@$(MAKE) --no-print-directory views BLOCK=$(ECO_BLOCK) VIEWS_STAGE=8_eco ECO_LAYOUT_BUILT=1 SYNTH_DIR=$(SYNTH_DIR)

eco-views-same:
	python3 flow/lib/views_same.py $(BLOCK)/handoff $(ECO_BLOCK)/handoff $(DESIGN)

# The check must fail on an abstract with one pin moved by a track: $(call views_same_case,BLOCK)
define views_same_case
	@mkdir -p $(1)/views/cases/handoff
	@cp $(1)/handoff/$(DESIGN)_outline.def $(1)/views/cases/handoff/
	@awk '/^  PIN clk$$/{pin = 1} pin && $$1 == "RECT" && !done{$$2 = sprintf("%.3f", $$2 + 0.144); \
	  $$4 = sprintf("%.3f", $$4 + 0.144); done = 1} /^  END clk$$/{pin = 0} {print}' \
	  $(1)/handoff/$(DESIGN).lef > $(1)/views/cases/handoff/$(DESIGN).lef
	@if python3 flow/lib/views_same.py $(BLOCK)/handoff $(1)/views/cases/handoff $(DESIGN) \
	  > $(1)/views/cases/same.log 2>&1; then \
	  cat $(1)/views/cases/same.log; echo "views-same: the moved pin went unnoticed"; exit 1; fi
	@grep -q 'pin clk' $(1)/views/cases/same.log \
	  || { cat $(1)/views/cases/same.log; echo "views-same: failed for another reason"; exit 1; }
	@echo "views-same: the moved clk pin was caught"
endef

eco-views-same-case:
	$(call views_same_case,$(ECO_BLOCK))

# Constraints of 1.1 on its synthesized netlist, since CI does not lay out the ECO
.PHONY: eco-ci-early
eco-ci-early: $(ECO_SYNTH_NETLIST)
	$(ECO_SIGNOFF) --early $(ECO_SYNTH_NETLIST) --out $(ECO_BLOCK)/signoff/ci_early

# Add SIGNOFF_FLAGS=--record to renew the 1.1 rows of runs/signoff.csv
eco-signoff: $(ECO_SYNTH_NETLIST) $(ECO_BLOCK)/8_eco.def $(ECO_BLOCK)/8_eco.gds
	@status=0; \
	$(MAKE) --no-print-directory eco-except-check || status=1; \
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO_BLOCK)/signoff/full || status=1; \
	$(MAKE) --no-print-directory eco-own-checks eco-layout-check eco-twelve-slots eco-assertion-case eco-views \
	  eco-views-same eco-views-same-case || status=1; \
	exit $$status

# The erasure's assertion must fail when scoring runs at half rate, since the next stride's write-back
# then reaches a tone's operand entries before the tone takes their flags
ECO_CASE := $(ECO_BLOCK)/cases/half_rate_scoring
.PHONY: eco-assertion-case
eco-assertion-case: $(ECO_DESIGN)
	@echo "eco-assertion-case: scoring at half rate"
	@rm -rf $(ECO_CASE)
	@mkdir -p $(ECO_CASE)
	@cp -r $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_CASE)/
	@patch --quiet -p1 -d $(ECO_CASE) < tests/cases/half_rate_scoring/half_rate.patch
	@python3 eco/design_copy.py design.json $(ECO_CASE) --plusargs +test=saturation > $(ECO_CASE)/design.json
	@if tclsh tools/bench.tcl $(ECO_CASE)/bench $(THREADS) $(ECO_CASE)/design.json > $(ECO_CASE)/bench.log 2>&1; then \
	  cat $(ECO_CASE)/bench.log; echo "eco-assertion-case: the late flags went unnoticed"; exit 1; fi
	@grep -q -r 'Scope: .*flags_of_own_stride' $(ECO_CASE)/bench \
	  || { cat $(ECO_CASE)/bench.log; echo "eco-assertion-case: the bench failed for another reason"; exit 1; }
	@echo "eco-assertion-case: flags_of_own_stride caught the late flags"
