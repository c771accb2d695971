.. ============================================================================
.. tall_closure.rst         Closure of the tall-slot layout
.. ============================================================================

================================
Closure of the tall-slot layout
================================

1. Changes after the first route
================================

The first routed pass (run record First routed pass of the tall-slot
layout) met setup and hold but failed the clock slew check at bank 4 of
row 0. Three changes followed, each to the stacked floorplan's branch of
the stage scripts, so that the five released levels rebuild to the same
route DEFs (e2d34b2f..., f7756557... and 2aeaf56f... were rebuilt and
compared after each).

* Row 0's clock gates and row buffer moved from the band mouths of the pin
  channels to their north mouths, in the north strip, beside the clock
  pins (``flow/cts.tcl``, DR-54). Each gate now drives about 3 um of wire
  to its macro.
* The SRAM branch's trunk moved beside the register tree's root at the east
  pin, and the branch's long wires are repeated before the tap on the
  register tree is chosen. With the gates in the north strip, the wire from
  the trunk to row 0's buffer crosses the row, and its repeaters, put in
  after the search, had cut the mean FF offset from 46.5 ps found to about
  20 ps kept (DR-55). The search now reports its candidates, and the offset
  it finds (46.9 ps) is the one the tree stage reports.
* The standard-cell rows stop 2.5 um from each macro side, so the strip
  between the halos of a pin channel has no row, tap or cell
  (``flow/floorplan.tcl``, DR-56). A rebuild of the final flow with the rows
  kept (in a scratch folder) put 202 cells of other logic in the five
  channels, and 554 nets of other cells ran below M5 there.

A fourth change followed on the hold buffers (section 2). The figures
before and after are given in the following table. The final layout is the
build of commit a4d262c's flow (route DEF sha256 6b7afa9e...); its
sign-off figures come from the release-bar run ``tall_trial3`` and the
record run (run record Sign-off of the tall-slot layout).

=====================================  ===================  ===================
Figure                                 First route          Final layout
=====================================  ===================  ===================
Setup slack, func, SS (sign-off)       +32.3 ps             +37.0 ps
Hold slack, FF (sign-off)              +4.0 ps (shift)      +7.4 ps
Worst clock-tree pin at SS             60.4 ps, bank 4 clk  49.8 ps, clock input
Row 0 clock pins at SS                 54.7 to 60.4 ps      33 to 35 ps
SRAM offsets at FF, row 0 / row 1      21.5-26.2 / 46-51    30.0-34.9 / 54-59
Hold buffers, of them at SRAM inputs   not counted          430, 0
Cells and nets of other logic below    not counted (202     0 cells, 22 nets
M5 in the pin channels                 and 554 with the
                                       rows kept)
Utilization                            54.72%               54.28%
SLVT share                             4.65%                3.54%
=====================================  ===================  ===================

2. Hold buffers
===============

The hold buffers were counted by cause with ``scripts/hold_buffers.tcl``
(place, tree, shift and route DEFs of each build) and are compared with
release 1.3's (lp power record, section 5) in the following table. Every
column but the first is the same tree and placement routed again; the
sign-off hold is that of sign-off's slack check at FF.

=============  ===========  ==========  ==========  ==========  ==========
Cause          Release 1.3  5 ps        no margin   5 ps, ends  8 ps, ends
                            margin                  under it    under it
=============  ===========  ==========  ==========  ==========  ==========
port           186          416         234         234         243
reg            476          883         175         175         175
si (all)       21           0           0           0           0
sram           33           1           0           0           0
total          716          1,328       418         418         430
Sign-off hold  +6.2 ps      +8.8 ps     +5.7 ps     +5.7 ps     +7.4 ps
Route DEF      2aeaf56f     d7fda992    scratch     scratch     6b7afa9e
=============  ===========  ==========  ==========  ==========  ==========

The route stage repairs hold on global routes to a margin, because a
top-level analysis of the flat design reads hold inside a block 4 to 6 ps
worse than the block alone. With the 5 ps margin of release 1.3 the stage
added 912 buffers, although only two ends were under the margin: with any
margin of 0 or more the router's hold repair also pads every end that
meets the margin narrowly, for coupling and variation (1,068 ends here; a
2 ps margin gave 1,315 buffers). Release 1.3's route stage likewise found 2
ends under its margin and inserted 448 buffers, though its log carries
no such message. Those buffers raised sign-off hold from +5.7 to +8.8 ps.

The stage now pads only the ends under its margin (the hook
``tools/hooks/route_hold.tcl``, set by the level). At 5 ps that left the
layout as without a margin, +5.7 ps at FF, because the global routes read
those ends above sign-off. At 8 ps the stage adds 14 buffers and sign-off
reads +7.4 ps, above the 6 ps that the top can take off. The level then has
430 hold buffers, fewer than release 1.3's 716 (DR-58). The tree stage adds
410 of them, 226 at input ports and 175 between registers, and the SRAM
inputs need none, since every macro leads the registers by 30 to 63 ps at
FF.

3. Pin channels
===============

``make tall-channel-census`` lists, for each of the five channels between a
facing pair, the cells and the nets of other cells with wiring below M5,
and counts the nets that cross it on M5 to M7. On the final layout no
channel holds a cell, two hold no other net below M5, and 22 nets of
other cells run on M3 and M4 in the other three: nine and five in row 0's
bank 2/3 and bank 4/tile channels and eight in row 1's bank 2/3 channel.
They are mostly read data of bank 4 that come down to the band through the
neighbouring channel. Cutting the channels' M2 and M3 capacity for global
routing by 50% or 80% left 20 and 26 such nets (on the layout of 2e7ddd6's
flow, which had 21), so that was not kept. No
SRAM clock runs in a channel of row 0, and row 1's clock wires run from
the band mouths to pins at the same ends, so the rule's purpose (DR-50)
holds, while the rule itself is not met (listed as open).

4. Not checked
==============

The first route's hold buffers were not counted by cause. The hold columns
other than the final one and the 5 ps column (the layout of commit
2e7ddd6's flow) are scratch builds outside the flow, judged on
their own reports and on sign-off's slack check alone. The commit that
cut the channel rows (2e7ddd6) gives 236 nets before the cut in its message,
a figure that no census supports; the rebuild above gives 554. The runs with
other clusters and with cut channel capacity were scratch builds judged on
their own reports.
