# Tools and their rules

# Programs: synthesis, and placement and routing
SYNTHESIS := gatesyn
PNR := laypnr
# Layouts repeat exactly only at one thread count, so every layout runs at LAYOUT_THREADS whatever THREADS is
LAYOUT_THREADS ?= 8
PNR_BATCH = $(PNR) -exit -no_init -no_splash -threads $(LAYOUT_THREADS)

# Slow corner libraries, macros last since the first sets the units
PLATFORM := $(FLOW_HOME)/platforms/asap7
SYNTH_VT ?= RVT LVT SLVT
SLOW_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeram_256x64.lib

# Lint
# The clock gate cell is declared by its ports alone, since the kit's model holds a primitive that lint refuses.
LINT_DIR := $(BLOCK)/lint
LINT_MODELS := $(PLATFORM)/verilog/fakeram_256x128.v $(PLATFORM)/verilog/fakeram_256x64.v

.PHONY: lint
lint: $(RTL_FILES)
	@echo "lint: $(DESIGN)"
	@mkdir -p $(LINT_DIR)
	@printf 'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n' > $(LINT_DIR)/cells.v
	@$(SYNTHESIS) lint --top $(DESIGN) --rules chip --empty-blackboxes --ours $(LINT_DIR)/cells.v \
	    $(addprefix --ours ,$(LINT_MODELS)) $(RTL_FILES) > $(LINT_DIR)/lint.log 2>&1 \
	    || { cat $(LINT_DIR)/lint.log; exit 1; }
	@echo "lint: clean"

# Synthesis
SYNTH_DIR := $(BLOCK)/1_synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
# The functional constraints, the 1.0 file unless a grade names its own, which reads 1.0's
FUNC_SDC ?= constraints/func.sdc
# The choices and netlist of an earlier synthesis that this one follows, for a change that is proved against it
SYNTH_LIKE ?=
SYNTH_LIKE_NETLIST ?=
STAMP_INPUTS_synth = $(RTL_FILES) tools/synthesize.tcl constraints/func.sdc constraints/common.sdc \
    /opt/signoff/sdc.tcl $(SLOW_LIBS) $(MACRO_LIBS) $(filter-out constraints/func.sdc,$(FUNC_SDC)) $(SYNTH_LIKE) $(SYNTH_LIKE_NETLIST)
STAMP_NOTE_synth = $(shell $(SYNTHESIS) --version) $(SYNTH_VT)

# $(call synthesize,FOLDER,SOURCES)
define synthesize
	@echo "synthesis: $(DESIGN) into $(1)"
	@rm -rf $(1)
	@mkdir -p $(1)
	@SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_LIKE=$(SYNTH_LIKE) \
	  SYNTH_LIKE_NETLIST=$(SYNTH_LIKE_NETLIST) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_SOURCES="$(2)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTHESIS) tools/synthesize.tcl > $(1)/synthesis.log 2>&1 \
	    || { tail -20 $(1)/synthesis.log; exit 1; }
	@printf 'source %s\n' $(abspath $(FUNC_SDC)) > $(1)/$(DESIGN).sdc
	@grep -h "FLOW-040" $(1)/synthesis.log
	@sed 's/^/synthesis: /' $(1)/summary.txt
endef

$(SYNTH_NETLIST): $(call stamp,synth)
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# Release 1.1, from the patched copy
ECO_SYNTH_DIR := $(ECO_BLOCK)/1_synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
STAMP_INPUTS_eco_synth = $(ECO_RTL_FILES) tools/synthesize.tcl constraints/func.sdc constraints/common.sdc \
    /opt/signoff/sdc.tcl $(SLOW_LIBS) $(MACRO_LIBS)
STAMP_NOTE_eco_synth = $(STAMP_NOTE_synth)

$(ECO_SYNTH_NETLIST): $(call stamp,eco_synth)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

# Equivalence with the RTL
EQUIV_BUDGET ?= 1800
prove = EQUIV_TOP=$(DESIGN) EQUIV_NETLIST=$(1) EQUIV_DIR=$(2) EQUIV_STAGES=$(SYNTH_DIR)/stages \
    EQUIV_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" EQUIV_SOURCES="$(RTL_FILES)" \
    EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) tclsh tools/equivalence.tcl

.PHONY: equivalence equivalence-placed
equivalence: $(SYNTH_NETLIST)
	@$(call prove,$(SYNTH_NETLIST),$(BLOCK)/equivalence/1_synth)

equivalence-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	@$(call prove,$(PLACED_NETLIST),$(BLOCK)/equivalence/3_place)

# Bench in the simulator
.PHONY: bench eco-bench
bench:
	@tclsh tools/bench.tcl $(BLOCK)/bench $(THREADS)

eco-bench: $(ECO_DESIGN)
	@tclsh tools/bench.tcl $(ECO_BLOCK)/bench $(THREADS) $(ECO_DESIGN)

include tools/own_checks.mk

# Feedline row synthesis, with the slices as hardened blocks read from their Liberty
# $(call synthesize_row,FOLDER,SOURCES,SLICE_LIBERTY)
define synthesize_row
	@echo "synthesis: feedline_row into $(1)"
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(SYNTHESIS) --top feedline_row $(addprefix --lib ,$(SLOW_LIBS)) --lib $(3) --threads $(THREADS) --same-polarity \
	    -o $(1)/feedline_row.v $(2) > $(1)/synthesis.log 2>&1 || { tail -20 $(1)/synthesis.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synthesis.log
endef

# Feedline row synthesis with the slices as black boxes, from their RTL's ports, for the early sign-off that
# CI runs before any slice has views: $(call synthesize_row_boxed,FOLDER,SOURCES)
define synthesize_row_boxed
	@echo "synthesis: feedline_row into $(1), the slices as black boxes"
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(SYNTHESIS) --top feedline_row $(addprefix --lib ,$(SLOW_LIBS)) --blackbox discriminator --threads $(THREADS) \
	    --same-polarity -o $(1)/feedline_row.v $(2) > $(1)/synthesis.log 2>&1 || { tail -20 $(1)/synthesis.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synthesis.log
endef
