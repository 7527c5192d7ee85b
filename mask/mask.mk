# Release 2.1: the tone mask, as a metal-only ECO on a spare-cell base of the 1.25 GHz grade

MASK := $(DESIGN)_2_1
MASK_BLOCK := $(BUILD)/$(MASK)
MASK_COPY := $(MASK_BLOCK)/copy
MASK_DESIGN := $(MASK_COPY)/design.json
MASK_RTL_FILES := $(addprefix $(MASK_COPY)/,$(RTL_FILES))
MASK_CONFIG := signoff/$(MASK).toml
MASK_PATCHES := $(GRADE_PATCHES) mask/rtl.patch
MASK_SIGNOFF := signoff run $(MASK_CONFIG) -j $(THREADS) -D build=$(BUILD)

# The copy: the grade's, with the mask's patch on top
STAMP_INPUTS_mask_copy = $(ECO_SOURCES) design.json $(MASK_PATCHES) eco/design_copy.py
$(MASK_DESIGN): $(call stamp,mask_copy)
	$(call patched_copy,$(MASK_COPY),$(MASK_PATCHES),--period $(GRADE_PERIOD) \
	  --flow $(GRADE_FLOW_DIR)/$(DESIGN)/config.mk $(GRADE_SDC))

$(MASK_RTL_FILES): $(MASK_DESIGN) ;

.PHONY: mask-copy mask-lint mask-synth mask-function mask-own-bench
mask-copy: $(MASK_DESIGN)

mask-lint: $(MASK_DESIGN)
	@$(MAKE) --no-print-directory lint BLOCK=$(MASK_BLOCK) RTL_FILES="$(MASK_RTL_FILES)"

# Release 2.1's netlist, synthesized as the grade's but with the base's registers and, where they fit, its
# operators' builds: the ECO is found by comparing it with the base register by register, and sign-off proves
# the ECO's netlist against it. Built freely, MAC lane 0's low product came out unlike the base's (run 31).
MASK_LIKE := $(SPARES_BLOCK)/1_synth/choices.txt
mask-synth: $(MASK_DESIGN)
	@$(SPARES_MAKE) synth
	@$(MAKE) --no-print-directory synth BLOCK=$(MASK_BLOCK) RTL_FILES="$(MASK_RTL_FILES)" FUNC_SDC=$(GRADE_SDC) \
	  SYNTH_LIKE=$(MASK_LIKE) SYNTH_LIKE_NETLIST=$(SPARES_BLOCK)/1_synth/$(DESIGN).v

# Constraints of 2.1 on its synthesized netlist, since CI does not lay out the ECO
.PHONY: mask-ci-early
mask-ci-early: $(MASK_DESIGN)
	@$(MAKE) --no-print-directory mask-synth
	$(MASK_SIGNOFF) --early $(MASK_SYNTH_NETLIST) --out $(MASK_BLOCK)/signoff/ci_early

# The locked bench and the mask's own bench, with mutants and coverage on 2.1's RTL
mask-function: $(MASK_DESIGN)
	$(MASK_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(MASK_BLOCK)/signoff/function

# The metal-only ECO on the signed-off spare base. The change is found by comparing 2.1's netlist with the
# base's, register by register, and mapped onto spares by flow/discriminator/eco_tone_mask.tcl.
MASK_SYNTH_NETLIST := $(MASK_BLOCK)/1_synth/$(DESIGN).v
MASK_START := $(SPARES_BLOCK)/7_eco.odb
MASK_CONES := $(MASK_BLOCK)/cones.tcl
MASK_CHANGES := runs/$(MASK)_eco_changes.txt
MASK_ENV = DESIGN=$(DESIGN) FLOW_DIR=$(SPARES_FLOW_DIR) RESULTS_DIR=$(MASK_BLOCK) THREADS=$(LAYOUT_THREADS) \
  SDC_FILE=$(GRADE_SDC)
.PHONY: mask-layout

$(MASK_BLOCK)/8_mask_edit.odb $(MASK_BLOCK)/8_mask_route.def $(MASK_BLOCK)/8_mask.odb: SHELL := /bin/bash
$(MASK_BLOCK)/8_mask_edit.odb $(MASK_BLOCK)/8_mask_route.def $(MASK_BLOCK)/8_mask.odb: .SHELLFLAGS := -o pipefail -c

# Stop before the ECO when the rebuilt base is not the signed-off one
mask-layout: $(MASK_DESIGN)
	@$(MAKE) --no-print-directory spares-digest-check
	@$(MAKE) --no-print-directory mask-synth
	@$(MAKE) --no-print-directory $(MASK_BLOCK)/8_mask.gds

# A make that only reads the built layout, such as the views', sets MASK_LAYOUT_BUILT and skips these rules
ifndef MASK_LAYOUT_BUILT

STAMP_INPUTS_mask_cones = $(MASK_SYNTH_NETLIST) $(SPARES_BLOCK)/7_eco.v flow/lib/eco_cones.py
$(MASK_CONES): $(call stamp,mask_cones)
	python3 flow/lib/eco_cones.py --changed $(MASK_SYNTH_NETLIST) --layout $(SPARES_BLOCK)/7_eco.v \
	  --lef $(ECO_LEFS) --keep-nets $(ECO_KEPT_NETS) --out $@

# Sign-off's parasitics of the base, on which the ECO orders the return word's bits by slack
MASK_START_PARASITICS := $(SPARES_BLOCK)/signoff/mask_start/parasitics
$(MASK_START_PARASITICS)/SS.spef: $(SPARES_BLOCK)/7_eco.def $(SPARES_BLOCK)/7_eco.gds
	$(SPARES_SIGNOFF) --only parasitics --out $(SPARES_BLOCK)/signoff/mask_start

STAMP_INPUTS_8_mask_edit = $(MASK_START) $(MASK_CONES) flow/discriminator/eco_tone_mask.tcl flow/lib/eco_spares.tcl \
  flow/lib/eco_edit.tcl flow/lib/load.tcl $(SPARES_FLOW_DIR)/$(DESIGN)/setup.tcl $(MASK_START_PARASITICS)/SS.spef
$(call stamp,8_mask_edit): $(MASK_START_PARASITICS)/SS.spef
$(MASK_BLOCK)/8_mask_edit.odb $(MASK_BLOCK)/8_mask_edit.def $(MASK_BLOCK)/8_mask_nets.txt: $(call stamp,8_mask_edit)
	@mkdir -p $(MASK_BLOCK)/logs
	$(MASK_ENV) START_DB=$(MASK_START) ECO_CONES=$(MASK_CONES) ECO_CHANGE_LIST=$(MASK_CHANGES) \
	  ECO_PARASITICS=$(MASK_START_PARASITICS) \
	  $(PNR_BATCH) flow/discriminator/eco_tone_mask.tcl 2>&1 | tee $(MASK_BLOCK)/logs/8_mask_edit.log

STAMP_INPUTS_8_mask_route = $(MASK_BLOCK)/8_mask_edit.def $(MASK_BLOCK)/8_mask_nets.txt flow/lib/eco_route_held.tcl
$(MASK_BLOCK)/8_mask_route.def: $(call stamp,8_mask_route)
	$(MASK_ENV) ECO_EDIT_DEF=$(MASK_BLOCK)/8_mask_edit.def ECO_NETS=$(MASK_BLOCK)/8_mask_nets.txt \
	  $(PNR_BATCH) flow/lib/eco_route_held.tcl 2>&1 | tee $(MASK_BLOCK)/logs/8_mask_route.log
	@grep -q 'Number of violations = 0' $(MASK_BLOCK)/logs/8_mask_route.log \
	  || { echo "eco: the routed nets have violations"; exit 1; }

STAMP_INPUTS_8_mask = $(MASK_BLOCK)/8_mask_route.def $(MASK_BLOCK)/8_mask_edit.def flow/lib/def_splice.py \
  flow/lib/eco_finish.tcl
$(MASK_BLOCK)/8_mask.odb $(MASK_BLOCK)/8_mask.def $(MASK_BLOCK)/8_mask.v: $(call stamp,8_mask)
	python3 flow/lib/def_splice.py $(MASK_BLOCK)/8_mask_edit.def $(MASK_BLOCK)/8_mask_route.def \
	  $(MASK_BLOCK)/8_mask_nets.txt $(MASK_BLOCK)/8_mask_spliced.def
	$(MASK_ENV) ECO_SPLICED_DEF=$(MASK_BLOCK)/8_mask_spliced.def \
	  $(PNR_BATCH) flow/lib/eco_finish.tcl 2>&1 | tee $(MASK_BLOCK)/logs/8_mask.log

STAMP_INPUTS_8_mask_gds = $(MASK_BLOCK)/8_mask.def $(SPARES_FLOW_DIR)/lib/gds.py $(SPARES_BLOCK)/6_final.merge
$(MASK_BLOCK)/8_mask.gds: $(call stamp,8_mask_gds)
	cd $(MASK_BLOCK) && $(KLAYOUT) -zz -r $(abspath $(SPARES_FLOW_DIR)/lib/gds.py) -rd design=$(DESIGN) \
	  -rd inputs=$(abspath $(SPARES_BLOCK)/6_final.merge) -rd def_file=8_mask.def -rd gds_file=8_mask.gds 2>&1 \
	  | tee logs/8_gds.log

endif

# Picture of the routed 2.1 layout with the ECO's gates and nets marked
MASK_PICTURE := runs/$(MASK)_routed.png
.PHONY: mask-picture
mask-picture: mask-layout
	grep -v '^#' $(MASK_CHANGES) | awk '{print $$2}' > $(MASK_BLOCK)/eco_cells.txt
	$(MASK_ENV) DEF=$(MASK_BLOCK)/8_mask.def ROUTED=1 HIGHLIGHT=$(MASK_BLOCK)/eco_cells.txt \
	  HIGHLIGHT_NETS=$(MASK_BLOCK)/8_mask_nets.txt PICTURE=$(MASK_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit checks/picture.tcl
	magick $(MASK_PICTURE) -colors 32 $(MASK_PICTURE)

# The mask's own bench in the simulator, which sign-off runs as an extra bench
MASK_BENCH := $(MASK_BLOCK)/mask_bench.json
$(MASK_BENCH): $(MASK_DESIGN) mask/bench_design.py
	python3 mask/bench_design.py $(MASK_COPY) > $@

mask-own-bench: $(MASK_BENCH)
	@tclsh tools/bench.tcl $(MASK_BLOCK)/own_bench $(THREADS) $(MASK_BENCH)

# The mask bench's patterns run must fail on the grade's RTL, which has no mask
MASK_CASE := $(MASK_BLOCK)/cases/no_mask
.PHONY: mask-bench-case
mask-bench-case: $(MASK_DESIGN) $(GRADE_DESIGN)
	@echo "mask-bench-case: the mask bench on the grade's RTL"
	@rm -rf $(MASK_CASE)
	@mkdir -p $(MASK_CASE)
	@python3 mask/bench_design.py $(MASK_COPY) --rtl $(GRADE_COPY) --plusargs +test=patterns > $(MASK_CASE)/design.json
	@if tclsh tools/bench.tcl $(MASK_CASE)/bench $(THREADS) $(MASK_CASE)/design.json > $(MASK_CASE)/bench.log 2>&1; then \
	  cat $(MASK_CASE)/bench.log; echo "mask-bench-case: the missing mask went unnoticed"; exit 1; fi
	@grep -q -r 'register 2 reads 00000000' $(MASK_CASE)/bench \
	  || { cat $(MASK_CASE)/bench.log; echo "mask-bench-case: the bench failed for another reason"; exit 1; }
	@grep -h -m 1 'register 2 reads' $(MASK_CASE)/bench/*.log | sed 's/^/mask-bench-case: /'
	@echo "mask-bench-case: the missing mask was caught"

# Sign-off of 2.1 with the project's own checks, the floorplan check, the twelve slots at the grade's clock and
# the views on its layout and RTL. The four-state run also watches the mask, which has no reset pin.
MASK_CHECKS := BLOCK=$(MASK_BLOCK) CHECK_DEF=$(MASK_BLOCK)/8_mask.def CHECK_NETLIST=$(MASK_BLOCK)/8_mask.v \
  CHECK_PARASITICS=$(MASK_BLOCK)/signoff/full/parasitics CHECK_SDC=$(GRADE_SDC) RTL_FILES="$(MASK_RTL_FILES)" \
  FOUR_STATE_EXTRA=-DTONE_MASK MASK_LAYOUT_BUILT=1
MASK_VIEWS := BLOCK=$(MASK_BLOCK) VIEWS_STAGE=8_mask ECO_LAYOUT_BUILT=1 MASK_LAYOUT_BUILT=1 \
  FLOW_DIR=$(SPARES_FLOW_DIR) RTL_FILES="$(MASK_RTL_FILES)" FUNC_SDC=$(GRADE_SDC) CHECK_SDC=$(GRADE_SDC)
.PHONY: mask-own-checks mask-layout-check mask-twelve-slots mask-views mask-views-same mask-views-same-case \
  mask-four-state-case mask-signoff

mask-own-checks: mask-layout
	@$(MAKE) --no-print-directory own-checks $(MASK_CHECKS)

# The four-state run must fail when the mask is unknown after both resets
mask-four-state-case: $(MASK_DESIGN)
	@$(MAKE) --no-print-directory checks-four-state-case $(MASK_CHECKS)

mask-layout-check: mask-layout
	$(LAYOUT_ENV) FLOW_DIR=$(SPARES_FLOW_DIR) DEF=$(MASK_BLOCK)/8_mask.def \
	  FLOORPLAN_DEF=$(SPARES_BLOCK)/2_floorplan.def $(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl

mask-twelve-slots: $(MASK_DESIGN)
	@$(MAKE) --no-print-directory twelve-slots twelve-slots-case RTL_FILES="$(MASK_RTL_FILES)" \
	  SLOTS_TB=$(MASK_COPY)/tb SLOTS_OUT=$(MASK_BLOCK)/checks/twelve_slots $(GRADE_SLOTS)

mask-views: mask-layout
	@$(MAKE) --no-print-directory views $(MASK_VIEWS)

mask-views-same: mask-views
	python3 flow/lib/views_same.py $(BLOCK)/handoff $(MASK_BLOCK)/handoff $(DESIGN)

mask-views-same-case: mask-views-same
	$(call views_same_case,$(MASK_BLOCK))

# Add SIGNOFF_FLAGS=--record to renew 2.1's rows of runs/signoff.csv
mask-signoff: mask-layout
	@status=0; \
	$(MASK_SIGNOFF) $(SIGNOFF_FLAGS) --out $(MASK_BLOCK)/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks $(MASK_CHECKS) || status=1; \
	$(MAKE) --no-print-directory mask-four-state-case mask-layout-check mask-twelve-slots $(if $(VIEWS_LATER),mask-views,mask-views-same-case) \
	  || status=1; \
	exit $$status
