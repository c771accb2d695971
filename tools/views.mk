# ============================================================================
# views.mk                 Hand-off views of the routed layout
# ============================================================================

# Included after tools/flow.mk, which sets BUILD, KIT and LAYPNR.

.PHONY: views

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own.
views: $(BUILD)/views/sod_top.lef

$(BUILD)/views/sod_top.lef: $(BUILD)/final/sod_top.def flow/views.tcl
	@mkdir -p $(BUILD)/views
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner $(LAYPNR) flow/views.tcl > $(BUILD)/views/$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/views/$$corner.log; exit 1; }; \
	done
	cp constraints/sod_common.sdc constraints/sod_func.sdc constraints/sod_shift.sdc \
	    $(BUILD)/final/sod_top.v $(BUILD)/final/sod_top.spef $(BUILD)/views/
	@ls $(BUILD)/views

