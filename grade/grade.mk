# Release 2.0: the 1.25 GHz grade. Release 1.1's function from a patched copy, in a netlist and layout of its
# own inside 1.0's outline and pins, built by the 1.0 flow's rules in a make of its own.

GRADE := $(DESIGN)_1250mhz
GRADE_BLOCK := $(BUILD)/$(GRADE)
GRADE_COPY := $(GRADE_BLOCK)/copy
GRADE_DESIGN := $(GRADE_COPY)/design.json
GRADE_RTL_FILES := $(addprefix $(GRADE_COPY)/,$(RTL_FILES))
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_SDC := constraints/func_1250mhz.sdc
GRADE_FLOW_DIR := flow/grade_1250mhz
GRADE_PATCHES := $(ECO_PATCHES) grade/rtl.patch
GRADE_PERIOD := clk=0.8

# The copy: 1.0's sources with release 1.1's patches and then the grade's
STAMP_INPUTS_grade_copy = $(ECO_SOURCES) design.json $(GRADE_PATCHES) eco/design_copy.py
$(GRADE_DESIGN): $(call stamp,grade_copy)
	$(call patched_copy,$(GRADE_COPY),$(GRADE_PATCHES),--period $(GRADE_PERIOD) \
	  --flow $(GRADE_FLOW_DIR)/$(DESIGN)/config.mk $(GRADE_SDC))

$(GRADE_RTL_FILES): $(GRADE_DESIGN) ;

.PHONY: grade-copy
grade-copy: $(GRADE_DESIGN)

# Any 1.0 target on the grade, such as grade-synth, grade-place or grade-early, in a make of its own whose
# block, sources, constraints, flow settings and sign-off configuration are the grade's
GRADE_MAKE = $(MAKE) --no-print-directory BLOCK=$(GRADE_BLOCK) RTL_FILES="$(GRADE_RTL_FILES)" \
  FUNC_SDC=$(GRADE_SDC) CHECK_SDC=$(GRADE_SDC) FLOW_DIR=$(GRADE_FLOW_DIR) CONFIG=$(GRADE_CONFIG) \
  LAYOUT_PICTURE=runs/$(GRADE)_placed.png ROUTED_PICTURE=runs/$(GRADE)_routed.png

grade-%: $(GRADE_DESIGN) FORCE
	@$(GRADE_MAKE) $*

# Sign-off of the grade, then the project's own checks, the floorplan check, the twelve slots at the grade's
# clock and the views on its layout and RTL, and the check that its views match 1.0's abstract. Add
# SIGNOFF_FLAGS=--record to renew the grade's rows of runs/signoff.csv.
GRADE_SIGNOFF := signoff run $(GRADE_CONFIG) -j $(THREADS) -D build=$(BUILD)
GRADE_SLOTS := SLOTS_TB=$(GRADE_COPY)/tb SLOTS_ARGS=+period_ns=$(lastword $(subst =, ,$(GRADE_PERIOD)))
.PHONY: grade-layout grade-signoff grade-views-same grade-views-same-case grade-twelve-slots

grade-layout: $(GRADE_DESIGN)
	@$(GRADE_MAKE) synth eco

grade-twelve-slots: $(GRADE_DESIGN)
	@$(GRADE_MAKE) twelve-slots twelve-slots-case $(GRADE_SLOTS)

grade-signoff: grade-layout
	@status=0; \
	$(GRADE_SIGNOFF) $(SIGNOFF_FLAGS) --out $(GRADE_BLOCK)/signoff/full || status=1; \
	$(GRADE_MAKE) own-checks layout-check || status=1; \
	$(MAKE) --no-print-directory grade-twelve-slots $(if $(VIEWS_LATER),grade-views,grade-views-same-case) || status=1; \
	exit $$status

# The grade's views beside 1.0's: the same abstract size, pins, pin shapes, outline and pin places
grade-views-same: grade-views
	python3 flow/lib/views_same.py $(BLOCK)/handoff $(GRADE_BLOCK)/handoff $(DESIGN)

# The check must fail on a grade abstract with one pin moved by a track
grade-views-same-case: grade-views-same
	$(call views_same_case,$(GRADE_BLOCK))

# The grade's own bench in the simulator, which sign-off runs as an extra bench
GRADE_BENCH := $(GRADE_BLOCK)/grade_bench.json
.PHONY: grade-own-bench grade-holdoff-case
$(GRADE_BENCH): $(GRADE_DESIGN) grade/bench_design.py
	python3 grade/bench_design.py $(GRADE_COPY) > $@

grade-own-bench: $(GRADE_BENCH)
	@tclsh tools/bench.tcl $(GRADE_BLOCK)/own_bench $(THREADS) $(GRADE_BENCH)

# The hold-off run with the ring clock 6% slow must fail on release 1.1's 63-cycle hold-off at 0.8 ns,
# where the core executes requests that the ring side reports as abandoned
GRADE_CASE := $(GRADE_BLOCK)/cases/holdoff_63
grade-holdoff-case: $(GRADE_DESIGN) $(ECO_DESIGN)
	@echo "grade-holdoff-case: the grade's bench on release 1.1's RTL at 0.8 ns"
	@rm -rf $(GRADE_CASE)
	@mkdir -p $(GRADE_CASE)
	@python3 grade/bench_design.py $(GRADE_COPY) --rtl $(ECO_COPY) \
	  --plusargs "+test=reset_holdoff +ring_period_ns=10.6" > $(GRADE_CASE)/design.json
	@if tclsh tools/bench.tcl $(GRADE_CASE)/bench $(THREADS) $(GRADE_CASE)/design.json > $(GRADE_CASE)/bench.log 2>&1; then \
	  cat $(GRADE_CASE)/bench.log; echo "grade-holdoff-case: the short hold-off went unnoticed"; exit 1; fi
	@grep -q -r 'reported as abandoned' $(GRADE_CASE)/bench \
	  || { cat $(GRADE_CASE)/bench.log; echo "grade-holdoff-case: the bench failed for another reason"; exit 1; }
	@grep -h -m 2 'reported as abandoned' $(GRADE_CASE)/bench/*.log | sed 's/^/grade-holdoff-case: /'
	@echo "grade-holdoff-case: the 63-cycle hold-off was caught"
