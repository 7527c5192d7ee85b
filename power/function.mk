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
