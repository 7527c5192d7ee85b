# Readout discriminator build

BUILD ?= build
DESIGN := discriminator
BLOCK := $(BUILD)/$(DESIGN)
THREADS ?= 8
CONFIG := signoff/$(DESIGN).toml

# Sources in the order of design.json, the package first
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

# Layout results that later steps read
PLACED_DEF ?= $(BLOCK)/3_place.def
PLACED_NETLIST ?= $(BLOCK)/3_place.v
FINAL_DEF ?= $(BLOCK)/6_final.def
FINAL_GDS ?= $(BLOCK)/6_final.gds

# Layout that sign-off reads, the routed layout after the ECO
SIGNED_DEF := $(BLOCK)/7_eco.def
SIGNED_GDS := $(BLOCK)/7_eco.gds
PRE_ECO := $(BLOCK)/signoff/pre_eco

.DEFAULT_GOAL := synth

# A stage that fails leaves no result behind, such as parasitics from a failed extraction
.DELETE_ON_ERROR:
.PHONY: rtl synth sim early function ci ci-function ci-flow ci-equivalence ci-early ci-check signoff FORCE

# Content stamps
# A stage names its inputs in STAMP_INPUTS_name and depends on $(call stamp,name). The stamp is
# rewritten only when the inputs' content changes, so a touched file redoes no stage. Inputs that
# other stages write are made first. Each make writes its own temporary file, since side-by-side sign-off
# branches check shared stamps at once.
STAMPS := $(BLOCK)/stamps
stamp = $(STAMPS)/$(1).sha256

.SECONDEXPANSION:
$(STAMPS)/%.sha256: $$(STAMP_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo "$(STAMP_NOTE_$*)"; sha256sum $(STAMP_INPUTS_$*); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: inputs of $* changed"; fi

FORCE:

# Release 1.1 builds from a patched copy of the RTL and bench, beside the 1.0 build
ECO_BLOCK := $(BUILD)/$(DESIGN)_1_1
ECO_COPY := $(ECO_BLOCK)/copy
ECO_DESIGN := $(ECO_COPY)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_COPY)/,$(RTL_FILES))

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include checks/checks.mk
-include checks/slots.mk
include eco/eco.mk
include grade/grade.mk
include mask/spares.mk
include mask/mask.mk
include power/power.mk
include power/readout.mk
include row/row.mk
-include checks/row_checks.mk
include checks/assertion_cases.mk
include tests/review/review.mk
include checks/proofs.mk

# The placement stage writes its DEF and netlist beside its database
$(PLACED_DEF) $(PLACED_NETLIST): $(BLOCK)/3_place.odb ;

# Quick checks of the RTL
rtl: lint

sim: bench

synth: $(SYNTH_NETLIST)

# Hand-computed cases of the reference model, of 1.0 or, with MODEL_TB, of another copy
MODEL_TEST_DIR ?= $(BLOCK)/model_test
MODEL_TB ?= tb
.PHONY: model-test
model-test:
	@echo "model-test: building from $(MODEL_TB)"
	@mkdir -p $(MODEL_TEST_DIR)
	@verilator --binary --timing -Wno-fatal --top-module discriminator_model_test --Mdir $(MODEL_TEST_DIR) \
	    -o model_test $(MODEL_TB)/discriminator_model.sv $(MODEL_TB)/ring_frames.sv \
	    $(MODEL_TB)/discriminator_model_test.sv > $(MODEL_TEST_DIR)/build.log 2>&1 \
	    || { tail -20 $(MODEL_TEST_DIR)/build.log; exit 1; }
	@$(MODEL_TEST_DIR)/model_test

# Sign-off
function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BLOCK)/signoff/function

early: $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))
	signoff run $(CONFIG) -j $(THREADS) --early $< --out $(BLOCK)/signoff/early

# Extract the routed layout before the ECO, which mends what these parasitics show
$(PRE_ECO)/parasitics/SS.spef $(PRE_ECO)/parasitics/FF.spef: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(CONFIG) -j $(THREADS) -D layout=6_final --only parasitics --out $(PRE_ECO)

# Add SIGNOFF_FLAGS=--record to renew runs/signoff.csv
# Every level is signed off, with the project's own checks and hand-off views on the same layout, whatever
# its verdict. Levels that share nothing run side by side, each at SIGNOFF_BRANCH_THREADS threads with its
# output in $(SIGNOFF_LOGS): 1.0 and then release 1.1's ECO on it, the grade, the spare base and then 2.1's
# ECO on it, and 1.2. Each level's views are then held to 1.0's abstract, and the feedline row is laid out
# from the slices' views and signed off at both levels side by side.
SIGNOFF_BRANCH_THREADS ?= 4
SIGNOFF_ROW_THREADS ?= 7
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_BRANCHES := base grade spares power
SIGNOFF_TARGETS_base := signoff-base eco-signoff
SIGNOFF_TARGETS_grade := grade-signoff
SIGNOFF_TARGETS_spares := spares-signoff mask-signoff
SIGNOFF_TARGETS_power := power-signoff
.PHONY: signoff-base signoff-branches

signoff-base: $(SYNTH_NETLIST) $(SIGNED_DEF) $(SIGNED_GDS)
	@status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BLOCK)/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks layout-check twelve-slots twelve-slots-case views || status=1; \
	exit $$status

# Run each branch's targets one after the other, all branches at once, and report each branch's verdicts.
# The patched copies come first, since the grade's serves the spare base too.
signoff-branches:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory $(ECO_DESIGN) $(GRADE_DESIGN) $(MASK_DESIGN) $(POWER_DESIGN)
	@$(foreach branch,$(SIGNOFF_BRANCHES),echo "signoff: branch $(branch) starts: $(SIGNOFF_TARGETS_$(branch))";) true
	@$(foreach branch,$(SIGNOFF_BRANCHES),( status=0; \
	    for target in $(SIGNOFF_TARGETS_$(branch)); do \
	        $(MAKE) --no-print-directory $$target THREADS=$(SIGNOFF_BRANCH_THREADS) VIEWS_LATER=1 || status=1; \
	    done > $(SIGNOFF_LOGS)/$(branch).log 2>&1; \
	    echo $$status > $(SIGNOFF_LOGS)/$(branch).status; \
	    echo "signoff: branch $(branch) ended at $$(date +%H:%M:%S) with status $$status" ) & ) wait
	@status=0; \
	for branch in $(SIGNOFF_BRANCHES); do \
	    grep -h '^SIGNOFF \|FAILED\|^make.*Error' $(SIGNOFF_LOGS)/$$branch.log | sed "s/^/signoff: $$branch: /"; \
	    if [ "$$(cat $(SIGNOFF_LOGS)/$$branch.status)" != 0 ]; then \
	        status=1; tail -5 $(SIGNOFF_LOGS)/$$branch.log | sed "s/^/signoff: $$branch: /"; \
	    fi; \
	done; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-branches || status=1; \
	$(MAKE) --no-print-directory grade-views-same-case spares-views-same-case mask-views-same-case \
	  power-views-same-case || status=1; \
	$(MAKE) --no-print-directory row-signoff THREADS=$(SIGNOFF_ROW_THREADS) ROW_SIDE_BY_SIDE=1 || status=1; \
	exit $$status

# Continuous integration
ci-function: function

ci-flow: place

ci-equivalence: equivalence-placed

ci-early: $(PLACED_DEF)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BLOCK)/signoff/early

ci-check: layout-check layout-check-case

# CI steps in four branches that share no build folder, run side by side, each step in turn within its branch.
# The row's random starts take half of CI's time alone, eight single-threaded runs of 15 to 23 minutes, so the
# row's branch runs them all at once with eight threads, the base and grade branches take four, and 1.2's steps
# run after the proofs, which use one thread at a time.
CI_STEPS_base := model-test ci-function ci-flow ci-equivalence ci-early ci-check ci-own-checks checks-faults \
  twelve-slots twelve-slots-case eco-model-test eco-function eco-assertion-case eco-ci-early
CI_STEPS_grade := grade-function grade-holdoff-case grade-ci-flow grade-ci-equivalence grade-ci-early grade-ci-check \
  mask-function mask-bench-case mask-four-state-case spares-ci-flow spares-ci-check spares-ci-early mask-ci-early \
  review-tests review-mutant-cases
CI_STEPS_row := row-ci-function row-ci-early assertion-cases row-random-start-case
CI_STEPS_proofs := mutant-proofs mutant-proofs-case mutant-tests mutant-tests-case power-ci-function \
  power-assertion-case power-ci-early power-four-state-pins power-four-state-pins-case power-four-state-write-case \
  power-readout-bench power-readout-case
CI_BRANCHES := base grade row proofs
CI_STEPS = $(foreach branch,$(CI_BRANCHES),$(CI_STEPS_$(branch)))
CI_BRANCH_THREADS ?= 4
CI_THREADS_row := 8
CI_LOGS := $(BUILD)/ci_logs

# Make the patched copies first, since several branches read them. Each branch's output goes to its own log,
# which is printed whole once every branch has ended, with each step's verdict and time.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory $(ECO_DESIGN) $(GRADE_DESIGN) $(MASK_DESIGN) $(POWER_DESIGN)
	@$(foreach branch,$(CI_BRANCHES),( passed=0; failed=0; \
	    for step in $(CI_STEPS_$(branch)); do \
	        start=$$(date +%s); \
	        echo "ci: $$step"; \
	        if $(MAKE) --no-print-directory $$step THREADS=$(or $(CI_THREADS_$(branch)),$(CI_BRANCH_THREADS)); then \
	            passed=$$((passed + 1)); verdict=passed; \
	        else \
	            failed=$$((failed + 1)); verdict=FAILED; \
	        fi; \
	        echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	    done > $(CI_LOGS)/$(branch).log 2>&1; \
	    echo "$$passed $$failed" > $(CI_LOGS)/$(branch).count; \
	    echo "ci: branch $(branch) ended at $$(date +%H:%M:%S): $$passed passed, $$failed failed" ) & ) wait
	@passed=0; failed=0; \
	for branch in $(CI_BRANCHES); do \
	    echo "ci: branch $$branch"; \
	    cat $(CI_LOGS)/$$branch.log; \
	    branch_passed=0; branch_failed=1; \
	    read branch_passed branch_failed < $(CI_LOGS)/$$branch.count; \
	    passed=$$((passed + branch_passed)); failed=$$((failed + branch_failed)); \
	done; \
	grep -h '^ci: .* \(passed\|FAILED\) in [0-9]* s$$' $(CI_LOGS)/*.log; \
	if [ $$((passed + failed)) -ne $(words $(CI_STEPS)) ]; then \
	    echo "ci: $$((passed + failed)) verdicts for $(words $(CI_STEPS)) steps"; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
