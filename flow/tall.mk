# ============================================================================
# tall.mk                  The derivative for a tall slot (level sod_tall)
# ============================================================================

# Included after flow/eco2.mk. The level is a full build, synthesis to GDS,
# of revision 1.4's sources as released: it reads revision 1.4's own copy
# (build/sod_eco2/src, made by that level's rule), since the revision 1.4
# patch names that copy in its design description and in its bench's case
# folder, and makes no second copy (DR-53). It runs the rules of release 1.0
# in a make of its own, with its own outline, pin edges and floorplan from
# its layout settings.

TALL_BUILD = build/sod_tall
TALL       = BUILD=$(TALL_BUILD) \
             RTL_FILES="$(addprefix $(ECO2_SRC)/,$(RTL_SOURCES))" \
             SIGNOFF_CONFIG=signoff/sod_tall.toml \
             DESIGN=$(ECO2_SRC)/design.json \
             BENCH_DIR=$(TALL_BUILD)/bench \
             BENCH_PERIOD=0.9615 \
             FLOW_SETTINGS=flow/sod_tall_settings.tcl \
             FLOOR_PLAN=stacked \
             LAYOUT_PNG=$(TALL_BUILD)/layout_plain.png

# Any rule of the block for this level: make tall-place, tall-route, ...
tall-%: eco2-src
	$(MAKE) --no-print-directory $* $(TALL)

# ----------------------------------------------------------------------------
# Floorplan plan of the slot
# ----------------------------------------------------------------------------

# Copies of the placed layout with the die 5.45 um higher, and with a
# state input pin on the west edge, must each fail the stacked plan.
TALL_PLAN_TESTS = $(TALL_BUILD)/tests/plan

.PHONY: test-check-floorplan-stacked tall-channel-census

# A plan's faulty copies of a placed layout: build folder, plan, test
# folder and the fault:message pairs; each copy must fail and be named.
define plan_faults
	@test -f $(1)/6_place.def || { echo "FAIL: make $(1:build/sod_%=%)-place first"; exit 1; }
	@rm -rf $(3) && mkdir -p $(3)
	@for fault in $(4); do \
	    name=$${fault%%:*}; says=$${fault#*:}; \
	    python3 tests/layout/bad_layout.py $$name $(1)/6_place.def $(3)/$$name.def || exit 1; \
	    if CHECK_DEF=$(3)/$$name.def CHECK_PLAN=$(2) $(OPENROAD) scripts/check_floorplan.tcl \
	            > $(3)/$$name.log 2>&1; then \
	        echo "FAIL: check_floorplan accepted $$name"; exit 1; \
	    fi; \
	    grep -q "$$says" $(3)/$$name.log || { echo "FAIL: $$name was not named"; \
	        grep "^FAIL" $(3)/$$name.log; exit 1; }; \
	    grep -m3 "^FAIL " $(3)/$$name.log; \
	    echo "PASS: check_floorplan refused $$name"; \
	done
endef

test-check-floorplan-stacked: $(TALL_BUILD)/6_place.odb
	$(call plan_faults,$(TALL_BUILD),stacked,$(TALL_PLAN_TESTS),tall-die:"die is 185.000 um high$(comma) planned 176.58 to 179.55" \
	    west-state-pin:"port state_in_tdata\[0\] is on the west edge$(comma) planned south")

# What the SRAM pin channels hold besides their pairs' nets (DR-50)
tall-channel-census:
	@test -f $(TALL_BUILD)/final/sod_top.def || { echo "FAIL: make tall-route first"; exit 1; }
	python3 scripts/channel_census.py $(TALL_BUILD)/final/sod_top.def | tee $(TALL_BUILD)/reports/channel_census.rpt \
	    | grep -v "^    "

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The README's picture of the routed level, with its regions and macro rows
# named, under 300 kB. It reads the layout as it stands and never rebuilds it.
TALL_RECORD_CPUS ?= 0-3
TALL_PICTURE     = runs/layout_tall.png

# Picture of a level: build folder, level, floorplan, cores and PNG
define level_picture
	@for file in $(1)/final/sod_top.def $(1)/final/sod_top.gds $(1)/reports/outline.rpt; do \
	    test -f $$file || { echo "FAIL no $$file; make $(2:sod_%=%)-route $(2:sod_%=%)-gds first"; exit 1; }; \
	done
	taskset -c $(4) $(PYTHON_EXE) scripts/level_image.py --level $(2) --plan $(3) --def $(1)/final/sod_top.def \
	    --gds $(1)/final/sod_top.gds --outline $(1)/reports/outline.rpt --png $(5)
	@size=$$(stat -c %s $(5)); echo "$(5) $$size bytes"; \
	    test $$size -lt 300000 || { echo "FAIL: the picture is over 300 kB"; exit 1; }
endef

.PHONY: tall-picture

tall-picture:
	$(call level_picture,$(TALL_BUILD),sod_tall,stacked,$(TALL_RECORD_CPUS),$(TALL_PICTURE))
