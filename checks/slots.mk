# Twelve slots on one ring

SLOTS_OUT ?= $(BLOCK)/checks/twelve_slots
SLOTS_CHAIN ?= checks/twelve_slots_chain.sv
SLOTS_SECONDS ?= 110
SLOTS_JOBS ?= 4
SLOTS_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SLOTS_TB ?= tb
SLOTS_ARGS ?=
SLOTS_SOURCES = $(RTL_FILES) $(SLOTS_CELLS) tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  $(SLOTS_TB)/discriminator_model.sv $(SLOTS_TB)/ring_frames.sv $(SLOTS_TB)/discriminator_stimulus.sv $(SLOTS_CHAIN) \
  checks/twelve_slots_tb.sv

.PHONY: twelve-slots twelve-slots-case

# Build the twelve slices with the kit's clock gate cell
SLOTS_MODEL = $(SLOTS_OUT)/model/twelve_slots

$(SLOTS_MODEL): $(SLOTS_SOURCES)
	@echo "twelve-slots: building in $(SLOTS_OUT)"
	@mkdir -p $(SLOTS_OUT)
	@start=$$(date +%s); \
	verilator --binary --timing -Wno-fatal -j $(SLOTS_JOBS) --top-module twelve_slots_tb \
	    --Mdir $(SLOTS_OUT)/model -o twelve_slots $(SLOTS_SOURCES) > $(SLOTS_OUT)/build.log 2>&1 \
	    || { tail -20 $(SLOTS_OUT)/build.log; echo "twelve-slots: FAIL, the build failed"; exit 1; }; \
	echo "twelve-slots: built in $$(( $$(date +%s) - start )) s"

# Run them under a time limit
twelve-slots: $(SLOTS_MODEL)
	@start=$$(date +%s); \
	timeout $(SLOTS_SECONDS) $(SLOTS_OUT)/model/twelve_slots +verilator+error+limit+1000 $(SLOTS_ARGS) \
	    > $(SLOTS_OUT)/simulation.log 2>&1; \
	status=$$?; \
	grep -E '^twelve-slots:|TWELVE SLOTS|%Error' $(SLOTS_OUT)/simulation.log | head -60; \
	echo "twelve-slots: ran in $$(( $$(date +%s) - start )) s with exit $$status, log $(SLOTS_OUT)/simulation.log"; \
	test $$status -ne 124 || { echo "twelve-slots: FAIL, no end within $(SLOTS_SECONDS) s"; exit 1; }; \
	test $$status -eq 0 && grep -q '^TWELVE SLOTS PASS$$' $(SLOTS_OUT)/simulation.log \
	    && ! grep -q 'TWELVE SLOTS FAIL\|%Error' $(SLOTS_OUT)/simulation.log \
	    || { echo "twelve-slots: FAIL"; exit 1; }

# A ring on which two slices share a position, which the check must fail
SLOTS_CASE := $(SLOTS_OUT)/case
twelve-slots-case:
	@mkdir -p $(SLOTS_CASE)
	@echo "twelve-slots-case: a ring with two slices at one position"
	@CASE=$(SLOTS_CASE)/chain.new tclsh tests/cases/ring_shared_position/generate.tcl
	@cmp -s $(SLOTS_CASE)/chain.new $(SLOTS_CASE)/twelve_slots_chain.sv \
	    || mv $(SLOTS_CASE)/chain.new $(SLOTS_CASE)/twelve_slots_chain.sv
	@rm -f $(SLOTS_CASE)/chain.new
	@if $(MAKE) --no-print-directory twelve-slots SLOTS_CHAIN=$(SLOTS_CASE)/twelve_slots_chain.sv \
	    SLOTS_OUT=$(SLOTS_CASE) > $(SLOTS_CASE)/check.log 2>&1; then \
	    cat $(SLOTS_CASE)/check.log; echo "twelve-slots-case: the bad ring went unnoticed"; exit 1; fi
	@grep -q 'TWELVE SLOTS FAIL' $(SLOTS_CASE)/simulation.log \
	    && grep -q 'returned to the host' $(SLOTS_CASE)/simulation.log \
	    || { cat $(SLOTS_CASE)/check.log; echo "twelve-slots-case: the check failed for another reason"; exit 1; }
	@grep -m 6 -E 'returned to the host|ring_out of slice|TWELVE SLOTS FAIL' $(SLOTS_CASE)/simulation.log \
	    | sed 's/^/twelve-slots-case: /'
	@echo "twelve-slots-case: the bad ring was caught"
