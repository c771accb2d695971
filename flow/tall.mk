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
             RTL_FILES="$(addprefix $(ECO2_SRC)/,$(RTL_FILES))" \
             SIGNOFF_CONFIG=signoff/sod_tall.toml \
             DESIGN=$(ECO2_SRC)/design.json \
             BENCH_DIR=$(TALL_BUILD)/bench \
             BENCH_PERIOD=0.9615 \
             FLOW_SETTINGS=flow/sod_tall_settings.tcl \
             FLOOR_PLAN=stacked \
             LAYOUT_PNG=runs/layout_tall.png \
             VIEW_SDC_WRITTEN=1

# Any rule of the block for this level: make tall-place, tall-route, ...
tall-%: eco2-src
	$(MAKE) --no-print-directory $* $(TALL)
