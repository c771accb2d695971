# ============================================================================
# sod_tall_settings.tcl    Layout settings of the derivative for a tall slot
# ============================================================================

# The outline, regions and pin edges are those of the plan's section on the
# derivative; the clock, shift and route settings are the low-power level's.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Regions stacked from south to north: the south region, macro row 1 (line
# store 1), the centre band, macro row 0 (line store 0 with the tile macro at
# its east end) and the north strip.
set floorplan_style stacked

# The core keeps 1.0's width, the least that holds row 0 with the tile macro
# on the site grid (DR-48); only its rows follow the netlist.
set stacked_core_width 125.28
set stacked_core_rows  649
set stacked_most_rows  649

# Growth of the cell area from the synthesized netlist to the routed layout,
# which sizes the rows with the netlist (OUTLINE_FROM=netlist): that of the
# level's first routed pass (3404.4 to 4287.8 um2). The rows it derives at
# 54% (666) lie above the 649 that the die-area limit allows, so the outline
# is frozen at 649 rows.
set stacked_cell_growth 1.260

# Heights of the regions, in um: the south region, and the centre band
# between the halos of the two macro rows. The north strip takes what is
# left of the core.
set stacked_south_height 42.0
set stacked_band_height  31.0

# Pins by edge: patterns, edge, and the span along the edge (um from the
# die's south-west corner; die_w and die_h, band_y0 and band_y1 known).
set pin_plan {
    {state_in_*}                                                   bottom 2.0 {0.467 * $die_w}
    {luma_in_*}                                                    bottom {0.473 * $die_w} {0.533 * $die_w}
    {state_out_*}                                                  bottom {0.539 * $die_w} {$die_w - 2.0}
    {class_out_*}                                                  top    2.0 {0.40 * $die_w}
    {tile_out_*}                                                   top    {0.42 * $die_w} {$die_w - 2.0}
    {ahb_* hclk hresetn}                                           left   {$band_y0 + 1.0} {$band_y1 - 1.0}
    {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}     right  {$band_y0 + 1.0} {$band_y1 - 1.0}
}

# Signal pins where release 1.5's abstract has them, which the plan above
# placed; a layout of the mended sources keeps that LEF
set pins_from views/tall/sod_top.lef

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

# Hold repaired to 8 ps on global routes, and only at the ends under it.
# A top-level analysis of the flat design reads hold 4 to 6 ps worse than
# the block alone; 8 ps on the global routes gave +7.4 ps at FF in sign-off,
# where 5 ps gave no more than the +5.7 ps of a route without a margin.
set route_hold_margin      8.0
set route_hold_missed_only 1
