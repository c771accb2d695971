# ============================================================================
# grade.mk                 The 1.10 GHz speed grade (level sod_1g10)
# ============================================================================

# Included after tools/flow.mk and tools/eco.mk. The grade is a full build,
# synthesis to GDS, of revision 1.1's function (the patched copy that
# eco-src writes) with the grade's functional constraints. It runs the same
# rules as release 1.0 in a make of its own, with these settings.

GRADE_BUILD = build/sod_1g10
GRADE       = BUILD=$(GRADE_BUILD) \
              RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_SOURCES))" \
              FUNC_SDC=constraints/sod_1g10_func.sdc \
              VIEWS_SDC=constraints/sod_1g10_views.sdc \
              SIGNOFF_CONFIG=signoff/sod_1g10.toml \
              DESIGN=design_1g10.json \
              BENCH_DIR=$(GRADE_BUILD)/bench \
              BENCH_PERIOD=0.909 \
              FLOW_SETTINGS=flow/sod_1g10_settings.tcl \
              LAYOUT_PNG=runs/layout_1g10.png

.PHONY: grade-files check-grade-files test-check-grade-files

# The grade's constraints and design description are generated from the
# 1.04 GHz files and the patched copy's description.
grade-files: eco-src
	python3 scripts/grade_files.py

check-grade-files: eco-src
	python3 scripts/grade_files.py --check

# Any rule of the block for the grade: make grade-place, grade-route, ...
grade-%: eco-src
	$(MAKE) --no-print-directory $* $(GRADE)

# A committed grade constraint file that no longer matches what the script
# writes must fail the check.
test-check-grade-files: eco-src
	@rm -rf $(GRADE_BUILD)/tests/grade_files && mkdir -p $(GRADE_BUILD)/tests/grade_files/constraints \
	    $(GRADE_BUILD)/tests/grade_files/build/sod_eco1/src
	cp constraints/sod_func.sdc constraints/sod_views.sdc constraints/sod_1g10_views.sdc design_1g10.json \
	    $(GRADE_BUILD)/tests/grade_files/
	mv $(GRADE_BUILD)/tests/grade_files/*.sdc $(GRADE_BUILD)/tests/grade_files/constraints/
	cp $(ECO_SRC)/design.json $(GRADE_BUILD)/tests/grade_files/build/sod_eco1/src/
	sed 's/-period 909.0/-period 910.0/' constraints/sod_1g10_func.sdc > $(GRADE_BUILD)/tests/grade_files/constraints/sod_1g10_func.sdc
	@if cd $(GRADE_BUILD)/tests/grade_files && python3 $(CURDIR)/scripts/grade_files.py --check > check.log 2>&1; then \
	    echo "FAIL: grade_files.py accepted a stale grade constraint file"; exit 1; \
	fi
	@grep -q "not what the generator writes: constraints/sod_1g10_func.sdc" $(GRADE_BUILD)/tests/grade_files/check.log \
	    || { echo "FAIL: the stale file was not named"; cat $(GRADE_BUILD)/tests/grade_files/check.log; exit 1; }
	@cat $(GRADE_BUILD)/tests/grade_files/check.log
	@echo "PASS: grade_files.py refused a stale grade constraint file"
