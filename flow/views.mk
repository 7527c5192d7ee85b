# Hand-off views

# Views of the layout that sign-off reads. The views carry the sign-off's parasitics of that layout, so a
# level whose signed layout has another name gives it as VIEWS_STAGE.
VIEWS_STAGE ?= $(basename $(notdir $(SIGNED_DEF)))
STAGE_FILES := $(addprefix $(BLOCK)/$(VIEWS_STAGE),.odb .def .gds .v)
HANDOFF := $(BLOCK)/handoff
VIEWS_DIR := $(BLOCK)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS_ENV := $(LAYOUT_ENV) VIEWS_STAGE=$(VIEWS_STAGE) HANDOFF_DIR=$(HANDOFF) VIEWS_DIR=$(VIEWS_DIR)

VIEW_LEF := $(HANDOFF)/$(DESIGN).lef
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
VIEW_OUTLINE := $(HANDOFF)/$(DESIGN)_outline.def
FILE_REPORT := $(HANDOFF)/$(DESIGN)_file_report.txt
VIEW_FILES := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(VIEW_LEF) $(VIEW_OUTLINE) $(VIEW_LIBS) $(VIEW_SPEFS) \
  $(VIEW_SDCS) $(FILE_REPORT)

# View inputs, held by content and by the stage's name, so that another stage redoes the views. The
# constraints are the block's own of both modes, grades included, and not those of the row above it.
VIEWS_SDC_SOURCES := $(sort $(wildcard constraints/common.sdc constraints/func*.sdc constraints/shift.sdc))
VIEWS_COMMON := $(FLOW_DIR)/lib/load.tcl $(FLOW_DIR)/lib/scan.tcl $(FLOW_DIR)/lib/views.tcl \
  $(FLOW_DIR)/$(DESIGN)/setup.tcl $(VIEWS_SDC_SOURCES)
STAMP_INPUTS_views_copy = $(BLOCK)/$(VIEWS_STAGE).gds $(BLOCK)/$(VIEWS_STAGE).v
STAMP_INPUTS_views_abstract = $(VIEWS_COMMON) $(BLOCK)/$(VIEWS_STAGE).odb $(FLOW_DIR)/lib/views_abstract.tcl
STAMP_INPUTS_views_corner = $(VIEWS_COMMON) $(BLOCK)/$(VIEWS_STAGE).odb $(FLOW_DIR)/lib/views_corner.tcl \
  $(foreach corner,$(VIEW_CORNERS),$(BLOCK)/signoff/full/parasitics/$(corner).spef) \
  $(FLOW_DIR)/lib/views_scan.tcl $(FLOW_DIR)/lib/views_merge.py
STAMP_INPUTS_views_constraints = $(VIEWS_COMMON) $(BLOCK)/$(VIEWS_STAGE).def $(VIEW_SPEFS) \
  $(FLOW_DIR)/lib/views_constraints.tcl
STAMP_NOTE_views_copy = $(VIEWS_STAGE)
STAMP_NOTE_views_abstract = $(VIEWS_STAGE)
STAMP_NOTE_views_corner = $(VIEWS_STAGE)
STAMP_NOTE_views_constraints = $(VIEWS_STAGE)

# Run a views script with its log in the block's logs, and print its own lines:
# $(call run_views,PROGRAM,SETTINGS,SCRIPT,LOG)
run_views = mkdir -p $(BLOCK)/logs && $(VIEWS_ENV) $(2) $(1) $(FLOW_DIR)/lib/$(3).tcl > $(BLOCK)/logs/$(4).log 2>&1 \
  || { tail -20 $(BLOCK)/logs/$(4).log; exit 1; }; grep '^views:' $(BLOCK)/logs/$(4).log

.PHONY: views views-check views-check-case
views: views-check views-check-case
	@ls -l $(VIEW_FILES)

# The stage writes its DEF and netlist beside its database
$(BLOCK)/$(VIEWS_STAGE).def $(BLOCK)/$(VIEWS_STAGE).v: $(BLOCK)/$(VIEWS_STAGE).odb

# Layout and netlist as they are
$(call stamp,views_copy): $(STAGE_FILES)
$(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v: $(call stamp,views_copy)
	@mkdir -p $(@D)
	cp $(BLOCK)/$(VIEWS_STAGE)$(suffix $@) $@

# Outline with the L itself, as the abstract's SIZE gives only the bounding box: the layout's DEF
# cut to its header, rectilinear DIEAREA and pins
$(VIEW_OUTLINE): $(BLOCK)/$(VIEWS_STAGE).def
	@mkdir -p $(@D)
	@echo "views: outline of $(VIEWS_STAGE)"
	@awk '/^(COMPONENTS|SPECIALNETS|NETS|VIAS|REGIONS|GROUPS|BLOCKAGES|FILLS) [0-9]+ ;/{section = $$1; next} \
	  section != "" && $$1 == "END" && $$2 == section {section = ""; next} \
	  section == "" && !/^(ROW|TRACKS|GCELLGRID) /' $< > $@.new
	@awk '/^DIEAREA/{count = gsub(/\(/, "(")} END{exit count != 6}' $@.new \
	  || { echo "views: no six-corner DIEAREA in $<"; exit 1; }
	@mv $@.new $@

# Report of the accumulator file's region and port slack, on the sign-off's parasitics of the same layout
VIEW_PARASITICS := $(BLOCK)/signoff/full/parasitics
$(FILE_REPORT): $(BLOCK)/$(VIEWS_STAGE).def $(VIEW_PARASITICS)/SS.spef $(VIEW_PARASITICS)/FF.spef checks/file_ports.tcl
	@mkdir -p $(@D)
	@echo "views: file report of $(VIEWS_STAGE)"
	@$(MAKE) --no-print-directory file-ports CHECK_OUT=$(VIEWS_DIR)/file_report CHECK_DEF=$(BLOCK)/$(VIEWS_STAGE).def \
	  CHECK_PARASITICS=$(VIEW_PARASITICS) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# Abstract with the notch left free
$(call stamp,views_abstract): $(STAGE_FILES)
$(VIEW_LEF): $(call stamp,views_abstract)
	@echo "views: abstract of $(VIEWS_STAGE)"
	@$(call run_views,$(PNR_BATCH),,views_abstract,views_abstract)

# Parasitics and timing model of each corner, each in a session with that corner alone: the sign-off's
# parasitics as they are, and the model written from them. The functional constraints hold the scan inputs
# and gate scan_out, so a second session times the shift mode on the same parasitics, and its models give
# the scan ports' pins.
$(call stamp,views_corner): $(STAGE_FILES)
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(call stamp,views_corner)
	@echo "views: $* corner of $(VIEWS_STAGE)"
	@$(call run_views,$(PNR_BATCH),VIEWS_CORNER=$*,views_corner,views_$*)
	@$(call run_views,$(PNR_BATCH),VIEWS_CORNER=$*,views_scan,views_$*_scan)
	@python3 $(FLOW_DIR)/lib/views_merge.py $(VIEWS_DIR)/$(DESIGN)_$*_func.lib $(HANDOFF)/$(DESIGN)_$*.lib \
	  --take $(VIEWS_DIR)/$(DESIGN)_$*_shift.lib scan_in scan_out --take $(VIEWS_DIR)/$(DESIGN)_$*_scan_enable.lib scan_en

# Constraints of each mode, resolved into one file on the layout with its parasitics. OpenROAD reads the layout
# from its DEF, since it can't read the layout program's database.
$(call stamp,views_constraints): $(STAGE_FILES) $(VIEW_SPEFS)
$(HANDOFF)/$(DESIGN)_%.sdc: $(call stamp,views_constraints)
	@echo "views: $* mode of $(VIEWS_STAGE)"
	@$(call run_views,$(OPENROAD) -no_init -no_splash -exit,VIEWS_MODE=$*,views_constraints,views_$*)

# Check of the views, on the given abstract, outline and Liberty files
VIEWS_CHECK_ENV = DESIGN=$(DESIGN) FLOW_DIR=$(FLOW_DIR) VIEWS_NETLIST=$(HANDOFF)/$(DESIGN).v \
  VIEWS_DEF=$(VIEW_OUTLINE) VIEWS_LIBS="$(VIEW_LIBS)"
check_views = $(VIEWS_CHECK_ENV) VIEWS_LEF=$(1) $(if $(3),VIEWS_DEF=$(3)) $(if $(4),VIEWS_LIBS="$(4)") $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/lib/views_check.tcl \
  > $(2) 2>&1; status=$$?; grep '^views:' $(2); exit $$status

views-check: $(VIEW_FILES) $(FLOW_DIR)/lib/views_check.tcl
	@echo "views: checking the views of $(VIEWS_STAGE) in $(HANDOFF)"
	@$(call check_views,$(VIEW_LEF),$(VIEWS_DIR)/check.log)

# The check must fail on an abstract with the clock pin taken out, on the layout program's own abstract,
# whose obstructions cover the notch, on an outline without the clock pin, and on a slow corner's Liberty
# without the clock-to-output arcs of scan_out[0]
VIEWS_CASES := $(VIEWS_DIR)/cases
SCAN_CASE_LIBS = $(VIEWS_CASES)/missing_scan_arc/$(DESIGN)_SS.lib $(filter-out %_SS.lib,$(VIEW_LIBS))
views-check-case: $(VIEW_FILES) $(FLOW_DIR)/lib/views_check.tcl
	@mkdir -p $(VIEWS_CASES)
	@sed '/^  PIN clk$$/,/^  END clk$$/d' $(VIEW_LEF) > $(VIEWS_CASES)/missing_pin.lef
	@if ($(call check_views,$(VIEWS_CASES)/missing_pin.lef,$(VIEWS_CASES)/missing_pin.log)) > /dev/null; then \
	  echo "views: the missing clock pin went unnoticed"; exit 1; \
	fi
	@grep -q 'FAULT the abstract has no pin for port clk$$' $(VIEWS_CASES)/missing_pin.log
	@echo "views: the missing clock pin was caught"
	@if ($(call check_views,$(VIEWS_DIR)/$(DESIGN)_abstract.lef,$(VIEWS_CASES)/covered_notch.log)) > /dev/null; then \
	  echo "views: the covered notch went unnoticed"; exit 1; \
	fi
	@grep -q 'FAULT obstruction on M[0-9] .* reaches into the notch' $(VIEWS_CASES)/covered_notch.log
	@echo "views: the covered notch was caught"
	@awk '/^ *- clk \+ NET clk /{drop = 1} !drop; drop && /;[[:space:]]*$$/{drop = 0}' $(VIEW_OUTLINE) \
	  > $(VIEWS_CASES)/missing_pin_outline.def
	@if ($(call check_views,$(VIEW_LEF),$(VIEWS_CASES)/missing_pin_outline.log,$(VIEWS_CASES)/missing_pin_outline.def)) \
	  > /dev/null; then \
	  echo "views: the outline's missing clock pin went unnoticed"; exit 1; \
	fi
	@grep -q 'FAULT the outline has no pin for port clk$$' $(VIEWS_CASES)/missing_pin_outline.log
	@echo "views: the outline's missing clock pin was caught"
	@mkdir -p $(VIEWS_CASES)/missing_scan_arc
	@awk 'pin && !skip && /^ *timing\(\) *\{/ {skip = 1; depth = 0} \
	  skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth) skip = 0; next} \
	  /^ *pin\("scan_out\[0\]"\) *\{/ {pin = 1} pin && /^ *\} *$$/ {pin = 0} {print}' $(HANDOFF)/$(DESIGN)_SS.lib \
	  > $(VIEWS_CASES)/missing_scan_arc/$(DESIGN)_SS.lib
	@if ($(call check_views,$(VIEW_LEF),$(VIEWS_CASES)/missing_scan_arc.log,,$(SCAN_CASE_LIBS))) > /dev/null; then \
	  echo "views: the missing scan_out arc went unnoticed"; exit 1; \
	fi
	@grep -q 'FAULT $(DESIGN)_SS/$(DESIGN) pin scan_out\[0\] has no clock-to-output arc from clk$$' \
	  $(VIEWS_CASES)/missing_scan_arc.log
	@echo "views: the missing scan_out arc was caught"
