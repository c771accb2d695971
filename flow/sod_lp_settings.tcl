# ============================================================================
# sod_lp_settings.tcl      Layout settings of the low-power implementation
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

# A buffer ahead of the register tree, which the SRAM branch taps above,
# for the delay of the macros' clock gates
set register_root_buffers 1

# Row buffers of the SRAM branch strong enough for five gate clock pins
# of 5.7 fF each within the 60 ps clock-pin limit at SS
set sram_row_buffer BUFx24_ASAP7_75t_L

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

# Hold repaired to 5 ps on global routes, for the level above
set route_hold_margin 5.0

# Revision 1.4 is wired on this layout in M1 to M5 alone and reroutes the ID
# read net, the D net of hrdata bits 28 and 30, on M2 to M5, and the net of
# frame_control's active bit 60 (QN), which the static marking gate reads,
# on M1 to M4. Each took an M6 jog on a layout of the dither's new frame
# term (0.34 um on the ID read net, 5.4 um on the active bit's net), which
# the change took away, and sign-off's frozen-layer check and the mask
# layer check refused V5 and M6.
set low_metal_registers {{{u_ahb_slave.hrdata_q\[30\]$_SDFF_PP0_}}
                         {{u_frame_control.active\[60\]$_DFFE_PP_} QN}}
