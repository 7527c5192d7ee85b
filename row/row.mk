# Feedline row: twelve slices of release 1.1 (feedline_row) and of release 2.1 (feedline_row_1250mhz) on one
# row layout, made from the slices' hand-off views

ROW := feedline_row
ROW_BLOCK := $(BUILD)/$(ROW)
ROW_FLOW := flow/$(ROW)
ROW_SLICE_1_1 := $(ECO_BLOCK)/handoff
ROW_SLICE_2_1 := $(BUILD)/discriminator_2_1/handoff
ROW_NETLIST := $(ROW_BLOCK)/1_synth/$(ROW).v
ROW_SDC_SOURCES := constraints/feedline_row_derates.sdc constraints/feedline_row_func.sdc constraints/feedline_row_1250mhz_func.sdc \
  constraints/feedline_row_shift.sdc constraints/feedline_row_common.sdc constraints/feedline_row_insertion.tcl
ROW_ACCESS_LEF := $(ROW_BLOCK)/discriminator_access.lef
ROW_ENV := DESIGN=$(ROW) FLOW_DIR=flow RESULTS_DIR=$(ROW_BLOCK) NETLIST=$(ROW_NETLIST) THREADS=$(LAYOUT_THREADS) \
  SLICE_VIEWS=$(ROW_SLICE_2_1) SLICE_ACCESS_LEF=$(ROW_ACCESS_LEF) SLICE_RELEASE=2_1 \
  SDC_FILE=constraints/feedline_row_1250mhz_func.sdc
STA ?= sta
ROW_STAMPS := $(ROW_BLOCK)/stamps
row_stamp = $(ROW_STAMPS)/$(1).sha256

# Content stamps of the row's stages, as the block's
$(ROW_STAMPS)/%.sha256: $$(ROW_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ROW_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of row stage $* changed"; fi

ROW_VIEWS := $(addprefix $(ROW_SLICE_2_1)/discriminator,.lef _SS.lib _FF.lib _TT.lib)
ROW_COMMON := flow/lib/load.tcl $(ROW_FLOW)/setup.tcl $(ROW_FLOW)/views.tcl $(ROW_FLOW)/config.mk $(ROW_SDC_SOURCES) \
  $(ROW_VIEWS) $(ROW_ACCESS_LEF)
ROW_INPUTS_synth := row/rtl/feedline_row.sv $(ECO_COPY)/rtl/discriminator_pkg.sv $(ROW_SLICE_2_1)/discriminator_SS.lib
ROW_INPUTS_2_floorplan := $(ROW_COMMON) $(ROW_NETLIST) $(ROW_FLOW)/floorplan.tcl $(ROW_FLOW)/pins.tcl $(ROW_FLOW)/pdn.tcl
ROW_INPUTS_3_place := $(ROW_COMMON) $(ROW_BLOCK)/2_floorplan.odb $(ROW_FLOW)/place.tcl
ROW_INPUTS_4_cts := $(ROW_COMMON) $(ROW_BLOCK)/3_place.odb $(ROW_FLOW)/cts.tcl
ROW_INPUTS_5_route := $(ROW_COMMON) $(ROW_BLOCK)/4_cts.odb $(ROW_FLOW)/route.tcl
ROW_INPUTS_6_final := $(ROW_COMMON) $(ROW_BLOCK)/5_route.odb $(ROW_FLOW)/final.tcl

.PHONY: row-abstracts row-abstracts-case row-synth row-floorplan row-place row-cts row-route row-final row-gds row-insertion
row-synth: $(ROW_NETLIST)
row-floorplan: $(ROW_BLOCK)/2_floorplan.odb
row-place: $(ROW_BLOCK)/3_place.odb
row-cts: $(ROW_BLOCK)/4_cts.odb
row-route: $(ROW_BLOCK)/5_route.odb
row-final: $(ROW_BLOCK)/6_final.odb
row-gds: $(ROW_BLOCK)/$(ROW).gds $(ROW_BLOCK)/$(ROW)_1250mhz.gds

# Stop unless 1.1's and 2.1's abstracts are the same, since both levels share the layout made from 2.1's
row-abstracts: $(ROW_SLICE_1_1)/discriminator.lef $(ROW_SLICE_2_1)/discriminator.lef row/same_abstract.py
	@python3 row/same_abstract.py $(ROW_SLICE_1_1)/discriminator.lef $(ROW_SLICE_2_1)/discriminator.lef

# The check must fail on an abstract with one obstruction changed
row-abstracts-case: $(ROW_SLICE_2_1)/discriminator.lef row/same_abstract.py
	@mkdir -p $(ROW_BLOCK)/cases
	@awk '/^  OBS/{obs = 1} obs && /RECT/ && !done {$$NF = ""; sub(/[0-9.]+ *$$/, "1.000 ;"); done = 1} {print}' \
	  $(ROW_SLICE_2_1)/discriminator.lef > $(ROW_BLOCK)/cases/changed_obstruction.lef
	@if python3 row/same_abstract.py $(ROW_SLICE_2_1)/discriminator.lef $(ROW_BLOCK)/cases/changed_obstruction.lef; then \
	  echo "row: the changed obstruction went unnoticed"; exit 1; \
	else \
	  echo "row: the changed obstruction was caught"; \
	fi

# The slice's abstract for the row's router, with its obstructions standing back from the pins
$(ROW_ACCESS_LEF): $(ROW_SLICE_2_1)/discriminator.lef row/access_lef.py | row-abstracts
	@mkdir -p $(@D)
	python3 row/access_lef.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $< $@

# Netlist: the slices as hardened blocks, with no logic of the row's own
$(call row_stamp,synth): $(ROW_SLICE_2_1)/discriminator_SS.lib
$(ROW_NETLIST): $(call row_stamp,synth) | row-abstracts
	$(call synthesize_row,$(ROW_BLOCK)/1_synth,$(ECO_COPY)/rtl/discriminator_pkg.sv row/rtl/feedline_row.sv,$(ROW_SLICE_2_1)/discriminator_SS.lib)

# Stages, each logged in full
$(ROW_BLOCK)/%.odb: SHELL := /bin/bash
$(ROW_BLOCK)/%.odb: .SHELLFLAGS := -o pipefail -c
define row_stage
$(call row_stamp,$(1)): $(2)
$(ROW_BLOCK)/$(1).odb: $(call row_stamp,$(1)) | row-abstracts
	@mkdir -p $(ROW_BLOCK)/logs
	$(ROW_ENV) $(PNR_BATCH) $(ROW_FLOW)/$(3).tcl 2>&1 | tee $(ROW_BLOCK)/logs/$(1).log
$(ROW_BLOCK)/$(1).def: $(ROW_BLOCK)/$(1).odb ;
endef
$(eval $(call row_stage,2_floorplan,$(ROW_NETLIST),floorplan))
$(eval $(call row_stage,3_place,$(ROW_BLOCK)/2_floorplan.odb,place))
$(eval $(call row_stage,4_cts,$(ROW_BLOCK)/3_place.odb,cts))
$(eval $(call row_stage,5_route,$(ROW_BLOCK)/4_cts.odb,route))
$(eval $(call row_stage,6_final,$(ROW_BLOCK)/5_route.odb,final))
$(ROW_BLOCK)/6_final.v $(ROW_BLOCK)/6_final.merge: $(ROW_BLOCK)/6_final.odb ;

# One GDS per level, the row's layout merged with that release's slice layout
$(ROW_BLOCK)/$(ROW).gds: $(ROW_BLOCK)/6_final.def $(ROW_BLOCK)/6_final.merge $(ROW_SLICE_1_1)/discriminator.gds $(ROW_FLOW)/gds.py
	cd $(ROW_BLOCK) && $(KLAYOUT) -zz -r $(abspath $(ROW_FLOW)/gds.py) -rd design=$(ROW) -rd inputs=6_final.merge \
	  -rd def_file=6_final.def -rd slice_gds=$(abspath $(ROW_SLICE_1_1))/discriminator.gds -rd gds_file=$(notdir $@) \
	  2>&1 | tee logs/$(basename $(notdir $@))_gds.log
$(ROW_BLOCK)/$(ROW)_1250mhz.gds: $(ROW_BLOCK)/6_final.def $(ROW_BLOCK)/6_final.merge $(ROW_SLICE_2_1)/discriminator.gds $(ROW_FLOW)/gds.py
	cd $(ROW_BLOCK) && $(KLAYOUT) -zz -r $(abspath $(ROW_FLOW)/gds.py) -rd design=$(ROW) -rd inputs=6_final.merge \
	  -rd def_file=6_final.def -rd slice_gds=$(abspath $(ROW_SLICE_2_1))/discriminator.gds -rd gds_file=$(notdir $@) \
	  2>&1 | tee logs/$(basename $(notdir $@))_gds.log

# Slices' clock insertion at each corner, which the row's constraints count port budgets from. The file is
# committed; run this after a slice's layout changes.
ROW_INSERTION_DIR := $(ROW_BLOCK)/insertion
row-insertion:
	@mkdir -p $(ROW_INSERTION_DIR)
	@{ echo "# Slices' clock insertion in ps, the mean arrival at their registers from their clock pins"; \
	  echo "# Generated by make row-insertion (checks/slice_insertion.tcl) from each release's signed-off slice"; \
	  echo "set slice_insertion {"; \
	  for release in 1_1:$(ECO_BLOCK):constraints/func.sdc 2_1:$(BUILD)/discriminator_2_1:constraints/func_1250mhz.sdc; do \
	    name=$${release%%:*}; rest=$${release#*:}; folder=$${rest%%:*}; sdc=$${rest#*:}; \
	    printf '    %s {' $$name; \
	    for corner in SS TT FF; do \
	      CORNER=$$corner SLICE_NETLIST=$$folder/signoff/full/layout/final.v SLICE_SPEF=$$folder/signoff/full/parasitics/$$corner.spef \
	        SLICE_SDC=$$sdc OUT_DIR=$(ROW_INSERTION_DIR) $(STA) -no_init -no_splash -exit checks/slice_insertion.tcl \
	        > $(ROW_INSERTION_DIR)/$${name}_$$corner.log 2>&1 || { tail $(ROW_INSERTION_DIR)/$${name}_$$corner.log >&2; exit 1; }; \
	      awk -v corner=$$corner '$$1 == "insertion:" {values = values " " $$3 " " $$4} END {if (split(values, v) != 4) exit 1; printf "%s {%s} ", corner, substr(values, 2)}' \
	        $(ROW_INSERTION_DIR)/$${name}_$$corner.log || { echo "row: no insertion in $${name}_$$corner.log" >&2; exit 1; }; \
	    done; \
	    echo "}"; \
	  done; \
	  echo "}"; } > $(ROW_INSERTION_DIR)/feedline_row_insertion.tcl
	@cp $(ROW_INSERTION_DIR)/feedline_row_insertion.tcl constraints/feedline_row_insertion.tcl
	@cat constraints/feedline_row_insertion.tcl

# Design descriptions of the two levels, from each release's patched copy
ROW_DESIGN_1_1 := $(ROW_BLOCK)/design_1_1.json
ROW_DESIGN_2_1 := $(ROW_BLOCK)/design_2_1.json
$(ROW_DESIGN_1_1): $(ECO_DESIGN) row/design_row.py row/rtl/feedline_row.sv
	@mkdir -p $(@D)
	python3 row/design_row.py --copy $(ECO_COPY) --out $@
$(ROW_DESIGN_2_1): $(MASK_DESIGN) row/design_row.py row/rtl/feedline_row.sv
	@mkdir -p $(@D)
	python3 row/design_row.py --copy $(MASK_COPY) --out $@

ROW_CONFIG_1_1 := signoff/$(ROW).toml
ROW_CONFIG_2_1 := signoff/$(ROW)_1250mhz.toml
.PHONY: row-designs row-function row-ci-function row-early row-picture row-signoff
row-designs: $(ROW_DESIGN_1_1) $(ROW_DESIGN_2_1)

# The row's function at both levels: the lock, the design and the row bench on the slices' RTL, and in full
# also mutants and coverage
row-ci-function: row-designs
	signoff run $(ROW_CONFIG_1_1) -j $(THREADS) --only lock,design,bench --out $(ROW_BLOCK)/signoff/ci_1_1
	signoff run $(ROW_CONFIG_2_1) -j $(THREADS) --only lock,design,bench --out $(ROW_BLOCK)/signoff/ci_2_1

row-function: row-designs
	signoff run $(ROW_CONFIG_1_1) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(ROW_BLOCK)/signoff/function_1_1
	signoff run $(ROW_CONFIG_2_1) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(ROW_BLOCK)/signoff/function_2_1

# Constraints and taps of the placed row
row-early: $(ROW_BLOCK)/3_place.def row-designs
	signoff run $(ROW_CONFIG_2_1) -j $(THREADS) --early $< --out $(ROW_BLOCK)/signoff/early

# Constraints of both levels on a netlist of the row's RTL with the slices as black boxes, for CI, which
# builds no slice views. Each level's netlist takes the ports from its own release's slice RTL.
ROW_CI_SYNTH := $(ROW_BLOCK)/ci_synth
.PHONY: row-ci-early
row-ci-early: row-designs
	$(call synthesize_row_boxed,$(ROW_CI_SYNTH)_1_1,$(ECO_COPY)/rtl/discriminator_pkg.sv $(ECO_COPY)/rtl/discriminator.sv row/rtl/feedline_row.sv)
	$(call synthesize_row_boxed,$(ROW_CI_SYNTH)_2_1,$(MASK_COPY)/rtl/discriminator_pkg.sv $(MASK_COPY)/rtl/discriminator.sv row/rtl/feedline_row.sv)
	signoff run $(ROW_CONFIG_1_1) -j $(THREADS) --early $(ROW_CI_SYNTH)_1_1/$(ROW).v --out $(ROW_BLOCK)/signoff/ci_early_1_1
	signoff run $(ROW_CONFIG_2_1) -j $(THREADS) --early $(ROW_CI_SYNTH)_2_1/$(ROW).v --out $(ROW_BLOCK)/signoff/ci_early_2_1

# Pictures of the routed row whole and of slice 2's channel with its decision wires and the hops beside it
ROW_PICTURE := runs/feedline_row_routed.png
ROW_CHANNEL_PICTURE := runs/feedline_row_channel.png
row-picture: $(ROW_BLOCK)/6_final.def row/picture.tcl
	DEF=$(ROW_BLOCK)/6_final.def SLICE_LEF=$(ROW_ACCESS_LEF) PICTURE=$(ROW_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit row/picture.tcl
	DEF=$(ROW_BLOCK)/6_final.def SLICE_LEF=$(ROW_ACCESS_LEF) PICTURE=$(ROW_CHANNEL_PICTURE) AREA="360 0 420 60" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit row/picture.tcl
	magick $(ROW_PICTURE) -colors 32 $(ROW_PICTURE)
	magick $(ROW_CHANNEL_PICTURE) -colors 32 $(ROW_CHANNEL_PICTURE)

# Sign-off of both levels on the shared layout, then the row's own checks, whatever the verdicts. The early
# run comes first, on the placed row.
row-signoff: row-final row-gds row-designs
	@mkdir -p $(ROW_BLOCK)/signoff
	@status=0; \
	$(MAKE) --no-print-directory row-early || status=1; \
	if [ -n "$(ROW_SIDE_BY_SIDE)" ]; then \
	    signoff run $(ROW_CONFIG_1_1) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ROW_BLOCK)/signoff/full_1_1 \
	      > $(ROW_BLOCK)/signoff/full_1_1.log 2>&1 & first=$$!; \
	    signoff run $(ROW_CONFIG_2_1) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ROW_BLOCK)/signoff/full_2_1 \
	      > $(ROW_BLOCK)/signoff/full_2_1.log 2>&1 & second=$$!; \
	    wait $$first || status=1; \
	    wait $$second || status=1; \
	    cat $(ROW_BLOCK)/signoff/full_1_1.log $(ROW_BLOCK)/signoff/full_2_1.log; \
	else \
	    signoff run $(ROW_CONFIG_1_1) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ROW_BLOCK)/signoff/full_1_1 || status=1; \
	    signoff run $(ROW_CONFIG_2_1) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ROW_BLOCK)/signoff/full_2_1 || status=1; \
	fi; \
	$(MAKE) --no-print-directory row-abstracts-case row-check-all row-check-cases || status=1; \
	exit $$status
