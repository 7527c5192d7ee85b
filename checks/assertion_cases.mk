# Planted assertion errors and the row's random start

# Each case plants an error in a copy of the RTL and bench and runs one bench run, which must fail and name
# the rule. Entries are MODULE.ASSERTION:RUN, with the error in tests/cases/assertions/ASSERTION.patch, or in
# MODULE.ASSERTION.patch where two modules give a rule one name.
ASSERTION_CASES := \
  control_status.finals_counted:overrun \
  control_status.row_select_known:frames \
  control_status.one_memory_done:frames \
  discriminator.lanes_in_step:frames \
  discriminator.ring_write_outside_merge:file_writes \
  discriminator.score_lane_latency:frames \
  matrix_memory.final_mark_while_reading:overrun \
  matrix_memory.one_loader_write:frames \
  ring_agent.request_rises_with_acknowledge_low:frames \
  ring_agent.request_word_stable:frames \
  ring_bridge.request_word_stable:frames \
  ring_bridge.return_word_stable:frames \
  ring_bridge.acknowledge_rises_with_request_high:frames \
  score_sequencer.read_after_write_back:frames \
  score_sequencer.write_back_after_reads:frames \
  score_sequencer.stride_not_overtaken:frames \
  stream_input.take_only_ready:frames \
  stream_input.release_only_taken:frames \
  weight_memory.one_loader_write:frames \
  write_back.rows_after_write_back:frames

# Release 1.1's rule on its own copy, with the half-rate scoring of the erasure's case
ASSERTION_CASES_1_1 := score_sequencer.flags_of_own_stride:saturation:$(ECO_COPY):tests/cases/half_rate_scoring/half_rate.patch

ASSERTION_CASE_DIR := $(BLOCK)/cases/assertions

.PHONY: assertion-cases
assertion-cases: $(ECO_DESIGN)
	@tclsh tools/assertion_case.tcl $(ASSERTION_CASE_DIR) $(THREADS) $(ASSERTION_CASES) $(ASSERTION_CASES_1_1)

# The row bench from random starts of the slices, as sign-off's gate simulation makes them, at both levels.
# The guarded RTL must pass from every start, and a copy without the reset-seen guard must fail from the first
# start, naming a slice's rule.
ROW_RANDOM_DIR := $(ROW_BLOCK)/random_start
ROW_RANDOM_STARTS ?= 1 2 3 ones
ROW_RANDOM_RUNS = $(foreach level,1_1 2_1,$(subst _,.,$(level)):unguarded:$(ROW_RANDOM_DIR)/design_$(level)_unguarded.json:$(firstword $(ROW_RANDOM_STARTS)):fail) \
  $(foreach level,1_1 2_1,$(foreach start,$(ROW_RANDOM_STARTS),$(subst _,.,$(level)):guarded:$(ROW_DESIGN_$(level)):$(start):pass))

.PHONY: row-random-start-case
row-random-start-case: row-designs
	@mkdir -p $(ROW_RANDOM_DIR)
	@tclsh checks/unguard.tcl $(ECO_COPY) $(ROW_RANDOM_DIR)/unguarded_1_1
	@python3 row/design_row.py --copy $(ROW_RANDOM_DIR)/unguarded_1_1 --out $(ROW_RANDOM_DIR)/design_1_1_unguarded.json
	@tclsh checks/unguard.tcl $(MASK_COPY) $(ROW_RANDOM_DIR)/unguarded_2_1
	@python3 row/design_row.py --copy $(ROW_RANDOM_DIR)/unguarded_2_1 --out $(ROW_RANDOM_DIR)/design_2_1_unguarded.json
	@tclsh tools/random_start.tcl $(ROW_RANDOM_DIR) $(THREADS) discriminator $(ROW_RANDOM_RUNS)
