# Review tests of release 1.1: a testbench of its own for mutants that the sign-off's review draws left alive

REVIEW_DIR := build/review
REVIEW_BENCH := tests/review/review_tb.sv
REVIEW_THREADS ?= 4
REVIEW_RUNS := +test=busy_rows +test=holdoff +test=release_cycle +test=final_count +test=status_clear \
  +test=reserved_run +test=entry_reset

# Mutants, each a patch of tests/review/mutants/ on the 1.1 copy, and the runs that must catch it
REVIEW_MUTANTS := $(basename $(notdir $(wildcard tests/review/mutants/*.patch)))
REVIEW_CATCH_control_status_matrix_request := +test=busy_rows
REVIEW_CATCH_control_status_weight_request := +test=busy_rows
REVIEW_CATCH_ring_bridge_holdoff := +test=holdoff
REVIEW_CATCH_stream_input_take_entry := +test=release_cycle
REVIEW_CATCH_control_status_final_count := +test=final_count
REVIEW_CATCH_control_status_clear := +test=status_clear
REVIEW_CATCH_ring_agent_reserved_length := +test=reserved_run
REVIEW_CATCH_accumulator_file_entry_reset := +test=entry_reset

.PHONY: review-tests review-mutant-cases

# The review bench on the 1.1 copy, every run of which must pass
review-tests: $(ECO_DESIGN)
	@mkdir -p $(REVIEW_DIR)/tests
	python3 tests/review/review_design.py $(ECO_COPY) $(ECO_COPY) $(REVIEW_BENCH) --plusargs $(REVIEW_RUNS) \
	  > $(REVIEW_DIR)/tests/design.json
	tclsh tools/bench.tcl $(REVIEW_DIR)/tests/bench $(REVIEW_THREADS) $(REVIEW_DIR)/tests/design.json

# Each mutant on a patched copy of the 1.1 RTL. A mutant counts as caught only when its runs fail on a
# mismatch at the ports that the bench reports, not on an assertion of the RTL or a build error alone.
review-mutant-%: $(ECO_DESIGN) FORCE
	@rm -rf $(REVIEW_DIR)/mutants/$*
	@mkdir -p $(REVIEW_DIR)/mutants/$*/copy
	@cp -r $(ECO_COPY)/rtl $(ECO_COPY)/tb $(REVIEW_DIR)/mutants/$*/copy/
	@if [ -z "$(REVIEW_CATCH_$*)" ]; then echo "$*: no runs named for it" > $(REVIEW_DIR)/mutants/$*/verdict; \
	elif ! patch --quiet -p1 -d $(REVIEW_DIR)/mutants/$*/copy < tests/review/mutants/$*.patch; then \
	  echo "$*: the patch does not apply" > $(REVIEW_DIR)/mutants/$*/verdict; \
	elif ! python3 tests/review/review_design.py $(ECO_COPY) $(REVIEW_DIR)/mutants/$*/copy $(REVIEW_BENCH) \
	    --plusargs $(REVIEW_CATCH_$*) > $(REVIEW_DIR)/mutants/$*/design.json; then \
	  echo "$*: no design description" > $(REVIEW_DIR)/mutants/$*/verdict; \
	elif tclsh tools/bench.tcl $(REVIEW_DIR)/mutants/$*/bench $(REVIEW_THREADS) $(REVIEW_DIR)/mutants/$*/design.json \
	    > $(REVIEW_DIR)/mutants/$*/bench.log 2>&1; then \
	  echo "$*: missed by $(REVIEW_CATCH_$*)" > $(REVIEW_DIR)/mutants/$*/verdict; \
	elif grep -q '^MISMATCH' $(REVIEW_DIR)/mutants/$*/bench/*.log; then \
	  echo "$*: caught by $(REVIEW_CATCH_$*), $$(grep -m 1 -h '^MISMATCH' $(REVIEW_DIR)/mutants/$*/bench/*.log)" \
	    > $(REVIEW_DIR)/mutants/$*/verdict; \
	else \
	  echo "$*: failed with no mismatch at the ports, see $(REVIEW_DIR)/mutants/$*/bench.log" \
	    > $(REVIEW_DIR)/mutants/$*/verdict; \
	fi
	@cat $(REVIEW_DIR)/mutants/$*/verdict

# Every mutant must be caught
review-mutant-cases: $(addprefix review-mutant-,$(REVIEW_MUTANTS))
	@echo "review-mutant-cases: $(words $(REVIEW_MUTANTS)) mutants"
	@missed=0; \
	for name in $(REVIEW_MUTANTS); do \
	    sed 's/^/review-mutant-cases: /' $(REVIEW_DIR)/mutants/$$name/verdict; \
	    grep -q '^[a-z_0-9]*: caught by ' $(REVIEW_DIR)/mutants/$$name/verdict || missed=$$((missed + 1)); \
	done; \
	echo "review-mutant-cases: $$(($(words $(REVIEW_MUTANTS)) - missed)) caught, $$missed missed"; \
	test $$missed = 0
