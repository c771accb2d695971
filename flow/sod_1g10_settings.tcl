# ============================================================================
# sod_1g10_settings.tcl    Layout settings of the 1.10 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree stage
# ----------------------------------------------------------------------------

# Port buffers kept out of setup repair's rebuffering
set keep_port_buffers 1

# ----------------------------------------------------------------------------
# Shift hold stage
# ----------------------------------------------------------------------------

# Only the scan inputs and reset pins padded in shift, at the margin of the
# global routes
set shift_hold_data_ports 0
set shift_hold_margin     5.0

# ----------------------------------------------------------------------------
# Route stage
# ----------------------------------------------------------------------------

# Hold buffers taken back from paths under 30 ps of setup slack
set hold_rollback_setup 30.0
