# Own checks

OPENROAD ?= openroad
CHECKS_DIR := $(BLOCK)/checks
CHECK_OUT ?= $(CHECKS_DIR)
CHECK_ENV := FLOW_DIR=flow DESIGN=$(DESIGN)
CHECK_SDC ?= constraints/func.sdc

# Latest layout and netlist: the furthest stage that exists, else the placed one
CHECK_DEF ?= $(firstword $(wildcard $(BLOCK)/7_eco.def $(BLOCK)/6_final.def $(BLOCK)/5_2_route.def $(BLOCK)/5_1_grt.def \
  $(BLOCK)/4_cts.def) $(PLACED_DEF))
CHECK_NETLIST ?= $(firstword $(wildcard $(BLOCK)/7_eco.v $(BLOCK)/6_final.v) $(PLACED_NETLIST))

# Extracted parasitics from the last sign-off run, which serve the final layout alone
SIGNOFF_PARASITICS := $(BLOCK)/signoff/full/parasitics
CHECK_PARASITICS ?= $(if $(filter %/7_eco.def,$(CHECK_DEF)),$(if $(wildcard $(SIGNOFF_PARASITICS)/SS.spef),$(SIGNOFF_PARASITICS)))

# Run an OpenROAD check with its log in its own folder, and print all but the tool's notes
run_check = mkdir -p $(CHECK_OUT)/$(1) && $(CHECK_ENV) $(2) $(OPENROAD) -no_init -no_splash -exit checks/$(1).tcl \
  > $(CHECK_OUT)/$(1)/check.log 2>&1; status=$$?; grep -v -E '^\[(INFO|WARNING)' $(CHECK_OUT)/$(1)/check.log; exit $$status

# Cell models for netlist simulation, from the kit's Liberty. Synthesis from Liberty leaves out the
# clock gates, so each gets a copy of the project's model under its own name.
MODELS_DIR := $(CHECKS_DIR)/models
CELL_MODELS := $(MODELS_DIR)/cells.v $(MODELS_DIR)/clock_gates.sv
MACRO_MODELS := $(foreach macro,fakeram_256x128 fakeram_256x64,\
  $(firstword $(wildcard tb/models/$(macro).v) $(PLATFORM)/verilog/$(macro).v))

$(MODELS_DIR)/cells.v: checks/clock_gate_model.sv $(SLOW_LIBS)
	@echo "models: cells from $(words $(SLOW_LIBS)) Liberty files into $(@D)"
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -ignore_miss_func $(SLOW_LIBS); write_verilog -noattr $@.new" > $(@D)/yosys.log 2>&1 \
	  || { cat $(@D)/yosys.log; exit 1; }
	@for cell in $$(zcat -f $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))) \
	  | sed -n 's/^ *cell (\(ICG[^)]*\)).*/\1/p'); do \
	    sed "s/clock_gate_model/$$cell/" checks/clock_gate_model.sv; \
	done > $(MODELS_DIR)/clock_gates.sv
	@test -s $(MODELS_DIR)/clock_gates.sv
	@mv $@.new $@

$(MODELS_DIR)/clock_gates.sv: $(MODELS_DIR)/cells.v

.PHONY: scan-shift four-state vt-share file-ports port-clock own-checks ci-own-checks checks-faults

# Scan shift through every chain of the netlist
scan-shift: $(CELL_MODELS)
	@echo "scan-shift: $(CHECK_NETLIST)"
	@rm -f $(CHECK_OUT)/scan_shift/chains.args
	@$(call run_check,scan_shift,NETLIST=$(CHECK_NETLIST) CHAINS=$(CHECK_OUT)/scan_shift/chains.args)
	@$(call simulate_check,scan_shift,$(CHECK_OUT)/scan_shift,scan_shift_tb,$(CELL_MODELS) $(MACRO_MODELS) \
	  $(CHECK_NETLIST) checks/scan_shift_tb.sv -f $(CHECK_OUT)/scan_shift/chains.args)

# Four-state run of the RTL, with any extra tops that FOUR_STATE_EXTRA names
FOUR_STATE_TOPS ?= four_state_tb
FOUR_STATE_EXTRA ?=
four-state:
	@echo "four-state: RTL"
	@$(call simulate_check,four_state,$(CHECK_OUT)/four_state,$(FOUR_STATE_TOPS),$(RTL_FILES) \
	  $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) checks/four_state_tb.sv $(FOUR_STATE_EXTRA))

# SLVT share of the layout
vt-share:
	@echo "vt-share: $(CHECK_DEF)"
	@$(call run_check,vt_share,DEF=$(CHECK_DEF))

# Accumulator file region and port timing
file-ports:
	@echo "file-ports: $(CHECK_DEF)$(if $(CHECK_PARASITICS), with $(CHECK_PARASITICS))"
	@$(call run_check,file_ports,DEF=$(CHECK_DEF) SDC_FILE=$(CHECK_SDC) PARASITICS=$(CHECK_PARASITICS))

# Clock arrival at the port registers
port-clock:
	@echo "port-clock: $(CHECK_DEF)$(if $(CHECK_PARASITICS), with $(CHECK_PARASITICS))"
	@$(call run_check,port_clock,DEF=$(CHECK_DEF) SDC_FILE=$(CHECK_SDC) PARASITICS=$(CHECK_PARASITICS))

# Every own check on the latest design, or those that the placed design serves in CI
OWN_CHECKS := scan-shift four-state vt-share file-ports port-clock
CI_OWN_CHECKS := scan-shift four-state vt-share file-ports
own-checks ci-own-checks:
	@passed=0; failed=0; \
	for check in $(if $(filter ci-%,$@),$(CI_OWN_CHECKS),$(OWN_CHECKS)); do \
	    if $(MAKE) --no-print-directory $$check; then \
	        passed=$$((passed + 1)); echo "$@: $$check passed"; \
	    else \
	        failed=$$((failed + 1)); echo "$@: $$check FAILED"; \
	    fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each check on a bad input, which it must fail. Pending rows are ignored here.
FAULTS_DIR := $(CHECKS_DIR)/faults
expect_failure = if PENDING=/dev/null $(MAKE) --no-print-directory $(1) CHECK_OUT=$(FAULTS_DIR) $(2); then \
  echo "checks-faults: $(3) went unnoticed"; exit 1; else echo "checks-faults: $(3) was caught"; fi

# Make sure that a check failed for the fault and not for another reason
failed_for = grep -q "$(2)" $(FAULTS_DIR)/$(1) || { echo "checks-faults: no '$(2)' in $(FAULTS_DIR)/$(1)"; exit 1; }

# Write a bad input with a generator of tests/cases: $(call make_case,CASE,INPUTS,FILE)
make_case = $(CHECK_ENV) $(2) CASE=$(FAULTS_DIR)/$(3) $(OPENROAD) -no_init -no_splash -exit tests/cases/$(1)/generate.tcl \
  > $(FAULTS_DIR)/$(3).log 2>&1 || { cat $(FAULTS_DIR)/$(3).log; exit 1; }; grep '^case:' $(FAULTS_DIR)/$(3).log

checks-faults: $(CELL_MODELS)
	@mkdir -p $(FAULTS_DIR)
	@echo "checks-faults: a scan flop held out of shift"
	@$(call make_case,scan_enable_low,NETLIST=$(PLACED_NETLIST),scan_enable_low.v)
	@$(call expect_failure,scan-shift,CHECK_NETLIST=$(FAULTS_DIR)/scan_enable_low.v,the scan flop held out of shift)
	@$(call failed_for,scan_shift/simulation.log,SCAN SHIFT FAIL)
	@echo "checks-faults: an unknown decision state"
	@$(call expect_failure,four-state,FOUR_STATE_TOPS="four_state_tb forced_x" \
	  FOUR_STATE_EXTRA=tests/cases/forced_x/forced_x.sv,the unknown decision state)
	@$(call failed_for,four_state/simulation.log,FOUR STATE FAIL)
	@echo "checks-faults: an SLVT-heavy layout"
	@$(call make_case,slvt_heavy,DEF=$(PLACED_DEF),slvt_heavy.def)
	@$(call expect_failure,vt-share,CHECK_DEF=$(FAULTS_DIR)/slvt_heavy.def,the SLVT-heavy layout)
	@$(call failed_for,vt_share/check.log,FAIL SLVT share)
	@echo "checks-faults: a file cell outside its fence and a multicycle path into the file"
	@$(call make_case,file_ports,DEF=$(PLACED_DEF),file_outside_fence.def)
	@$(call expect_failure,file-ports,CHECK_DEF=$(FAULTS_DIR)/file_outside_fence.def \
	  CHECK_SDC=tests/cases/file_ports/multicycle.sdc,the file fault)
	@$(call failed_for,file_ports/check.log,FAIL file cells inside the fence)
	@$(call failed_for,file_ports/check.log,FAIL W0 free of exceptions)
	@echo "checks-faults: a layout without a clock tree"
	@$(call expect_failure,port-clock,CHECK_DEF=$(PLACED_DEF),the missing clock tree)
	@$(call failed_for,port_clock/check.log,FAIL clock tree: no clock tree)
	@echo "checks-faults: every fault was caught"

# The four-state run must fail on a tone mask left unknown after both resets (release 2.1)
.PHONY: checks-four-state-case
checks-four-state-case:
	@mkdir -p $(FAULTS_DIR)
	@echo "checks-faults: an unknown tone mask"
	@$(call expect_failure,four-state,FOUR_STATE_TOPS="four_state_tb mask_x" \
	  FOUR_STATE_EXTRA="-DTONE_MASK tests/cases/mask_x/mask_x.sv",the unknown tone mask)
	@$(call failed_for,four_state/simulation.log,FOUR STATE FAIL)
	@grep -q 'unknown tone_mask [1-9]' $(FAULTS_DIR)/four_state/simulation.log \
	  || { echo "checks-faults: the run failed for another reason"; exit 1; }
