# Feedline row own checks

OPENROAD ?= openroad
STA ?= sta
ROW_BLOCK ?= $(BUILD)/feedline_row
ROW_CHECK_OUT ?= $(ROW_BLOCK)/checks
ROW_SLICE_DIR_1_1 ?= $(BUILD)/discriminator_1_1
ROW_SLICE_DIR_2_1 ?= $(BUILD)/discriminator_2_1
ROW_CHECK_RELEASES ?= 1_1 2_1
ROW_CHECK_JOBS ?= 4
ROW_CHECK_THREADS ?= 4

# CPUs for the simulator, whose build otherwise takes every core
ROW_CHECK_CPUS ?= 0-3

# Sub-makes read the same top makefile as this one
ROW_MAKE := $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

# The released abstract, which the row's layout was made from
ROW_CHECK_LEF ?= $(ROW_SLICE_DIR_2_1)/handoff/discriminator.lef

# Latest layout, and the netlist of the same stage: the flow's own where it wrote one, else one written
# from the layout
ROW_CHECK_DEF ?= $(firstword $(wildcard $(addprefix $(ROW_BLOCK)/,6_final.def 5_route.def 4_cts.def 3_place.def \
  2_floorplan.def)) $(ROW_BLOCK)/6_final.def)
ROW_CHECK_STAGE := $(basename $(notdir $(ROW_CHECK_DEF)))
ROW_CHECK_NETLIST ?= $(firstword $(wildcard $(ROW_BLOCK)/$(ROW_CHECK_STAGE).v) $(ROW_CHECK_OUT)/netlist/$(ROW_CHECK_STAGE).v)

# The row's extracted parasitics from its sign-off run at each level, CORNER.spef
ROW_CHECK_PARASITICS_1_1 ?= $(ROW_BLOCK)/signoff/full_1_1/parasitics
ROW_CHECK_PARASITICS_2_1 ?= $(ROW_BLOCK)/signoff/full_2_1/parasitics

# Functional constraints of each level
ROW_FUNC_SDC_1_1 := constraints/feedline_row_func.sdc
ROW_FUNC_SDC_2_1 := constraints/feedline_row_1250mhz_func.sdc
ROW_SHIFT_SDC := constraints/feedline_row_shift.sdc

ROW_CHECK_ENV = FLOW_DIR=flow DESIGN=feedline_row SLICE_VIEWS=$(dir $(ROW_CHECK_LEF)) SLICE_ACCESS_LEF=$(ROW_CHECK_LEF) \
  SLICE_LEF=$(ROW_CHECK_LEF)

# Run an OpenROAD script with its log in a folder of its own, and print all but the tool's notes:
# $(call row_openroad,FOLDER,SCRIPT,VARIABLES)
row_openroad = mkdir -p $(1) && $(ROW_CHECK_ENV) $(3) $(OPENROAD) -no_init -no_splash -exit $(2) > $(1)/check.log 2>&1; \
  status=$$?; grep -v -E '^\[(INFO|WARNING)' $(1)/check.log; exit $$status

# Expect a check to fail on a bad input, and for the reason given: $(call row_expect_failure,TARGET,VARIABLES,LOG,TEXT)
row_expect_failure = if PENDING=/dev/null $(ROW_MAKE) $(1) $(2) > $(ROW_CASES)/$(1).out 2>&1; then \
  cat $(ROW_CASES)/$(1).out; echo "$(1): the fault went unnoticed"; exit 1; fi; \
  grep -q "$(4)" $(3) || { cat $(ROW_CASES)/$(1).out; echo "$(1): the check failed for another reason, no '$(4)' in $(3)"; exit 1; }; \
  grep "$(4)" $(3) | head -3 | sed 's/^/  /'

.PHONY: row-check-floorplan row-check-stream-ports row-check-flat-timing row-check-clock-skew row-check-port-table \
  row-check-scan-shift row-check-all row-check-floorplan-case row-check-stream-ports-case row-check-scan-shift-case \
  row-check-cases

# Write the netlist of a stage that the flow left none of. The layout is named in no prerequisite, so
# that a check never starts the row's flow.
.PHONY: row-check-netlist row-check-models
row-check-netlist:
	@if [ "$(filter $(ROW_CHECK_OUT)/%,$(ROW_CHECK_NETLIST))" != "" ] && [ ! $(ROW_CHECK_NETLIST) -nt $(ROW_CHECK_DEF) ]; then \
	  echo "row-check-netlist: $(ROW_CHECK_NETLIST) from $(ROW_CHECK_DEF)"; \
	  ($(call row_openroad,$(ROW_CHECK_OUT)/netlist,checks/row_netlist.tcl,DEF=$(ROW_CHECK_DEF) NETLIST=$(ROW_CHECK_NETLIST))); \
	fi

# Cell models for the simulator, made by the block checks' rule in a folder of the row's
row-check-models:
	@$(ROW_MAKE) $(ROW_MODELS_DIR)/cells.v MODELS_DIR=$(ROW_MODELS_DIR)

# Slice order, pitch and channels, the notches kept clear, ports and routing layers
row-check-floorplan:
	@echo "row-check-floorplan: $(ROW_CHECK_DEF)"
	@start=$$(date +%s); \
	($(call row_openroad,$(ROW_CHECK_OUT)/floorplan,checks/row_floorplan.tcl,DEF=$(ROW_CHECK_DEF))); status=$$?; \
	echo "row-check-floorplan: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "row-check-floorplan: PASS"; else echo "row-check-floorplan: FAIL"; exit 1; fi

# Every stream port on exactly one slice input pin, in the layout and the netlist
row-check-stream-ports: row-check-netlist
	@echo "row-check-stream-ports: $(ROW_CHECK_DEF) and $(ROW_CHECK_NETLIST)"
	@($(call row_openroad,$(ROW_CHECK_OUT)/stream_ports,checks/row_stream_ports.tcl,DEF=$(ROW_CHECK_DEF) \
	  NETLIST=$(ROW_CHECK_NETLIST))); status=$$?; \
	if [ $$status -eq 0 ]; then echo "row-check-stream-ports: PASS"; else echo "row-check-stream-ports: FAIL"; exit 1; fi

# Timing sessions, one for each level, mode and corner, named RELEASE-MODE-CORNER
ROW_SESSIONS := $(foreach release,$(ROW_CHECK_RELEASES),$(foreach mode,func shift,$(foreach corner,SS FF,$(release)-$(mode)-$(corner))))
row_session_release = $(word 1,$(subst -, ,$(1)))
row_session_mode = $(word 2,$(subst -, ,$(1)))
row_session_corner = $(word 3,$(subst -, ,$(1)))
row_session_sdc = $(if $(filter shift,$(call row_session_mode,$(1))),$(ROW_SHIFT_SDC),$(ROW_FUNC_SDC_$(call row_session_release,$(1))))
row_session_env = RELEASE=$(call row_session_release,$(1)) MODE=$(call row_session_mode,$(1)) \
  CORNER=$(call row_session_corner,$(1)) ROW_NETLIST=$(ROW_CHECK_NETLIST) SDC_FILE=$(call row_session_sdc,$(1)) \
  ROW_SPEF=$(ROW_CHECK_PARASITICS_$(call row_session_release,$(1)))/$(call row_session_corner,$(1)).spef

# A session always leaves its results file, which the reports judge. One whose results lack an end
# line has crashed.
$(ROW_CHECK_OUT)/flat/%/session.tsv: FORCE
	@mkdir -p $(@D)
	@echo "row-flat: starting $*"
	@start=$$(date +%s); \
	$(call row_session_env,$*) SLICE_NETLIST=$(ROW_SLICE_DIR_$(call row_session_release,$*))/signoff/full/layout/final.v \
	  SLICE_SPEF=$(ROW_SLICE_DIR_$(call row_session_release,$*))/signoff/full/parasitics/$(call row_session_corner,$*).spef \
	  BLOCK_SDC=constraints/common.sdc OUT=$(@D) $(STA) -no_init -no_splash -exit checks/row_flat_timing.tcl \
	  > $(@D)/session.log 2>&1; \
	echo "row-flat: $* ended with exit $$? after $$(( $$(date +%s) - start )) s, log $(@D)/session.log"; \
	grep -E '^(fault|worst):' $(@D)/session.log | sed "s/^/row-flat: $* /"; true

$(ROW_CHECK_OUT)/views/%/session.tsv: FORCE
	@mkdir -p $(@D)
	@$(call row_session_env,$*) \
	  SLICE_LIB=$(ROW_SLICE_DIR_$(call row_session_release,$*))/handoff/discriminator_$(call row_session_corner,$*).lib \
	  OUT=$(@D) $(STA) -no_init -no_splash -exit checks/row_port_slack.tcl > $(@D)/session.log 2>&1; \
	echo "row-views: $* ended with exit $$?, log $(@D)/session.log"; true

# Flat timing of the row's port paths and hops, with the slices' netlists and parasitics
row-check-flat-timing: row-check-netlist
	@echo "row-check-flat-timing: $(ROW_CHECK_NETLIST), $(words $(ROW_SESSIONS)) sessions, $(ROW_CHECK_JOBS) at a time"
	@start=$$(date +%s); \
	$(ROW_MAKE) -j $(ROW_CHECK_JOBS) $(foreach session,$(ROW_SESSIONS),$(ROW_CHECK_OUT)/flat/$(session)/session.tsv); \
	echo "row-check-flat-timing: sessions took $$(( $$(date +%s) - start )) s"
	@if ROW_NETLIST=$(ROW_CHECK_NETLIST) tclsh checks/row_timing_report.tcl flat $(ROW_CHECK_OUT) "$(ROW_CHECK_RELEASES)"; then \
	  echo "row-check-flat-timing: PASS"; else echo "row-check-flat-timing: FAIL"; exit 1; fi

# Clock skew between neighbours, from the sessions of the last flat timing run, which must be of the
# same netlist
row-check-clock-skew:
	@if ROW_NETLIST=$(ROW_CHECK_NETLIST) tclsh checks/row_timing_report.tcl skew $(ROW_CHECK_OUT) "$(ROW_CHECK_RELEASES)"; then \
	  echo "row-check-clock-skew: PASS"; else echo "row-check-clock-skew: FAIL"; exit 1; fi

# Slack per port group at each slice on the slices' timing views, beside the slice's own from its block
# sign-off and, where the last flat timing run was of the same netlist, the flat slack
row-check-port-table: row-check-netlist
	@echo "row-check-port-table: $(ROW_CHECK_NETLIST) with the slices' Liberty"
	@$(ROW_MAKE) -j $(ROW_CHECK_JOBS) $(foreach session,$(ROW_SESSIONS),$(ROW_CHECK_OUT)/views/$(session)/session.tsv)
	@if ROW_NETLIST=$(ROW_CHECK_NETLIST) tclsh checks/row_timing_report.tcl table $(ROW_CHECK_OUT) "$(ROW_CHECK_RELEASES)" \
	  $(foreach release,$(ROW_CHECK_RELEASES),$(release) $(ROW_SLICE_DIR_$(release))); then \
	  echo "row-check-port-table: PASS"; else echo "row-check-port-table: FAIL"; exit 1; fi

# Scan shift through the row's eight chains, with the slices' netlists from their sign-off
ROW_MODELS_DIR := $(ROW_CHECK_OUT)/models
ROW_CELL_MODELS := $(ROW_MODELS_DIR)/cells.v $(ROW_MODELS_DIR)/clock_gates.sv
ROW_MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

# Run the shift of one level: $(call row_scan_shift,RELEASE,FOLDER,ROW NETLIST)
define row_scan_shift
	@mkdir -p $(2)
	@echo "row-scan: release $(1), slices $(ROW_SLICE_DIR_$(1))/signoff/full/layout/final.v, row $(3)"
	@FLOW_DIR=flow DESIGN=discriminator NETLIST=$(ROW_SLICE_DIR_$(1))/signoff/full/layout/final.v \
	  CHAINS=$(2)/slice_chains.args PENDING=/dev/null $(OPENROAD) -no_init -no_splash -exit checks/scan_shift.tcl \
	  > $(2)/slice_trace.log 2>&1 || { grep -v -E '^\[(INFO|WARNING)' $(2)/slice_trace.log; exit 1; }
	@grep '^scan: chain' $(2)/slice_trace.log | sed 's/^scan:/row-scan: slice/'
	@tclsh checks/row_scan_chains.tcl $(2)/slice_chains.args $(2)/chains.args
	@start=$$(date +%s); \
	taskset -c $(ROW_CHECK_CPUS) $(call simulate_check,row_scan_shift,$(2),row_scan_shift_tb,$(ROW_CELL_MODELS) $(ROW_MACRO_MODELS) \
	  $(ROW_SLICE_DIR_$(1))/signoff/full/layout/final.v $(3) checks/row_scan_shift_tb.sv -f $(2)/chains.args); \
	status=$$?; echo "row-scan: release $(1) simulated in $$(( $$(date +%s) - start )) s"; exit $$status
endef

row-check-scan-shift: row-check-netlist row-check-models
	@failed=0; \
	for release in $(ROW_CHECK_RELEASES); do \
	  $(ROW_MAKE) row-check-shift-$$release || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "row-check-scan-shift: PASS"; else echo "row-check-scan-shift: FAIL"; exit 1; fi

define row_scan_shift_target
.PHONY: row-check-shift-$(1)
row-check-shift-$(1): THREADS = $$(ROW_CHECK_THREADS)
row-check-shift-$(1): row-check-models
	$$(call row_scan_shift,$(1),$$(ROW_CHECK_OUT)/scan_shift/$(1),$$(ROW_CHECK_NETLIST))
endef
$(foreach release,1_1 2_1,$(eval $(call row_scan_shift_target,$(release))))

# Every own check of the row
row-check-all:
	@passed=0; failed=0; \
	for check in row-check-floorplan row-check-stream-ports row-check-flat-timing row-check-clock-skew \
	  row-check-port-table row-check-scan-shift; do \
	  if $(ROW_MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    echo "row-check-all: $$check FAILED"; fi; \
	done; \
	echo "row-check-all: $$passed passed, $$failed failed"; test $$failed -eq 0

# Each check on a bad input, which it must fail
ROW_CASES := $(ROW_CHECK_OUT)/cases
ROW_CASE_RELEASE ?= 2_1

row-check-floorplan-case:
	@mkdir -p $(ROW_CASES)
	@echo "row-check-floorplan-case: slices 3 and 4 swapped in $(ROW_CHECK_DEF)"
	@$(ROW_CHECK_ENV) DEF=$(ROW_CHECK_DEF) CASE=$(ROW_CASES)/row_swapped.def $(OPENROAD) -no_init -no_splash -exit \
	  tests/cases/row_swapped/generate.tcl > $(ROW_CASES)/row_swapped.log 2>&1 || { cat $(ROW_CASES)/row_swapped.log; exit 1; }
	@grep '^case:' $(ROW_CASES)/row_swapped.log
	@$(call row_expect_failure,row-check-floorplan,ROW_CHECK_DEF=$(ROW_CASES)/row_swapped.def \
	  ROW_CHECK_OUT=$(ROW_CASES),$(ROW_CASES)/floorplan/check.log,FAIL ring order)
	@echo "row-check-floorplan-case: the swapped slices were caught"

row-check-stream-ports-case: row-check-netlist
	@mkdir -p $(ROW_CASES)
	@echo "row-check-stream-ports-case: one stream port left open"
	@$(ROW_CHECK_ENV) DEF=$(ROW_CHECK_DEF) NETLIST=$(ROW_CHECK_NETLIST) CASE=$(ROW_CASES)/row_open_stream \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/row_open_stream/generate.tcl > $(ROW_CASES)/row_open_stream.log 2>&1 \
	  || { cat $(ROW_CASES)/row_open_stream.log; exit 1; }
	@grep '^case:' $(ROW_CASES)/row_open_stream.log
	@$(call row_expect_failure,row-check-stream-ports,ROW_CHECK_DEF=$(ROW_CASES)/row_open_stream.def \
	  ROW_CHECK_NETLIST=$(ROW_CASES)/row_open_stream.v ROW_CHECK_OUT=$(ROW_CASES),$(ROW_CASES)/stream_ports/check.log,reaches no slice pin)
	@echo "row-check-stream-ports-case: the open port was caught"

row-check-scan-shift-case: row-check-netlist row-check-models
	@mkdir -p $(ROW_CASES)
	@echo "row-check-scan-shift-case: scan hop bits 2 and 3 crossed into slice 6"
	@$(ROW_CHECK_ENV) NETLIST=$(ROW_CHECK_NETLIST) CASE=$(ROW_CASES)/row_crossed_hops.v $(OPENROAD) -no_init -no_splash \
	  -exit tests/cases/row_crossed_hops/generate.tcl > $(ROW_CASES)/row_crossed_hops.log 2>&1 \
	  || { cat $(ROW_CASES)/row_crossed_hops.log; exit 1; }
	@grep '^case:' $(ROW_CASES)/row_crossed_hops.log
	@if PENDING=/dev/null $(ROW_MAKE) row-check-shift-$(ROW_CASE_RELEASE) \
	  ROW_CHECK_NETLIST=$(ROW_CASES)/row_crossed_hops.v ROW_CHECK_OUT=$(ROW_CASES) ROW_MODELS_DIR=$(ROW_MODELS_DIR) \
	  > $(ROW_CASES)/scan_shift.out 2>&1; then \
	  cat $(ROW_CASES)/scan_shift.out; echo "row-check-scan-shift-case: the crossed hops went unnoticed"; exit 1; fi
	@grep -q 'ROW SCAN SHIFT FAIL' $(ROW_CASES)/scan_shift/$(ROW_CASE_RELEASE)/simulation.log \
	  || { cat $(ROW_CASES)/scan_shift.out; echo "row-check-scan-shift-case: the check failed for another reason"; exit 1; }
	@grep -E 'row-scan: chain [23] ' $(ROW_CASES)/scan_shift/$(ROW_CASE_RELEASE)/simulation.log | head -6 | sed 's/^/  /'
	@echo "row-check-scan-shift-case: the crossed hops were caught"

row-check-cases:
	@failed=0; \
	for check in row-check-floorplan-case row-check-stream-ports-case row-check-scan-shift-case; do \
	  $(ROW_MAKE) $$check || { failed=$$((failed + 1)); echo "row-check-cases: $$check FAILED"; }; \
	done; \
	echo "row-check-cases: $$failed failed"; test $$failed -eq 0
