# Release 1.2 function checks and CI steps

# The sample rule of a MAC lane on 1.2's copy, with the matrix memory taking the operand column from the low
# bits of its index. The rule is named by its lane's path, since the lanes sit in a generate loop, and each
# entry is quoted for its brackets.
POWER_ASSERTION_CASES := gen_lane[0].u_mac_lane.sample_kept_for_slot:frames:$(POWER_COPY):tests/cases/sample_slot_order/column_order.patch
POWER_CASE_DIR := $(POWER_BLOCK)/cases/assertions

.PHONY: power-assertion-case power-ci-function power-ci-early

power-assertion-case: $(POWER_DESIGN)
	@tclsh tools/assertion_case.tcl $(POWER_CASE_DIR) $(THREADS) $(foreach case,$(POWER_ASSERTION_CASES),'$(case)')

# Sign-off's function groups on 1.2
power-ci-function: power-function

# Constraints of 1.2 on its synthesized netlist, since CI does not place 1.2
power-ci-early: $(POWER_DESIGN)
	@$(POWER_MAKE) synth
	$(POWER_SIGNOFF) --early $(POWER_BLOCK)/1_synth/$(DESIGN).v --out $(POWER_BLOCK)/signoff/ci_early

# The four-state run of 1.2 with the six macros' pins watched as well as the outputs
.PHONY: power-four-state-pins power-four-state-pins-case four-state-pins-case power-four-state-write-case \
  four-state-write-case
power-four-state-pins: $(POWER_DESIGN)
	@$(POWER_MAKE) four-state FOUR_STATE_EXTRA=-DMACRO_PINS

# The same run must fail on a macro's chip enable left unknown after both resets. The case runs in 1.2's
# own make, so that its log lands in 1.2's folder of faults.
power-four-state-pins-case: $(POWER_DESIGN)
	@$(POWER_MAKE) four-state-pins-case

four-state-pins-case:
	@mkdir -p $(FAULTS_DIR)
	@echo "checks-faults: an unknown macro chip enable"
	@$(call expect_failure,four-state,FOUR_STATE_TOPS="four_state_tb macro_pins_x" \
	  FOUR_STATE_EXTRA="-DMACRO_PINS tests/cases/macro_pins_x/macro_pins_x.sv",the unknown macro chip enable)
	@$(call failed_for,four_state/simulation.log,FOUR STATE FAIL)
	@grep -q 'gen_lane\[1\]\.u_narrow\.u_macro: unknown control [1-9]' $(FAULTS_DIR)/four_state/simulation.log \
	  || { echo "checks-faults: the run failed for another reason"; exit 1; }

# The same run must fail on a macro's write data left unknown in the cycle of a row write, and for that alone
power-four-state-write-case: $(POWER_DESIGN)
	@$(POWER_MAKE) four-state-write-case

WRITE_CASE_LOG = $(FAULTS_DIR)/four_state/simulation.log
four-state-write-case:
	@mkdir -p $(FAULTS_DIR)
	@echo "checks-faults: unknown macro write data"
	@$(call expect_failure,four-state,FOUR_STATE_TOPS="four_state_tb macro_write_x" \
	  FOUR_STATE_EXTRA="-DMACRO_PINS tests/cases/macro_write_x/macro_write_x.sv",the unknown macro write data)
	@$(call failed_for,four_state/simulation.log,FOUR STATE FAIL)
	@grep -q 'first unknown macro write data with ce_in and we_in 1 at .*gen_bank\[1\]\.u_bank\.u_macro' $(WRITE_CASE_LOG) \
	  && grep -q 'gen_bank\[1\]\.u_bank\.u_macro: unknown control 0 cycles, unknown addr_in 0 of [0-9]* enabled cycles, unknown wd_in [1-9]' \
	  $(WRITE_CASE_LOG) || { echo "checks-faults: the run failed for another reason"; exit 1; }
	@grep -q 'unknown dec_valid 0, dec_final 0, scan_out 0, ring_out\[15\] 0 cycles' $(WRITE_CASE_LOG) \
	  && test $$(grep -c 'unknown control [1-9]\|unknown addr_in [1-9]\|unknown wd_in [1-9]\|saw no enabled write' $(WRITE_CASE_LOG)) -eq 1 \
	  || { echo "checks-faults: the run failed for another reason as well"; exit 1; }
