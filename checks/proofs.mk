# Mutant proofs and the testbenches that settle the surviving mutants

PROOF_DIR := $(BUILD)/proofs
PROOF_LIMIT ?= 900
PROOF_COPY := $(POWER_COPY)

# Release 1.2's weight memory. The lemma shows on the design that the score sequencer reads each weight row
# for its even pair and issues the odd pair in the next cycle. Each mutant of the macros' chip enable is then
# proved against the design with that order assumed, the whole mutant and each macro's mutant alone.
ORDER_UNITS := rtl/stream_input.sv rtl/matrix_memory.sv rtl/write_back.sv rtl/score_sequencer.sv
ENABLE_MUTANTS := weight_memory_enable $(addprefix weight_memory_enable_macro_,0 1 2 3)
MUTANT_PROOFS := record_order $(ENABLE_MUTANTS)

# Arguments of checks/proofs/prove.tcl after the patch: the modules that the patch changes, the units, the
# miter and its top, the engine and the cover depth
ORDER_PROOF := "" "$(ORDER_UNITS)" checks/proofs/record_order.sv record_order pdr 80
ENABLE_PROOF := weight_memory rtl/weight_memory.sv checks/proofs/weight_memory_miter.sv weight_memory_miter "dprove -v" 20

# $(call run_proof,NAME,PATCH,ARGUMENTS)
run_proof = tclsh checks/proofs/prove.tcl $(1) $(PROOF_DIR)/$(1) $(PROOF_COPY) $(2) $(3) $(PROOF_LIMIT)

.PHONY: mutant-proofs mutant-proofs-case mutant-tests mutant-tests-case

proof-record_order: $(POWER_DESIGN) FORCE
	@$(call run_proof,record_order,-,$(ORDER_PROOF))

$(addprefix proof-,$(ENABLE_MUTANTS)): proof-%: $(POWER_DESIGN) FORCE
	@$(call run_proof,$*,tests/mutants/$*.patch,$(ENABLE_PROOF))

# Every proof, each to its end, with a line for each at the close
mutant-proofs: $(POWER_DESIGN)
	@mkdir -p $(PROOF_DIR)
	@failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	    $(MAKE) --no-print-directory proof-$$proof 2>&1 | tee $(PROOF_DIR)/$$proof.log || true; \
	done; \
	for proof in $(MUTANT_PROOFS); do \
	    line=$$(grep -h "^proof $$proof: \(PASS\|FAIL\)" $(PROOF_DIR)/$$proof.log | tail -1); \
	    echo "mutant-proofs: $${line:-proof $$proof: FAIL, it ended with no verdict}"; \
	    echo "$$line" | grep -q ": PASS," || failed=$$((failed + 1)); \
	done; \
	echo "mutant-proofs: $$(($(words $(MUTANT_PROOFS)) - failed)) of $(words $(MUTANT_PROOFS)) proved"; \
	test $$failed = 0

# Each proof script must fail on a mutant that changes what it checks: the miter on a loader write that meets
# a read, and the lemma on a read issued for the odd pair instead of the even one
PROOF_CASES := weight_memory_write_collision score_sequencer_read_pair
COLLISION_PATCH := tests/mutants/weight_memory_write_collision.patch
READ_PAIR_PATCH := tests/mutants/score_sequencer_read_pair.patch

proof-case-weight_memory_write_collision: $(POWER_DESIGN) FORCE
	@$(call run_proof,case_weight_memory_write_collision,$(COLLISION_PATCH),$(ENABLE_PROOF))

proof-case-score_sequencer_read_pair: $(POWER_DESIGN) FORCE
	@$(call run_proof,case_score_sequencer_read_pair,$(READ_PAIR_PATCH),$(ORDER_PROOF))

mutant-proofs-case: $(POWER_DESIGN)
	@mkdir -p $(PROOF_DIR)
	@missed=0; \
	for case in $(PROOF_CASES); do \
	    $(MAKE) --no-print-directory proof-case-$$case 2>&1 | tee $(PROOF_DIR)/case_$$case.log || true; \
	    if grep -q "^proof case_$$case: FAIL, a check fails" $(PROOF_DIR)/case_$$case.log; then \
	        echo "mutant-proofs-case: $$case fails its proof, as it must"; \
	    else \
	        echo "mutant-proofs-case: $$case did not fail on a check"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	test $$missed = 0

# Testbenches of their own: file_clear resets the core across the write-back and reads every entry, and
# abandon lets a core reset meet a waiting request with a FETCH at each ring cycle after it.
# $(call mutant_bench,BENCH,COPY,PATCH or -,FOLDER) runs BENCH on COPY, patched unless PATCH is -, and writes
# its verdict to FOLDER/verdict: passed, caught with the first mismatch at the ports, or failed otherwise.
mutant_bench = folder=$(PROOF_DIR)/$(4); rm -rf $$folder; mkdir -p $$folder/copy; rtl=""; \
    if [ "$(3)" != "-" ]; then cp -r $(2)/rtl $$folder/copy/; rtl="--rtl $$folder/copy"; \
      patch --quiet --forward --no-backup-if-mismatch -p1 -d $$folder/copy < $(3) || echo "patch failed" > $$folder/verdict; fi; \
    python3 checks/proofs/bench_design.py $(1) $(2) $$rtl > $$folder/design.json; \
    if [ -f $$folder/verdict ]; then :; \
    elif tclsh tools/bench.tcl $$folder/bench $(THREADS) $$folder/design.json > $$folder/bench.log 2>&1; then \
      echo "passed" > $$folder/verdict; \
    elif grep -q '^MISMATCH' $$folder/bench/*.log; then \
      echo "caught, $$(grep -m 1 -h '^MISMATCH' $$folder/bench/*.log)" > $$folder/verdict; \
    else echo "failed with no mismatch at the ports, see $$folder/bench.log" > $$folder/verdict; fi; \
    echo "$(4): $$(cat $$folder/verdict)"

# Both benches on the designs, where every run must pass, and abandon on the ring agent's mutant, which the
# interface allows too. The lines in which the mutant's FETCH differs from the design's are shown.
mutant-tests: $(ECO_DESIGN) $(POWER_DESIGN)
	@$(call mutant_bench,file_clear,$(ECO_COPY),-,file_clear_1_1)
	@$(call mutant_bench,file_clear,$(POWER_COPY),-,file_clear_1_2)
	@$(call mutant_bench,abandon,$(ECO_COPY),-,abandon_1_1)
	@$(call mutant_bench,abandon,$(ECO_COPY),tests/mutants/ring_agent_reset_history.patch,abandon_reset_history)
	@grep -h '^abandon: FETCH' $(PROOF_DIR)/abandon_1_1/bench/*.log > $(PROOF_DIR)/abandon_1_1/fetches.txt
	@grep -h '^abandon: FETCH' $(PROOF_DIR)/abandon_reset_history/bench/*.log \
	  > $(PROOF_DIR)/abandon_reset_history/fetches.txt
	@diff $(PROOF_DIR)/abandon_1_1/fetches.txt $(PROOF_DIR)/abandon_reset_history/fetches.txt \
	  | sed -n 's/^< abandon: /mutant-tests: design: /p; s/^> abandon: /mutant-tests: mutant: /p'
	@failed=0; \
	for folder in file_clear_1_1 file_clear_1_2 abandon_1_1 abandon_reset_history; do \
	    grep -q '^passed' $(PROOF_DIR)/$$folder/verdict || failed=$$((failed + 1)); \
	done; \
	echo "mutant-tests: $$((4 - failed)) of 4 runs passed"; \
	test $$failed = 0

# Each bench must catch its mutants with a mismatch at the ports: file_clear W0's write enable stuck at 1 in
# the decode of entry 8 and of entry 9, and abandon a ring agent that never abandons a request
BENCH_CASES := file_clear:file_entry_8_write file_clear:file_entry_9_write abandon:ring_agent_no_abandon
case_mutant = $(word 2,$(subst :, ,$(1)))
bench_case = $(call mutant_bench,$(firstword $(subst :, ,$(1))),$(ECO_COPY),tests/mutants/$(call case_mutant,$(1)).patch,$(call case_mutant,$(1)))

mutant-tests-case: $(ECO_DESIGN)
	@$(foreach case,$(BENCH_CASES),$(call bench_case,$(case));)
	@missed=0; \
	for name in $(foreach case,$(BENCH_CASES),$(call case_mutant,$(case))); do \
	    grep -q '^caught' $(PROOF_DIR)/$$name/verdict || missed=$$((missed + 1)); \
	done; \
	echo "mutant-tests-case: $$(($(words $(BENCH_CASES)) - missed)) of $(words $(BENCH_CASES)) mutants caught"; \
	test $$missed = 0

include tools/proofs.mk
