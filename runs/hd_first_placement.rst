.. ============================================================================
.. hd_first_placement.rst   First placement of the 1,920-pixel derivative
.. ============================================================================

=================================================
First placement of the 1,920-pixel derivative
=================================================

1. Run
======

The level's copy was synthesized (21,963 cells, 6,285 registers, 7,179.2
um2 with the macros) and taken through the compact floorplan, scan flop
swap, global placement, scan stitching, spares and repair at the SS corner,
with the FF libraries loaded, scan flops and clock gates in place, 5% OCV,
the 28.85 ps setup uncertainty and ideal clocks (``make hd-place``). The
first placement (flow of commit baf0972) sized the core with sod_tall's
growth of 1.260, 147.096 x 105.30 um. The final flow (commit 29216c5) has
the outline frozen from the first routed pass, 145.152 x 103.68 um, and no
rows in the pin channels. The placement report gave the following figures.

===========================  ============  ===============
Figure                       First         Final flow
===========================  ============  ===============
Worst setup slack (SS)       +49.3 ps      +44.6 ps
Total negative slack (SS)    0 ps          0 ps
Worst hold slack (FF)        -10.7 ps      -10.8 ps
Cells, taps and macros out   23,419        23,711
SLVT share of cells          3.6%          1.2%
Utilization (report)         51%           53%
===========================  ============  ===============

Hold is not repaired before the clock tree.

2. Paths by group
=================

The worst setup path into each group, timed at SS on placement parasitics
with ``scripts/place_groups.tcl`` on each placed DEF, is listed in the
following table.

================================  ==========  ==========  ==============================================
Endpoints                         First (ps)  Final (ps)  Worst start on the final flow
================================  ==========  ==========  ==============================================
mixture registers                 +49.5       +44.7       u_mixture_path.u_long_term.e2_mean[24]
edge compare registers            +68.5       +45.0       u_line_buffer.byte_last
stream output registers           +74.4       +71.1       state_out_tready
tile statistics registers         +94.8       +78.1       u_edge_compare.edge_left
state and luma pin registers      +112.6      +142.0      u_stream_input.luma_pin[15]
output ports                      +142.8      +168.7      u_stream_output.u_state_skid.head_valid
line buffer registers             +269.5      +172.9      u_line_buffer.middle_select[5]
frame control registers           +206.4      +213.4      u_stream_input.luma_pin[15]
class output registers            +218.7      +268.4      u_edge_compare.edge_valid
line store 0 inputs (north row)   +593.8      +473.9      u_stream_output.stall_q
line store 1 inputs (south row)   +583.2      +569.8      u_stream_output.stall_q
tile macro inputs                 +697.1      +657.4      u_stream_output.stall_q
AHB and settings registers        +487.2      +541.8      u_core_reset_sync.sync_q
================================  ==========  ==========  ==============================================

The mixture pipeline binds, as on every level, and every group keeps more
than 40 ps. The narrower west region (30.55 um against 1.0's 42 um) puts
the mixture's later stages in the band's west end, and the nets between the
west region and the band were counted from the cells' places with
``scripts/region_crossings.py``: 509 on the first placement (half-perimeter
median 14.4 um, 90% under 40.2 um), 513 on the final flow's placement
(median 17.0 um, 90% under 42.1 um) and 600 on the routed layout (median
18.9 um, 90% under 45.6 um, the longest 120.4 um). On the final flow's
placement the two longest (221.3 and 204.6 um) are core_clk and a gated
clock net ahead of the tree, and the longest data net is 118.9 um. The
floorplan therefore went on to the clock tree.

3. Congestion and picture
=========================

Global routing of the first pass used 8.8% of M2, 15.7% of M3, 19.3% of
M4, 9.7% of M5, 23.2% of M6 and 9.9% of M7, and of the final flow 9.5%,
16.6%, 20.3%, 10.0%, 23.2% and 11.1%, with no overflow left on any layer
after the congestion iterations. The routed picture of the final layout,
``runs/layout_hd.png``, shows the west region full, the band full at its
west end and around the tile macro, and the AHB slave under the north row's
west end; no picture of the first placement is committed.

4. Not checked
==============

The crossing counts take each cell's origin, not its pins. The group table
covers setup only; hold is first read after the clock tree.
