# ============================================================================
# sod_settings.tcl         Layout settings of release 1.0
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Signal pins where the released abstract has them, so that a layout of the
# mended sources keeps release 1.0's LEF
set pins_from views/sod_top.lef

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port buffers kept out of setup repair's rebuffering, which took those of
# ahb_hwdata[0] and [2] into its trees on the mended netlist
set keep_port_buffers 1
