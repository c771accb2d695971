# ============================================================================
# sod_1g10_settings.tcl    Layout settings of the 1.10 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Signal pins where release 1.0 has them
set pins_from views/sod_top.lef

# ----------------------------------------------------------------------------
# Clock tree stage
# ----------------------------------------------------------------------------

# Long tree wires buffered by the tree builder, which balances them, rather
# than by the repeaters placed after it
set cts_buffer_distance 60

# Port buffers kept out of setup repair's rebuffering
set keep_port_buffers 1

# Functional hold repair, here and at the route stage, leaves 20 ps of
# setup slack on the paths it pads
set hold_setup_margin 20.0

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

# Hold repaired to 5 ps on global routes, for the level above
set route_hold_margin 5.0
