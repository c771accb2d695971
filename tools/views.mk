# ============================================================================
# views.mk                 Hand-off views of the routed layout
# ============================================================================

# Included after tools/flow.mk, which sets BUILD, SDC_FILES, PINNED and LAYPNR.

.PHONY: views test-scan-chains test-view-sdc

VIEW_DIR    = $(BUILD)/views
VIEW_DB    ?= $(BUILD)/8_route.odb
VIEW_MODELS = $(foreach corner,SS TT FF,$(VIEW_DIR)/sod_top_$(corner).lib)
VIEW_LAYOUT = $(VIEW_DIR)/sod_top.lef $(VIEW_DIR)/sod_top_physical.v
VIEW_COPIES = $(addprefix $(VIEW_DIR)/sod_top.,v def gds) $(VIEW_SDC)
VIEW_FILES  = $(VIEW_MODELS) $(VIEW_LAYOUT) $(VIEW_COPIES) \
              $(VIEW_DIR)/sod_top.spef $(VIEW_DIR)/sod_top_scan.txt

# The constraints go with the views as one SDC per mode and corner, each
# written by the timer from the routed layout in a session of that corner
# alone, which stands alone.
VIEW_SDC_MODES   = func shift
VIEW_SDC_CORNERS = SS TT FF
VIEW_SDC = $(foreach mode,$(VIEW_SDC_MODES),$(foreach corner,$(VIEW_SDC_CORNERS),$(VIEW_DIR)/sod_top_$(mode)_$(corner).sdc))

views: $(VIEW_DIR)/sod_top.sha256

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# laypnr's own extraction gave this layout about 10% more net capacitance
# than sign-off's, so openroad extracts the views' SPEF as sign-off does.
$(VIEW_DIR)/sod_top.spef: $(BUILD)/final/sod_top.def flow/extract.tcl
	@mkdir -p $(VIEW_DIR)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(PINNED) openroad -no_init -exit flow/extract.tcl \
	    > $(BUILD)/views_extract.log 2>&1 || { tail -20 $(BUILD)/views_extract.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing models, abstract and physical netlist
# ----------------------------------------------------------------------------

# One session a corner; the SS session also writes the abstract and the
# netlist with physical cells. LPN-0006 names the exceptions that the
# models leave out.
$(VIEW_MODELS) $(VIEW_LAYOUT) &: $(VIEW_DIR)/sod_top.spef flow/views.tcl flow/stage.tcl \
                                 $(VIEWS_SDC) $(SDC_FILES)
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_DB=$(VIEW_DB) VIEWS_SDC=$(VIEWS_SDC) $(LAYPNR) flow/views.tcl > $(BUILD)/views_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/views_$$corner.log; exit 1; }; \
	done
	@grep -h "LPN-0006" $(BUILD)/views_SS.log

# ----------------------------------------------------------------------------
# Scan description
# ----------------------------------------------------------------------------

$(VIEW_DIR)/sod_top_scan.txt: $(BUILD)/final/sod_top.def scripts/scan_chains.tcl
	@mkdir -p $(VIEW_DIR)
	SCAN_DEF=$< SCAN_REPORT=$@ $(PINNED) openroad -no_init -exit scripts/scan_chains.tcl \
	    > $(BUILD)/scan_chains.log 2>&1; status=$$?; grep -E "^(ok|FAIL) " $(BUILD)/scan_chains.log; exit $$status

# A copy of the layout with one scan input taken off its net must fail.
test-scan-chains: $(BUILD)/final/sod_top.def
	@mkdir -p $(BUILD)/tests
	sed -e '0,/( [^ ]* SI )/s/( [^ ]* SI )//' $< > $(BUILD)/tests/open_scan_input.def
	@if SCAN_DEF=$(BUILD)/tests/open_scan_input.def SCAN_REPORT=$(BUILD)/tests/open_scan_input.txt \
	        $(PINNED) openroad -no_init -exit scripts/scan_chains.tcl > $(BUILD)/tests/open_scan_input.log 2>&1; then \
	    echo "FAIL: scan_chains accepted a chain with an open scan input"; exit 1; \
	fi
	@grep -q "breaks after" $(BUILD)/tests/open_scan_input.log \
	    || { echo "FAIL: the broken chain was not named"; exit 1; }
	@grep "^FAIL " $(BUILD)/tests/open_scan_input.log
	@echo "PASS: scan_chains refused a chain with an open scan input"

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------

# Each mode's constraints are read on the routed layout with its parasitics
# and one corner's Liberty, as sign-off reads them, so that each port delay
# names the register clock pin that it counts from at that corner. The six
# sessions run side by side, one thread each. A written file must source
# nothing and give every port delay its reference pin.

$(VIEW_SDC) &: $(VIEW_DIR)/sod_top.spef $(ICG_LIB_STAMP) flow/view_sdc.tcl scripts/check_view_sdc.tcl $(SDC_FILES)
	for mode in $(VIEW_SDC_MODES); do for corner in $(VIEW_SDC_CORNERS); do \
	    sdc=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo constraints/sod_$$mode.sdc ); \
	    ( VIEW_SDC_MODE=$$mode VIEW_SDC_CORNER=$$corner VIEW_SDC_SOURCE=$$sdc \
	      VIEW_SDC_FILE=$(VIEW_DIR)/sod_top_$${mode}_$$corner.sdc.next VIEW_DEF=$(BUILD)/final/sod_top.def VIEW_SPEF=$< \
	      $(PINNED) openroad -threads 1 -no_init -exit flow/view_sdc.tcl > $(BUILD)/views_sdc_$${mode}_$$corner.log 2>&1; \
	      echo $$? > $(BUILD)/views_sdc_$${mode}_$$corner.status ) & \
	done; done; wait
	for file in $(VIEW_SDC); do \
	    log=$(BUILD)/views_sdc_$$(basename $$file .sdc | sed 's/^sod_top_//'); \
	    grep -qx 0 $$log.status || { tail -20 $$log.log; exit 1; }; \
	    tclsh scripts/check_view_sdc.tcl $$file.next || exit 1; \
	done
	for file in $(VIEW_SDC); do mv -f $$file.next $$file; done

# A written file with a source line, and one with a port delay that lost
# its reference pin, must each be refused.
test-view-sdc: $(VIEW_DIR)/sod_top_func_SS.sdc
	@mkdir -p $(BUILD)/tests
	{ cat $<; echo "source constraints/sod_common.sdc"; } > $(BUILD)/tests/sourcing.sdc
	sed -e '0,/^set_input_delay /s/ -reference_pin \[get_pins {[^}]*}\]//' $< > $(BUILD)/tests/no_reference_pin.sdc
	@for case in sourcing no_reference_pin; do \
	    if tclsh scripts/check_view_sdc.tcl $(BUILD)/tests/$$case.sdc > $(BUILD)/tests/$$case.log 2>&1; then \
	        echo "FAIL: check_view_sdc.tcl accepted $$case.sdc"; exit 1; \
	    fi; \
	    grep "^FAIL " $(BUILD)/tests/$$case.log; \
	done
	@grep -q "sources another file" $(BUILD)/tests/sourcing.log \
	    && grep -q "1 of [0-9]* port delays have no reference pin" $(BUILD)/tests/no_reference_pin.log \
	    || { echo "FAIL: check_view_sdc.tcl did not name the faults"; exit 1; }
	@echo "PASS: check_view_sdc.tcl refused both files"

# ----------------------------------------------------------------------------
# Copies and manifest
# ----------------------------------------------------------------------------

$(addprefix $(VIEW_DIR)/sod_top.,v def gds): $(VIEW_DIR)/sod_top.%: $(BUILD)/final/sod_top.%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/sod_top.sha256: $(VIEW_FILES) scripts/views_manifest.py
	python3 scripts/views_manifest.py $@ $(VIEW_FILES)
	@cat $@
