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
DRC_DECK         = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
BAD_GDS          = $(PYTHON_EXE) tests/layout/bad_gds.py

.PHONY: eco2-mask-layers test-eco2-mask-layers eco2-drc-windows test-eco2-drc-windows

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

# ----------------------------------------------------------------------------
# DRC on every changed window
# ----------------------------------------------------------------------------

eco2-drc-windows:
	$(need_layouts)
	$(ECO2_PINNED) $(PYTHON_EXE) scripts/drc_changed_windows.py --base $(LP_FINAL).gds --revision $(ECO2_FINAL).gds \
	    --deck $(DRC_DECK) --work $(ECO2_RECORDS)/drc_windows --jobs 4 --report $(ECO2_RECORDS)/drc_windows.rpt

# A stub of M3 10 nm from a changed M3 wire must give new markers.
test-eco2-drc-windows:
	$(need_layouts)
	$(ECO2_PINNED) $(BAD_GDS) short-against $(ECO2_FINAL).gds $(ECO2_RECORDS)/tests/m3_stub.gds $(LP_FINAL).gds 30/0
	@if $(ECO2_PINNED) $(PYTHON_EXE) scripts/drc_changed_windows.py --base $(LP_FINAL).gds \
	        --revision $(ECO2_RECORDS)/tests/m3_stub.gds --deck $(DRC_DECK) --work $(ECO2_RECORDS)/tests/drc_windows \
	        --jobs 4 > $(ECO2_RECORDS)/tests/m3_stub.log 2>&1; then \
	    echo "FAIL: drc_changed_windows.py accepted a GDS with an M3 stub beside a changed wire"; exit 1; \
	fi
	@grep -q "^    new M3\." $(ECO2_RECORDS)/tests/m3_stub.log \
	    || { echo "FAIL: no new M3 marker was named"; tail -5 $(ECO2_RECORDS)/tests/m3_stub.log; exit 1; }
	@grep -E "^    new |^FAIL" $(ECO2_RECORDS)/tests/m3_stub.log
	@echo "PASS: drc_changed_windows.py refused the GDS with an M3 stub"
