# ============================================================================
# eco2_records.mk          Records of revision 1.4 against sod_lp
# ============================================================================

# Included after flow/eco2.mk and flow/lp.mk. Every rule reads the two
# layouts as they stand in build/ and never rebuilds them.

ECO2_RECORDS     = $(ECO2_BUILD)/records
ECO2_RECORD_CPUS ?= 0-3
ECO2_PINNED      = taskset -c $(ECO2_RECORD_CPUS)
LP_FINAL         = $(LP_BUILD)/final/sod_top
ECO2_FINAL       = $(ECO2_BUILD)/final/sod_top
ECO2_MASKS       = M1,V1,M2,V2,M3,V3,M4,V4,M5
BAD_GDS          = $(PYTHON_EXE) tests/layout/bad_gds.py

.PHONY: eco2-mask-layers test-eco2-mask-layers

define need_layouts
	@for file in $(LP_FINAL).def $(LP_FINAL).gds $(ECO2_FINAL).def $(ECO2_FINAL).gds; do \
	    test -f $$file || { echo "FAIL no $$file; build sod_lp and make eco2 eco2-gds first"; exit 1; }; \
	done
	@mkdir -p $(ECO2_RECORDS)/tests
endef

# ----------------------------------------------------------------------------
# Masks
# ----------------------------------------------------------------------------

eco2-mask-layers:
	$(need_layouts)
	$(ECO2_PINNED) $(PYTHON_EXE) scripts/gds_layers.py --expect $(ECO2_MASKS) \
	    --report $(ECO2_RECORDS)/mask_layers.rpt $(LP_FINAL).gds $(ECO2_FINAL).gds

# A copy of the revision's GDS with one square on M7 must fail on M7.
test-eco2-mask-layers:
	$(need_layouts)
	$(ECO2_PINNED) $(BAD_GDS) extra-shape $(ECO2_FINAL).gds $(ECO2_RECORDS)/tests/extra_m7.gds 70/0
	@if $(ECO2_PINNED) $(PYTHON_EXE) scripts/gds_layers.py --expect $(ECO2_MASKS) \
	        $(LP_FINAL).gds $(ECO2_RECORDS)/tests/extra_m7.gds > $(ECO2_RECORDS)/tests/extra_m7.log 2>&1; then \
	    echo "FAIL: gds_layers.py accepted a GDS with a shape added on M7"; exit 1; \
	fi
	@grep -qx "FAIL layer M7 changed and is not expected to" $(ECO2_RECORDS)/tests/extra_m7.log \
	    || { echo "FAIL: the changed M7 was not named"; tail -5 $(ECO2_RECORDS)/tests/extra_m7.log; exit 1; }
	@grep -E "^(M7 |FAIL)" $(ECO2_RECORDS)/tests/extra_m7.log
	@echo "PASS: gds_layers.py refused the GDS with a shape added on M7"
