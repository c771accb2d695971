# ============================================================================
# grade.mk                 The 1.10 GHz speed grade (level sod_1g10)
# ============================================================================

# Included after tools/flow.mk and tools/eco.mk. The grade is a full build,
# synthesis to GDS, of revision 1.1's function (the patched copy that
# eco-src writes) with the grade's functional constraints. It runs the same
# rules as release 1.0 in a make of its own, with these settings.

GRADE_BUILD = build/sod_1g10
GRADE       = BUILD=$(GRADE_BUILD) \
              RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" \
              FUNC_SDC=constraints/sod_1g10_func.sdc \
              VIEWS_SDC=constraints/sod_1g10_views.sdc \
              SIGNOFF_CONFIG=signoff/sod_1g10.toml \
              DESIGN=design_1g10.json \
              BENCH_DIR=$(GRADE_BUILD)/bench \
              BENCH_PERIOD=0.909 \
              FLOW_SETTINGS=flow/sod_1g10_settings.tcl \
              LAYOUT_PNG=runs/layout_1g10.png \
              VIEW_SDC_WRITTEN=1

.PHONY: grade-files check-grade-files

# The grade's constraints and design description are generated from the
# 1.04 GHz files and the patched copy's description.
grade-files: eco-src
	python3 scripts/grade_files.py

check-grade-files: eco-src
	python3 scripts/grade_files.py --check

# Any rule of the block for the grade: make grade-place, grade-route, ...
grade-%: eco-src
	$(MAKE) --no-print-directory $* $(GRADE)
