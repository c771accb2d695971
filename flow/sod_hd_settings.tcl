# ============================================================================
# sod_hd_settings.tcl      Layout settings of the 1,920-pixel derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 1.0's regions with macro rows half as high: the line stores
# against the north and south core edges and the tile macro at the east end
# of the centre band.
set floorplan_style compact

# Growth of the cell area from the synthesized netlist to the routed layout,
# which sizes the core at 54% and 1.4 to 1 with the netlist
# (OUTLINE_FROM=netlist): that of the level's first routed pass (3,395.3 to
# 4,064.0 um2). The outline is frozen at the core that it derives.
set compact_cell_growth 1.197
set compact_core_width  145.152
set compact_core_height 103.68

# Signal pins where the level's released abstract has them, so that a layout of
# the mended sources keeps its LEF
set pins_from views/hd/sod_top.lef

# ----------------------------------------------------------------------------
# Clock tree stage
# ----------------------------------------------------------------------------

# Long tree wires buffered by the tree builder, which balances them, rather
# than by the repeaters placed after it
set cts_buffer_distance 60

# A buffer ahead of the register tree, which the SRAM branch taps above,
# for the delay of the macros' clock gates
set register_root_buffers 1

# The SRAM branch's trunk beside the register tree's root, as in the
# stacked floorplan: the repeaters on its long wires to the row buffers go
# in ahead of the tap search, so that the offset it finds holds (DR-67).
# Release 1.6 kept the trunk at the leaves' centre, where the repeaters that
# followed the search took about 25 ps of the offset and the SRAM inputs
# took 74 hold buffers.
set sram_trunk_beside_root 1

# Row buffers of the SRAM branch strong enough for five gate clock pins
# of 5.7 fF each within the 60 ps clock-pin limit at SS
set sram_row_buffer BUFx24_ASAP7_75t_L

# Port buffers kept out of setup repair's rebuffering
set keep_port_buffers 1

# ----------------------------------------------------------------------------
# Shift hold stage
# ----------------------------------------------------------------------------

# Only the scan inputs and reset pins padded in shift. The margin covers
# what routing takes off them: on the layout with the dither mend the
# stage left every end at +15.6 ps or more on global routes, and sign-off
# found scan_in[3] to u_frame_control.active[24] at -3.5 ps at FF, against
# a reference pin whose clock arrives 25 ps before the flop's.
set shift_hold_data_ports 0
set shift_hold_margin     30.0

# ----------------------------------------------------------------------------
# Route stage
# ----------------------------------------------------------------------------

# Hold buffers taken back from paths under 30 ps of setup slack
set hold_rollback_setup 30.0

# Hold repaired to 8 ps on global routes, and only at the ends under it, as
# for the tall slot
set route_hold_margin      8.0
set route_hold_missed_only 1

# Slew and capacitance repaired ahead of the hold repair, so that no later
# step resizes a cell that hold repair sized for its delay: with the trunk
# beside the root, the repair after it took a delay cell off an input
# port's buffer and left that end 9.6 ps short of hold at FF in sign-off
# (runs/hd_hold_trace.rst, DR-71)
set route_hold_after_design 1
