# ============================================================================
# sod_1g10_settings.tcl    Layout settings of the 1.10 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree stage
# ----------------------------------------------------------------------------

# Port buffers kept out of setup repair's rebuffering
set keep_port_buffers 1

# The state skid registers, on which the state_out_tready paths end, one
# buffer later than their leaves
set late_branch_registers {}
set late_branch_buffer    BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Shift hold stage
# ----------------------------------------------------------------------------

# Only the scan inputs padded in shift, at the margin of the global routes
set shift_hold_scan_only 1
set shift_hold_margin    5.0

# ----------------------------------------------------------------------------
# Route stage
# ----------------------------------------------------------------------------

# Hold buffers taken back from paths under 30 ps of setup slack
set hold_rollback_setup 30.0
