# Readout-like workload: the readout testbench on releases 1.1 and 1.2, and a power study of each layout

# The study's output stays in the project's build folder, whatever build the layouts are read from
READOUT_DIR ?= build/readout
READOUT_BENCH := power/readout/readout_tb.sv
READOUT_THREADS ?= 4
READOUT_LEVELS := $(DESIGN)_1_1 $(DESIGN)_1_2
READOUT_STUDY_$(DESIGN)_1_1 := power/readout/study_1_1.toml
READOUT_STUDY_$(DESIGN)_1_2 := power/readout/study_1_2.toml
READOUT_NETLIST_$(DESIGN)_1_1 := 8_eco.v
READOUT_NETLIST_$(DESIGN)_1_2 := 7_eco.v

# Point a level's description with the readout testbench at its copy in $(BUILD): $(call readout_design,LEVEL,FILE)
define readout_design
	@mkdir -p $(dir $(2))
	python3 power/readout/study_design.py $(BUILD)/$(1)/copy $(READOUT_BENCH) > $(2)
endef

.PHONY: power-readout-bench power-readout-case power-readout-study power-readout-locked-breakdown \
  power-readout-toggles

# The readout testbench on the RTL of each release's copy, in the simulator
power-readout-bench: $(addprefix readout-bench-,$(READOUT_LEVELS))

readout-bench-%: $(ECO_DESIGN) $(POWER_DESIGN) FORCE
	$(call readout_design,$*,$(READOUT_DIR)/$*/rtl/design.json)
	tclsh tools/bench.tcl $(READOUT_DIR)/$*/rtl/bench $(THREADS) $(READOUT_DIR)/$*/rtl/design.json
	@grep -h '^readout: after \( 1\|16\) strides\|decision words checked' $(READOUT_DIR)/$*/rtl/bench/test=readout.log

# The bench must fail when the model is given one integral that the block does not get
READOUT_CASE := $(READOUT_DIR)/cases/model_error
power-readout-case: $(ECO_DESIGN)
	@echo "power-readout-case: the model takes a changed integral"
	@rm -rf $(READOUT_CASE)
	@mkdir -p $(READOUT_CASE)/power/readout
	@cp $(READOUT_BENCH) $(READOUT_CASE)/power/readout/
	@patch --quiet -p1 -d $(READOUT_CASE) < tests/cases/readout_model_error/model_error.patch
	@python3 power/readout/study_design.py $(ECO_COPY) $(READOUT_CASE)/$(READOUT_BENCH) > $(READOUT_CASE)/design.json
	@if tclsh tools/bench.tcl $(READOUT_CASE)/bench $(THREADS) $(READOUT_CASE)/design.json > $(READOUT_CASE)/bench.log 2>&1; then \
	  cat $(READOUT_CASE)/bench.log; echo "power-readout-case: the changed integral went unnoticed"; exit 1; fi
	@grep -q '^MISMATCH .* stride 0 (index 0) tone [1-3]: ' $(READOUT_CASE)/bench/test=readout.log \
	  && tail -1 $(READOUT_CASE)/bench/test=readout.log | grep -q '^BENCH FAIL$$' \
	  || { cat $(READOUT_CASE)/bench.log; echo "power-readout-case: the bench failed for another reason"; exit 1; }
	@grep -m 3 '^MISMATCH' $(READOUT_CASE)/bench/test=readout.log
	@echo "power-readout-case: the bench caught the changed integral"

# Power check of one level under the readout workload, with its breakdown by unit. The layouts, netlists and
# copies are read from $(BUILD), which may be a release's build, and nothing is written there.
readout-study-%: FORCE
	@test -f $(BUILD)/$*/copy/design.json || { echo "readout-study: no copy in $(BUILD)/$*"; exit 1; }
	$(call readout_design,$*,$(READOUT_DIR)/$*/design.json)
	signoff run $(READOUT_STUDY_$*) -D build=$(BUILD) -D readout=$(READOUT_DIR) -j $(READOUT_THREADS) \
	  --only power --out $(READOUT_DIR)/$*/power_check
	$(call power_breakdown,$(BUILD)/$*,$(BUILD)/$*/$(READOUT_NETLIST_$*),$(READOUT_DIR)/$*/power_check)

# Both levels side by side, each with its log in $(READOUT_DIR), in a make that reads the same makefile
power-readout-study:
	@mkdir -p $(READOUT_DIR)
	@$(foreach level,$(READOUT_LEVELS),( $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) readout-study-$(level) \
	    > $(READOUT_DIR)/$(level)_study.log 2>&1; echo $$? > $(READOUT_DIR)/$(level)_study.status; \
	    echo "power-readout-study: $(level) ended at $$(date +%H:%M:%S)" ) & ) wait
	@status=0; \
	for level in $(READOUT_LEVELS); do \
	    grep -h '^PASS\|^FAIL\|^figures\|^SIGNOFF' $(READOUT_DIR)/$$level\_study.log | sed "s/^/$$level: /"; \
	    if [ "$$(cat $(READOUT_DIR)/$$level\_study.status)" != 0 ]; then \
	        status=1; tail -5 $(READOUT_DIR)/$$level\_study.log | sed "s/^/$$level: /"; \
	    fi; \
	done; \
	exit $$status

# The same breakdown of each level's own sign-off at the locked workload, written beside the study's
power-readout-locked-breakdown: $(addprefix readout-locked-breakdown-,$(READOUT_LEVELS))

readout-locked-breakdown-%: FORCE
	@mkdir -p $(READOUT_DIR)/$*/locked
	python3 power/breakdown.py --netlist $(BUILD)/$*/$(READOUT_NETLIST_$*) \
	  --instances $(BUILD)/$*/signoff/full/power/instances.tsv --gates 30 > $(READOUT_DIR)/$*/locked/breakdown.txt
	python3 power/breakdown.py --netlist $(BUILD)/$*/$(READOUT_NETLIST_$*) \
	  --instances $(BUILD)/$*/signoff/full/power/instances.tsv --gates 0 --registers \
	  > $(READOUT_DIR)/$*/locked/breakdown_registers.txt
	@head -40 $(READOUT_DIR)/$*/locked/breakdown.txt

# Toggle rates per clock cycle of the stream inputs and the lanes' operand registers under both workloads
power-readout-toggles:
	python3 power/toggle_rates.py \
	  $(foreach level,$(READOUT_LEVELS),locked_$(subst $(DESIGN)_,,$(level))=$(BUILD)/$(level)/signoff/full/activity/activity.tcl \
	  readout_$(subst $(DESIGN)_,,$(level))=$(READOUT_DIR)/$(level)/power_check/activity/activity.tcl)
