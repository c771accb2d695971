.. ============================================================================
.. tall_first_placement.rst  First placement of the tall-slot floorplan
.. ============================================================================

=======================================
First placement of the tall-slot layout
=======================================

1. Run
======

Revision 1.4's copy was synthesized for the level (22,042 cells, 6,297
registers, 10,972.1 um2 with the macros) and taken through the stacked
floorplan at 649 rows (die 129.60 x 179.55 um), scan flop swap, global
placement, scan stitching, spares and repair at the SS corner, with the FF
libraries loaded, scan flops and clock gates in place, 5% OCV, the 28.85
ps setup uncertainty and ideal clocks (``make tall-place``, flow of commit
0fbd438). The placement report gave the following figures.

===========================  ============  ===============
Figure                       First         Final flow
===========================  ============  ===============
Worst setup slack (SS)       +57.2 ps      +51.5 ps
Total negative slack (SS)    0 ps          0 ps
Worst hold slack (FF)        -8.4 ps       -10.2 ps
Cells, taps and macros out   24,054        24,090
SLVT share of cells          3.1%          1.4%
Utilization                  53.8%         53.6%
===========================  ============  ===============

The final flow column is the placement of the final layout (flow of commit
2e7ddd6, with the pin channels left without rows). Release 1.3 placed at
+55.2 ps with 23,702 cells. Hold is not repaired before the clock tree.

2. Paths by group
=================

The worst setup path into each group of the final flow's placement, read
in a session on the saved database with placement parasitics, is listed in
the following table. The wires that cross a macro row (DR-51) end in the
line stores, the output registers and the band's registers.

==============================  ==========  ==============================================
Endpoints                       Slack (ps)  Worst start
==============================  ==========  ==============================================
mixture registers               +51.5       u_long_term.e6_var[14]
edge compare registers          +67.4       u_line_buffer.byte_last
state output registers          +68.3       state_out_tready
tile statistics registers       +88.7       u_tile_stats.column_count[0]
line buffer registers           +180.6      u_line_buffer.top_select[5]
tile output registers           +184.1      tile_out_tready
class output registers          +238.2      class_out_tready
line store 0 inputs (row 0)     +411.9      u_line_buffer.store0_data[10]
line store 1 inputs (row 1)     +471.6      u_line_buffer.store1_data[2]
tile macro inputs               +667.5      u_tile_stats.ram_data[11]
output ports                    +741.5      u_mixture_path.count_line[3]
==============================  ==========  ==============================================

At placement 180 nets cross row 1 (half-perimeter median 52.9 um, 90% under
78.1 um, the longest 130.7 um) and 252 cross row 0 (median 53.6 um, 90%
under 65.9 um, the longest 92.9 um), counted from the cells' places in the
placed DEF. Repair later buffers them in the band: on the routed layout
122 nets cross row 1 (longest 94.1 um) and 88 cross row 0 (longest 107.4
um), against the plan's budgets of about 90 and 120 um. Every group keeps
more than 50 ps, so the floorplan went on to the clock tree.

3. Congestion and picture
=========================

Global routing of the first pass used 7.5% of M2, 13.7% of M3, 16.5% of
M4, 10.3% of M5, 14.5% of M6 and 10.9% of M7, with no overflow on any
layer. The placed picture showed the south region full from x = 20 um to
the east edge, with cells running up the 20.7 um strip east of row 1, the
band about half full, and the north strip holding the output registers
under their pins. No picture of the first placement is committed; the
routed picture of the final layout is ``runs/layout_tall.png``.

4. Not checked
==============

The group table was read on the final flow's placement only, not on the
first. The crossing counts take each cell's origin, not its pins.
