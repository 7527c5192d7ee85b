# Release 1.2: power recovery at 1.0 GHz. Release 1.1's function from a patched copy, synthesized and laid out
# again by the 1.0 flow's rules inside 1.0's outline and pins, in a make of its own.

POWER := $(DESIGN)_1_2
POWER_BLOCK := $(BUILD)/$(POWER)
POWER_COPY := $(POWER_BLOCK)/copy
POWER_DESIGN := $(POWER_COPY)/design.json
POWER_RTL_FILES := $(addprefix $(POWER_COPY)/,$(RTL_FILES))
POWER_CONFIG := signoff/$(POWER).toml
POWER_FLOW_DIR := flow/$(POWER)
POWER_PATCHES := $(ECO_PATCHES) power/rtl.patch

# The copy: 1.0's sources with release 1.1's patches and then 1.2's
STAMP_INPUTS_power_copy = $(ECO_SOURCES) design.json $(POWER_PATCHES) eco/design_copy.py
$(POWER_DESIGN): $(call stamp,power_copy)
	$(call patched_copy,$(POWER_COPY),$(POWER_PATCHES),--flow $(POWER_FLOW_DIR)/$(DESIGN)/config.mk constraints/func.sdc)

$(POWER_RTL_FILES): $(POWER_DESIGN) ;

.PHONY: power-copy
power-copy: $(POWER_DESIGN)

# Any 1.0 target on 1.2, such as power-synth, power-place or power-early, in a make of its own whose block,
# sources, flow settings and sign-off configuration are 1.2's
POWER_MAKE = $(MAKE) --no-print-directory BLOCK=$(POWER_BLOCK) RTL_FILES="$(POWER_RTL_FILES)" \
  FLOW_DIR=$(POWER_FLOW_DIR) CONFIG=$(POWER_CONFIG) \
  LAYOUT_PICTURE=runs/$(POWER)_placed.png ROUTED_PICTURE=runs/$(POWER)_routed.png

power-%: $(POWER_DESIGN) FORCE
	@$(POWER_MAKE) $*

# Sign-off of 1.2, then the project's own checks, the floorplan check, the twelve slots and the check that its
# views match 1.0's abstract. Add SIGNOFF_FLAGS=--record to renew 1.2's rows of runs/signoff.csv.
POWER_SIGNOFF := signoff run $(POWER_CONFIG) -j $(THREADS) -D build=$(BUILD)
.PHONY: power-layout power-function power-signoff power-twelve-slots power-breakdown power-estimate eco-breakdown

power-layout: $(POWER_DESIGN)
	@$(POWER_MAKE) synth eco

power-function: $(POWER_DESIGN)
	$(POWER_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(POWER_BLOCK)/signoff/function

power-twelve-slots: $(POWER_DESIGN)
	@$(POWER_MAKE) twelve-slots twelve-slots-case SLOTS_TB=$(POWER_COPY)/tb

power-signoff: power-layout
	@status=0; \
	$(POWER_SIGNOFF) $(SIGNOFF_FLAGS) --out $(POWER_BLOCK)/signoff/full || status=1; \
	$(POWER_MAKE) own-checks layout-check || status=1; \
	$(MAKE) --no-print-directory power-twelve-slots power-four-state-pins power-four-state-pins-case power-four-state-write-case \
	  $(if $(VIEWS_LATER),power-views,power-views-same-case) power-breakdown || status=1; \
	exit $$status

# 1.2's views beside 1.0's: the same abstract size, pins, pin shapes, outline and pin places
power-views-same: power-views
	python3 flow/lib/views_same.py $(BLOCK)/handoff $(POWER_BLOCK)/handoff $(DESIGN)

# The check must fail on an abstract of 1.2 with one pin moved by a track
power-views-same-case: power-views-same
	$(call views_same_case,$(POWER_BLOCK))

# Power breakdown by unit and by cell function, from a sign-off's power report on its layout's netlist:
# $(call power_breakdown,BLOCK,NETLIST,SIGNOFF FOLDER)
define power_breakdown
	python3 power/breakdown.py --netlist $(2) --instances $(3)/power/instances.tsv --gates 30 \
	  --tsv $(3)/power/breakdown.tsv > $(3)/power/breakdown.txt
	python3 power/breakdown.py --netlist $(2) --instances $(3)/power/instances.tsv --gates 0 --registers \
	  > $(3)/power/breakdown_registers.txt
	@head -40 $(3)/power/breakdown.txt
endef

power-breakdown:
	$(call power_breakdown,$(POWER_BLOCK),$(POWER_BLOCK)/7_eco.v,$(POWER_BLOCK)/signoff/full)

eco-breakdown:
	$(call power_breakdown,$(ECO_BLOCK),$(ECO_BLOCK)/8_eco.v,$(ECO_BLOCK)/signoff/full)

# Power at the workload on 1.2's routed layout alone, with its breakdown, to judge a change
power-estimate: power-layout
	$(POWER_SIGNOFF) --only power --out $(POWER_BLOCK)/signoff/power
	$(call power_breakdown,$(POWER_BLOCK),$(POWER_BLOCK)/7_eco.v,$(POWER_BLOCK)/signoff/power)

include power/function.mk
