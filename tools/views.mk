# ============================================================================
# views.mk                 Hand-off views of the routed layout
# ============================================================================

# Included after tools/flow.mk, which sets BUILD, SDC_FILES, PINNED and LAYPNR.

.PHONY: views test-scan-chains

VIEW_DIR    = $(BUILD)/views
VIEW_DB    ?= $(BUILD)/8_route.odb
VIEW_MODELS = $(foreach corner,SS TT FF,$(VIEW_DIR)/sod_top_$(corner).lib)
VIEW_LAYOUT = $(VIEW_DIR)/sod_top.lef $(VIEW_DIR)/sod_top_physical.v
VIEW_COPIES = $(addprefix $(VIEW_DIR)/sod_top.,v def gds) \
              $(addprefix $(VIEW_DIR)/,$(notdir $(SDC_FILES)))
VIEW_FILES  = $(VIEW_MODELS) $(VIEW_LAYOUT) $(VIEW_COPIES) \
              $(VIEW_DIR)/sod_top.spef $(VIEW_DIR)/sod_top_scan.txt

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
# Copies and manifest
# ----------------------------------------------------------------------------

$(addprefix $(VIEW_DIR)/sod_top.,v def gds): $(VIEW_DIR)/sod_top.%: $(BUILD)/final/sod_top.%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(addprefix $(VIEW_DIR)/,$(notdir $(SDC_FILES))): $(VIEW_DIR)/%: constraints/%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/sod_top.sha256: $(VIEW_FILES) scripts/views_manifest.py
	python3 scripts/views_manifest.py $@ $(VIEW_FILES)
	@cat $@
