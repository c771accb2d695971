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

The figures before and after are given in the following table. The final
layout is the build of commit 2e7ddd6's flow (route DEF sha256
d7fda992...); its sign-off figures come from the record run (run record
Sign-off of the tall-slot layout).

=====================================  ===================  ===================
Figure                                 First route          Final layout
=====================================  ===================  ===================
Setup slack, func, SS (sign-off)       +32.3 ps             +38.2 ps
Hold slack, FF (sign-off)              +4.0 ps (shift)      +8.8 ps
Worst clock-tree pin at SS             60.4 ps, bank 4 clk  49.8 ps, clock input
Row 0 clock pins at SS                 54.7 to 60.4 ps      33 to 35 ps
SRAM offsets at FF, row 0 / row 1      21.5-26.2 / 46-51    30.0-34.9 / 54-59
Hold buffers at SRAM inputs            not counted          1
Cells and nets of other logic below    not counted (202     0 cells, 21 nets
M5 in the pin channels                 and 554 with the
                                       rows kept)
Utilization                            54.72%               54.51%
SLVT share                             4.65%                3.42%
=====================================  ===================  ===================

2. Hold buffers
===============

The hold buffers of the final layout were counted by cause with
``scripts/hold_buffers.tcl`` (place, tree, shift and route DEFs of the
build) and are compared with release 1.3's (lp power record, section 5) in
the following table.

=============  ============  ============  ===================
Cause          Release 1.3   sod_tall      sod_tall, no route
                                           hold margin
=============  ============  ============  ===================
port           186           416           234
reg            476           883           175
si (all)       21            0             0
sram           33            1             0
total          716           1,328         418
=============  ============  ============  ===================

The tree stage adds 410 of the level's buffers and the route stage 912,
708 of them between registers. The route stage repairs hold to 5 ps on
global routes, because a top-level analysis of the flat design reads hold
inside a block 4 to 6 ps worse than the block alone. A route of the same
tree without that margin (``route_hold_margin`` at its 1.0 value, in a
scratch folder) kept 418 buffers and gave +5.73 ps of hold at FF in
sign-off's slack check (an AHB address input), against +8.84 ps with it.
The margin stays, for its reason, so the level misses the plan's aim of
fewer buffers than 1.3 (DR-58). The SRAM inputs need one buffer, since
every macro leads the registers by 30 to 63 ps at FF.

Most of the margin's buffers sit in the state streams: on the input
registers (359 buffers end at ``state_pin``), the join (256) and the
state output skid (105). Two runs with other tree clusters (32 sinks in 60
um, and 16 in 30 um) gave 1,135 and 1,219 buffers, so the clustering alone
does not account for the count, and neither was kept.

3. Pin channels
===============

``make tall-channel-census`` lists, for each of the five channels between a
facing pair, the cells and the nets of other cells with wiring below M5,
and counts the nets that cross it on M5 to M7. On the final layout no
channel holds a cell, two hold no other net below M5, and 21 nets of
other cells run on M3 and M4 in the other three: seven and two in row 0's
bank 2/3 and bank 4/tile channels and twelve in row 1's bank 2/3 channel.
They are mostly read data of bank 4 that come down to the band through the
neighbouring channel. Cutting the channels' M2 and M3 capacity for global
routing by 50% or 80% left 20 and 26 such nets, so that was not kept. No
SRAM clock runs in a channel of row 0, and row 1's clock wires run from
the band mouths to pins at the same ends, so the rule's purpose (DR-50)
holds, while the rule itself is not met (listed as open).

4. Not checked
==============

The first route's hold buffers were not counted by cause. The commit that
cut the channel rows (2e7ddd6) gives 236 nets before the cut in its message,
a figure that no census supports; the rebuild above gives 554. The runs with
other clusters, with cut channel capacity and without the route margin were
scratch builds outside the flow, judged on their own reports and, for the
last, on sign-off's slack check alone.
