# ============================================================================
# hd_records.mk            Records of the sod_hd level
# ============================================================================

# Included after flow/tall.mk and flow/hd.mk. Every rule reads the routed
# level as it stands in build/sod_hd, never rebuilds it and writes nothing
# there.

HD_RECORD_CPUS ?= 12-14
HD_PICTURE     = runs/layout_hd.png

.PHONY: hd-picture

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The README's picture of the routed level, with its regions, macro rows,
# macros and pin edges named, under 300 kB
hd-picture:
	$(call level_picture,$(HD_BUILD),sod_hd,compact,$(HD_RECORD_CPUS),$(HD_PICTURE))
