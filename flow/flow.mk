# ============================================================================
# flow.mk                  Sign-off, checks and pictures of the placed layout
# ============================================================================

# Included after tools/flow.mk, which sets BUILD and the layout stages.

.PHONY: early check-floorplan test-check-floorplan layout-image

OPENROAD = openroad -no_init -exit
PLACED_DEF = $(BUILD)/6_place.def

# ----------------------------------------------------------------------------
# Early sign-off on the placed layout
# ----------------------------------------------------------------------------

early: $(BUILD)/6_place.odb
	signoff run signoff/sod.toml --early $(PLACED_DEF) --out $(BUILD)/early

# ----------------------------------------------------------------------------
# Floorplan and scan plan
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/6_place.odb
	CHECK_DEF=$(PLACED_DEF) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL) |^check_floorplan" $(BUILD)/check_floorplan.log; exit $$status

# A copy of the placed layout with one bank turned to R180 must fail.
test-check-floorplan: $(BUILD)/6_place.odb
	@mkdir -p $(BUILD)/tests
	sed -e '/u_store0_bank1\.u_macro fakeram_256x64/ s/ N ;$$/ S ;/' $(PLACED_DEF) > $(BUILD)/tests/rotated_macro.def
	@if CHECK_DEF=$(BUILD)/tests/rotated_macro.def $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(BUILD)/tests/rotated_macro.log 2>&1; then \
	    echo "FAIL: check_floorplan accepted a rotated macro"; exit 1; \
	fi
	@grep -q "u_store0_bank1.u_macro is in orientation R180" $(BUILD)/tests/rotated_macro.log \
	    || { echo "FAIL: the rotated macro was not named"; exit 1; }
	@grep "^FAIL " $(BUILD)/tests/rotated_macro.log
	@echo "PASS: check_floorplan refused the rotated macro"

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

layout-image: $(BUILD)/6_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(BUILD)/6_place.png \
	    $(OPENROAD) flow/image.tcl > $(BUILD)/image.log 2>&1
