# Spare-cell base of the 1.25 GHz grade: the grade's netlist and release 2.0's function, laid out by the grade's
# flow with spare clusters, and signed off in its own right as the base layers of every later metal-only ECO

SPARES := $(GRADE)_spares
SPARES_BLOCK := $(BUILD)/$(SPARES)
SPARES_CONFIG := signoff/$(SPARES).toml
SPARES_FLOW_DIR := flow/grade_spares
SPARES_SIGNOFF := signoff run $(SPARES_CONFIG) -j $(THREADS) -D build=$(BUILD)

# Any 1.0 target on the base, such as spares-place or spares-early, in a make of its own
SPARES_MAKE = $(MAKE) --no-print-directory BLOCK=$(SPARES_BLOCK) RTL_FILES="$(GRADE_RTL_FILES)" \
  FUNC_SDC=$(GRADE_SDC) CHECK_SDC=$(GRADE_SDC) FLOW_DIR=$(SPARES_FLOW_DIR) CONFIG=$(SPARES_CONFIG) \
  LAYOUT_PICTURE=runs/$(SPARES)_placed.png ROUTED_PICTURE=runs/$(SPARES)_routed.png

.PHONY: spares-layout spares-signoff spares-views-same spares-views-same-case spares-digest spares-digest-check \
  spares-digest-case

spares-%: $(GRADE_DESIGN) FORCE
	@$(SPARES_MAKE) $*

spares-layout: $(GRADE_DESIGN)
	@$(SPARES_MAKE) synth eco

# The base digest: every instance's master, origin and orientation, fill and ties included, and the rows.
# The committed digest is the signed-off base; make stops before the ECO when a rebuilt base differs.
SPARES_DIGEST := mask/base_digest.txt
SPARES_DEF := $(SPARES_BLOCK)/7_eco.def

spares-digest: spares-layout
	python3 flow/lib/base_digest.py write $(SPARES_DEF) $(SPARES_DIGEST)

spares-digest-check: spares-layout
	python3 flow/lib/base_digest.py check $(SPARES_DEF) $(SPARES_DIGEST)

# The check must fail on the base with one cell moved by a site
SPARES_CASE := $(SPARES_BLOCK)/cases/moved_cell.def
spares-digest-case: spares-layout
	@mkdir -p $(dir $(SPARES_CASE))
	python3 flow/lib/base_digest.py move $(SPARES_DEF) $(SPARES_CASE)
	@if python3 flow/lib/base_digest.py check $(SPARES_CASE) $(SPARES_DIGEST) > $(SPARES_CASE).log 2>&1; then \
	  cat $(SPARES_CASE).log; echo "digest: the moved cell went unnoticed"; exit 1; fi
	@grep -h 'differs' $(SPARES_CASE).log | head -3 | sed 's/^/digest: /'
	@echo "digest: the moved cell was caught"

# The base's views beside 1.0's: the same abstract size, pins, pin shapes, outline and pin places
spares-views-same: spares-views
	python3 flow/lib/views_same.py $(BLOCK)/handoff $(SPARES_BLOCK)/handoff $(DESIGN)

spares-views-same-case: spares-views-same
	$(call views_same_case,$(SPARES_BLOCK))

# Sign-off of the base, then the project's own checks, the floorplan check, the twelve slots at the grade's
# clock, the views and the digest. Add SIGNOFF_FLAGS=--record to renew the base's rows of runs/signoff.csv.
spares-signoff: spares-layout
	@status=0; \
	$(SPARES_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SPARES_BLOCK)/signoff/full || status=1; \
	$(SPARES_MAKE) own-checks layout-check || status=1; \
	$(SPARES_MAKE) twelve-slots twelve-slots-case $(GRADE_SLOTS) || status=1; \
	$(MAKE) --no-print-directory $(if $(VIEWS_LATER),spares-views,spares-views-same-case) spares-digest-check spares-digest-case || status=1; \
	exit $$status

# Picture of the placed base with its spare cells marked
SPARES_PICTURE := runs/$(SPARES)_placed.png
.PHONY: spares-picture
spares-picture: spares-place
	awk '/^COMPONENTS/{on = 1} /^END COMPONENTS/{on = 0} on && $$2 ~ /^spare_/ {print $$2}' $(SPARES_BLOCK)/3_place.def \
	  > $(SPARES_BLOCK)/spare_cells.txt
	$(SPARES_MAKE) layout-picture-highlight HIGHLIGHT_LIST=$(abspath $(SPARES_BLOCK)/spare_cells.txt) \
	  HIGHLIGHT_PICTURE=$(SPARES_PICTURE)
