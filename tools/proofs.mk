# Mutant equivalence by eqcheck

# The checker compares a netlist with a reference output by output in every cycle from reset. It therefore
# answers whether a mutant changes its unit's outputs at all, not whether the block's ports ever show the
# change, which the proofs of checks/proofs.mk answer. Its candidate must be a netlist, so the mutant is
# synthesized, with any SRAM built from its model rather than compared at its pins.
MUTANT_EQUIV_DIR := $(BUILD)/proofs/equivalence
MUTANT_EQUIV_BUDGET ?= 900

# Attempts at each mutant's unit, with the SRAMs built from their models
UNIT_ATTEMPTS := weight_memory_enable file_entry_8_write file_entry_9_write ring_agent_reset_history

COPY_weight_memory_enable = $(POWER_COPY)
TOP_weight_memory_enable := weight_memory
UNITS_weight_memory_enable := rtl/discriminator_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv rtl/sram_256x64.sv \
  rtl/weight_memory.sv
MODELS_weight_memory_enable = $(POWER_COPY)/tb/models/fakeram_256x128.v $(POWER_COPY)/tb/models/fakeram_256x64.v

COPY_file_entry_8_write = $(ECO_COPY)
TOP_file_entry_8_write := accumulator_file
UNITS_file_entry_8_write := rtl/discriminator_pkg.sv rtl/clock_gate.sv rtl/accumulator_file.sv
COPY_file_entry_9_write = $(ECO_COPY)
TOP_file_entry_9_write := accumulator_file
UNITS_file_entry_9_write := $(UNITS_file_entry_8_write)

COPY_ring_agent_reset_history = $(ECO_COPY)
TOP_ring_agent_reset_history := ring_agent
UNITS_ring_agent_reset_history := rtl/clock_gate.sv rtl/ring_agent.sv
CLOCKS_ring_agent_reset_history := ring_clk
RESETS_ring_agent_reset_history := ring_reset_n

# The weight memory's mutant at the top of release 1.2
PATCH_weight_memory_enable_top := tests/mutants/weight_memory_enable.patch
COPY_weight_memory_enable_top = $(POWER_COPY)
TOP_weight_memory_enable_top = $(DESIGN)
UNITS_weight_memory_enable_top = $(RTL_FILES)
MODELS_weight_memory_enable_top = $(MODELS_weight_memory_enable)
CLOCKS_weight_memory_enable_top := clk ring_clk
RESETS_weight_memory_enable_top := rst_n ring_rst_n
CONSTANTS_weight_memory_enable_top := scan_en scan_mode

# $(call mutant_equivalence,NAME), with a unit's clock clk, reset reset_n and constant scan_en unless named
mutant_equivalence = EQUIV_TOP=$(TOP_$(1)) EQUIV_COPY=$(COPY_$(1)) EQUIV_UNITS="$(UNITS_$(1))" \
    EQUIV_MODELS="$(MODELS_$(1))" EQUIV_CLOCKS="$(or $(CLOCKS_$(1)),clk)" EQUIV_RESETS="$(or $(RESETS_$(1)),reset_n)" \
    EQUIV_CONSTANTS="$(or $(CONSTANTS_$(1)),scan_en)" EQUIV_PATCH=$(or $(PATCH_$(1)),tests/mutants/$(1).patch) \
    EQUIV_DIR=$(MUTANT_EQUIV_DIR)/$(1) EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_BUDGET=$(MUTANT_EQUIV_BUDGET) \
    EQUIV_THREADS=$(THREADS) tclsh tools/mutant_equivalence.tcl > $(MUTANT_EQUIV_DIR)/$(1).log 2>&1; \
    echo "exit $$?" >> $(MUTANT_EQUIV_DIR)/$(1).log; cat $(MUTANT_EQUIV_DIR)/$(1).log

# The answer is recorded rather than required, so a run fails only when the checker could not run
check_answered = code=$$(sed -n 's/^exit //p' $(MUTANT_EQUIV_DIR)/$(1).log); \
    echo "$(2): $(1), eqcheck exit $$code"; case "$$code" in 0|1|2|3) ;; *) exit 1 ;; esac

.PHONY: mutant-equivalence mutant-equivalence-top

mutant-equivalence: $(ECO_DESIGN) $(POWER_DESIGN)
	@mkdir -p $(MUTANT_EQUIV_DIR)
	@$(foreach name,$(UNIT_ATTEMPTS),$(call mutant_equivalence,$(name));)
	@$(foreach name,$(UNIT_ATTEMPTS),$(call check_answered,$(name),mutant-equivalence);)

mutant-equivalence-top: $(POWER_DESIGN)
	@mkdir -p $(MUTANT_EQUIV_DIR)
	@$(call mutant_equivalence,weight_memory_enable_top)
	@$(call check_answered,weight_memory_enable_top,mutant-equivalence-top)
