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

# Long tree wires buffered by the tree builder, which balances them, as at
# the later levels. The repeaters placed after the tree put a BUFx3 on one
# trunk wire of the layout of the frame term 79 n, about 40 ps on the branch
# of the output skids, and spread the port registers 36.4 ps at SS.
set cts_buffer_distance 60

# ----------------------------------------------------------------------------
# Shift hold stage
# ----------------------------------------------------------------------------

# Only the scan inputs and reset pins padded in shift, as at the later
# levels; the route stage repairs the functional ports' hold. Padding the
# stream ports too put three hold buffers, which that stage may not take
# out, on state_out_tready's setup path into the state skid of the layout
# of the dither's new frame term (+11.3 ps at SS).
set shift_hold_data_ports 0

# ----------------------------------------------------------------------------
# Route stage
# ----------------------------------------------------------------------------

# Without the shift stage's padding the input ports' hold is the route
# stage's alone, and a repair to zero left luma_in_tuser[7] to
# u_stream_input.luma_pin[15] at +0.6 ps at FF on the extracted layout. The
# ends under 8 ps on global routes are padded, as at sod_tall, and hold
# buffers are taken back from paths under 30 ps of setup slack first.
set hold_rollback_setup    30.0
set route_hold_margin      8.0
set route_hold_missed_only 1
