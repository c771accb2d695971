.. ============================================================================
.. hold_buffers.rst         Hold buffers by cause, scan order and delay cells
.. ============================================================================

=================================================
Hold buffers by cause, scan order and delay cells
=================================================

1. Count on a0d934a
===================

The routed layout of a0d934a holds 2,117 hold buffers, 8.3% of its 25,488
cells and 4.3% of the cell area, against a budget of about 800.
``scripts/hold_buffers.tcl`` follows each chain of ``hold*`` cells back to
its start and forward to the pins at its end, and charges each buffer to
the first stage whose DEF names it. A chain that ends on a scan input is
classed by how far up the clock tree the driving flop and the captured flop
meet: on one leaf net, on two leaves of one buffer (sibling), or higher. A
logic input at the end of a chain counts as the register pins that it
reaches within four cells. The a0d934a DEFs were counted with the
following command.

::

    R=build/ref_a0d934a
    HOLD_DEFS="place=$R/6_place.def cts=$R/7_cts.def shift=$R/7_shift.def route=$R/final/sod_top.def" \
        openroad -no_init -exit scripts/hold_buffers.tcl

The count is given in the following table.

=======  ============================  =======  =====  =====  =====  =====  ======
Class    Cause                         Buffers  place  cts    shift  route  um2
=======  ============================  =======  =====  =====  =====  =====  ======
port     input port to register            601      0    460    139      2   52.97
si_same  SI, driver on the same leaf        27      0      0      0     27    1.97
si_near  SI, driver on a sibling leaf       16      0      0      0     16    1.17
si_far   SI, driver on a far leaf        1,133      0    643      0    490   94.23
sram     SRAM input                          6      6      0      0      0    0.44
reg      register to register              334      0      9      2    323   24.79
total                                    2,117      6  1,112    141    858  175.56
=======  ============================  =======  =====  =====  =====  =====  ======

More than half of the buffers sit on scan paths whose two flops hang on far
branches of the tree. Of the 822 SI ends with buffers, 618 meet only at the
net that feeds the pipeline clock gate, so each joins a flop of the gated
tree to one of the free-running tree. The stitch by location bands ignores
the tree, and a band crosses between the two trees wherever their flops lie
side by side. The script's summary line reads::

    SI ends by levels up to the shared clock net: 0:27 1:16 2:87 3:74 5:618

Most of the route stage's 858 buffers come from the hold repair on global
routes, which found 4 ends under its 5 ps margin and still added 791
buffers, padding ends that already met it. The shift stage adds its 139 to
the input ports, because it pads every port path to 20 ps.

2. Input port hold at FF
========================

The input delays count from the mean clock arrival at the registers, taken
at the register nearest the mean, with a minimum of 0. Hold at FF then
compares the early arrival at that reference register with the late
arrival at the capture register. The path of ``state_in_tdata[5]`` on the
extracted a0d934a layout is taken apart in the following table. The
nominal values come from the same session with every derate set to 1.

========================================  ==========  ==========
Item                                      Derated ps  Nominal ps
========================================  ==========  ==========
reference clock (``cls_data[3]``, early)      153.00      161.05
capture clock (``state_pin[5]``, late)        178.87      170.35
clock uncertainty                               8.00
reconvergence credit                            0.00
library hold time (SDFHx1 D)                    6.55
port drive (BUFx2 of the SDC)                   7.01
port buffer and its wire                       12.65
hold buffers (4) and their wires               48.72
slack                                          27.97
========================================  ==========  ==========

The requirement after the reference arrival is 40.42 ps. Of that, 16.57 ps
is the derate (5% of 161 ps on the reference and 5% of 170 ps on the
capture), 9.30 ps is the nominal skew between the two registers, 8.00 ps is
the uncertainty and 6.55 ps the hold time. The port drive and buffer give
19.66 ps, which leaves 20.76 ps to the hold buffers. About 6.7 ps of the
derate falls on the 67 ps from the clock pin to the split of the gated and
free-running trees, which both clocks share, because the timer gives a
reference register no reconvergence credit against the capture clock.

The same arithmetic for every input port with a hold path is summarized by
interface in the following table, as ranges over the ports of each group in
ps. The port delay is the drive, the port buffer and their wires.

========  =====  ============  ============  ===========  ==========  ============  ============  ============
Group     Ports  Requirement   Derate        Skew         Hold time   Port delay    Hold buffers  Slack
========  =====  ============  ============  ===========  ==========  ============  ============  ============
state_in    139  33.9 to 41.5  16.3 to 16.6  3.5 to 10.5  6.0 to 6.8  17.2 to 27.6  28.8 to 49.4  19.7 to 29.6
luma_in      19  34.6 to 41.3  16.3 to 16.6  4.0 to 10.3  6.1 to 6.5  17.9 to 26.7  28.9 to 49.7  19.2 to 28.6
tready        3  32.8 to 39.2  16.2 to 16.5   2.9 to 8.7  5.7 to 6.1  45.0 to 62.5   0.0 to 13.9  25.0 to 29.7
ahb          47  22.6 to 24.8           6.6   2.4 to 4.0  4.9 to 6.2  19.6 to 59.2   0.0 to 31.5  18.5 to 35.3
========  =====  ============  ============  ===========  ==========  ============  ============  ============

On the core_clk ports the derate is the largest part, about 40% of the
requirement. Every core_clk port with hold buffers ends 19 to 30 ps above
0, where the repair aimed at 5 ps. Two causes add up to that. The repair
after the tree times placed wires, on which the reference register sees
about 194 ps of nominal latency against 161 ps extracted, so it counts
20 ps of derate and 7 to 13 ps of skew. The shift stage then pads the same
ports to 20 ps.

The input minimum of 0, the derates, the 8 ps uncertainty and the flop's
hold time are fixed by the limits and the kit. What can change is the
following:

* the cells that give the missing delay, since HB delay cells give it in
  less area than buffers (section 4),
* the port buffer itself, which a delay cell could replace on the state and
  luma inputs, which are registered at the pins and have 300 ps or more of
  setup budget,
* the nominal skew, since the state_in and luma registers are clocked up to
  10 ps after the mean and the port registers may spread by 30 ps,
* the shift stage's 20 ps margin, which only the scan_in paths needed.

Only the first was tried.

3. Scan chains along the clock tree
===================================

``flow/scan_reorder.tcl`` stitches every chain again right after the clock
tree is built, with the chain plan of the placement stitch: 14 chains on
core_clk and 2 on hclk, lengths that differ by one at most (431 and 430,
132 on hclk), the same scan_in and scan_out ports, and no chain ending on a
synchronizer's first stage. Each domain is walked once from the core's
south-west corner. The walk finishes each branch of the tree before the
next, takes branches nearest first by the centre of their flops, and takes
the flops of one leaf nearest first. The walk is then cut into the chains.
A serpentine over leaf locations alone would cross between the gated and
the free-running trees, which overlap on the die. Repeaters that the old
shift paths leave without loads are removed.

The chains report is written in the placement stitch's format, which the
scan shift simulation reads for each chain's length and polarity. The
floorplan check traces the chains of the placed DEF and does not see the
new order. The chain description of the routed layout traces the new one.
On the a0d934a placement the walk gave::

    scan_reorder: before, same leaf 3311, sibling leaf 1843, far 1123, SI wire 16801 um
    scan_reorder: after, same leaf 6011, sibling leaf 243, far 23, SI wire 9789 um; 16 repeaters removed

4. Delay cells for hold repair
==============================

The flow's dont_use pattern ``*xp*`` bars the kit's HB1xp67 to HB4xp67. For
the trial the LVT ones were freed around each hold repair (after the tree,
in the shift stage and on global routes) and barred again after it. Their
delays from the Liberty views (10 ps input slew, 1.44 fF load) are compared
with those of the buffers in the following table.

=======  ========  ==========  ==========
Cell     Area um2  FF rise ps  SS rise ps
=======  ========  ==========  ==========
BUFx2       0.073        17.7        32.5
BUFx4       0.102        23.0        40.6
HB1xp67     0.058        15.1        28.0
HB2xp67     0.073        21.2        38.7
HB3xp67     0.087        27.8        50.7
HB4xp67     0.102        35.1        63.8
=======  ========  ==========  ==========

HB4xp67 gives 1.5 times the delay of BUFx4 in the same area. HB1xp67 gives
about what BUFx2 gives for its area, so the short scan paths gain little.

5. Trials
=========

The clock tree, shift and route stages of commit 0a3a715 were copied to a
scratch folder and run on a copy of the a0d934a placed layout, on four
cores. The control ran the copy unchanged, and a repeat of the control gave
identical reports. Each stage took under a minute. The results are listed
in the following table. The stages are placement, tree, shift and route.
The slacks (ps) are those at global route before its repair, on the routed
layout after extraction, and from sign-off's slack check on the routed DEF
(SO, worst over modes and corners).

================  =======  ======  =================  ========  =======  =====  ====  ========  =======
Trial             Buffers  um2     By stage           GR setup  GR hold  Setup  Hold  SO setup  SO hold
================  =======  ======  =================  ========  =======  =====  ====  ========  =======
a0d934a as built    2,117  175.56  6, 1112, 141, 858      +5.1     +4.6  +24.6  +7.3     +27.9     +6.0
control             2,366  193.62  6, 1343, 136, 881     +21.0     +4.3  +29.2  +6.7     +33.9     +1.9
scan order          1,408  114.69   6, 754, 129, 519     +29.7     +4.9  +33.2  +8.6     +40.3     +0.9
HB cells free       1,941  123.76    6, 930, 35, 970     +20.7     +4.4  +29.2  +5.0     +34.8     +2.1
both                  909   64.44    6, 350, 38, 515     +30.2     +8.8  +34.5  +5.3     +41.3     +1.6
================  =======  ======  =================  ========  =======  =====  ====  ========  =======

The counts by class are given in the following table.

=======  =======  =======  ==========  =======  ====
Class    a0d934a  control  scan order  HB free  both
=======  =======  =======  ==========  =======  ====
port         601      582         575      192   197
si_same       27       25          47        0    44
si_near       16       17           3        7     3
si_far     1,133    1,043           3    1,203     4
sram           6      460         464      328   325
reg          334      239         316      211   336
total      2,117    2,366       1,408    1,941   909
=======  =======  =======  ==========  =======  ====

The scan order removes the far SI class (1,043 to 3) and 958 buffers in
all, 79 um2. Setup gains 8.7 ps at global route, likely from the shorter
scan wires on flop outputs that also carry function. The HB cells take the
port class from 582 to 192 and save 70 um2, but the far SI class grows on
global routes. Together the two changes leave 909 buffers and 64 um2, a
third of the control's area.

The sign-off hold of every trial passes. Its worst path in each is a
scan_in path of the shift mode at FF, at 0.9 to 2.1 ps where a0d934a had
6.0 ps. The control is nearly as thin (1.9 ps), so that margin went with
the change of flow since a0d934a rather than with the scan order.

The control also differs from a0d934a in its SRAM class (460 against 6).
Its tree stage adds the clock input buffer and a repeater on the SRAM
branch after the branch has been moved to its tap, and six of the eleven
SRAMs are left on the root net with FF offsets of -7.8 to +14.1 ps, against
35 to 55 ps on a0d934a.

6. Checks
=========

The count script fails on a layout without hold buffers and on a chain that
it cannot follow. With the output of ``hold1307`` cut out of the a0d934a
DEF it exits 1::

    FAIL  chain at hold1307 feeds nothing
    FAIL  chain at hold1308 has no driver
    FAIL  2117 hold buffers, but 2115 on classified chains

On the floorplan DEF it exits 1 with ``FAIL  no hold buffer``. The
reordered chains of the scan-order and combined trials passed the chain
description of the routed layout (6,293 flops in 16 chains, each whole and
in its own domain) and the scan shift simulation of the routed netlist (16
chains, 495 cycles, 0 mismatches).

7. Figures of the full build
============================

Both changes went into the tree stage, with four more that the full builds
showed to be needed, in this order:

* The clock ports got a BUFx12f input buffer each (the port's BUFx2 drive
  left 174 to 183 ps on the tree roots at SS, over the new 60 ps clock-path
  limit). This made the register trees 31 ps earlier at SS and left the
  builder's SRAM branch, already at the root net, with FF offsets of -7.8
  to +14 ps: the SRAM class rose to 460 in the trials above.
* The SRAM branch is built by hand after the tree: a trunk on the earliest
  clock net, a buffer for each macro row and the tile macro in the centre
  band, and a BUFx8 leaf locked beside each macro's clock pin (in the north
  row the pins lie at the top edge, in the 1 um pin channels). The
  builder's own branch had been four levels deep and zigzagged across the
  die. After the tree the SRAM class falls from 460 to 136, and the FF
  offsets on the final layout are -3 to 37 ps in place of the plan's 50 ps
  (north row -3 to 15 ps, because of its 44 um channel wires).
* The shift stage repairs port hold on global routes. On the placement
  estimate the scan-in wires read three times their routed delay, so
  ``scan_in[4]`` looked met by 35 ps and held by 3.2 ps at sign-off. Its new
  buffers are kept dont_touch through the route stage.
* The route stage repairs hold to zero. With its 5 ps margin it had also
  padded every end within the margin, 503 buffers on the build of commit
  d8bc64a, against coupling and variation.

The full builds of the flow at commit d8bc64a (route stage with a 5 ps hold
margin, run ``record``) and at commit 06c2473 (hold repaired to zero at the
route stage, runs ``try6`` and ``record2``) were counted with the same
command on ``build/sod``. The counts are given in the following table,
beside a0d934a.

=======  ============================  =======  =======  =====  =====  =====  =====  =====  =====
Class    Cause                         a0d934a  d8bc64a  Final  place  tree   shift  route  um2
=======  ============================  =======  =======  =====  =====  =====  =====  =====  =====
port     input port to register            601      211    199      2    166     31      0  18.57
si_same  SI, driver on the same leaf        27        0      0      0      0      0      0   0.00
si_near  SI, driver on a sibling leaf       16        0      0      0      0      0      0   0.00
si_far   SI, driver on a far leaf        1,133        3      1      0      1      0      0   0.06
sram     SRAM input                          6      399    138      2    136      0      0   8.25
reg      register to register              334      276     48      0     45      3      0   2.80
total                                    2,117      889    386      4    348     34      0  29.68
=======  ============================  =======  =======  =====  =====  =====  =====  =====  =====

The stage columns and the area are those of the final build. The hold
buffers fall from 2,117 to 386 (8.3% to 1.6% of the cells) and from 175.6
to 29.7 um2, under the plan's budget of about 800. Sign-off on the three
layouts gave the slacks in the following table.

===========================  =======  =======  =======
Figure                       a0d934a  d8bc64a  Final
===========================  =======  =======  =======
hold buffers                   2,117      889      386
setup, func SS (ps)            +27.9    +50.0    +48.9
hold, func FF (ps)              +7.2     +8.7     +6.6
hold, shift FF (ps)             +6.0     +8.7     +6.6
===========================  =======  =======  =======

The route stage's padding bought 2.1 ps of hold at FF for 503 buffers. An
earlier build without it (run ``hmt``, on the flow before the SRAM leaves
were locked) had left func hold at FF unchanged (+8.7 against +8.8 ps), so
the padding was dropped: hold stays above the 6.0 ps of a0d934a and the
4 to 6 ps that a flat analysis at the top can take off a block. The SRAM
class is the largest left. A deeper offset needs the SRAMs clocked earlier
than the earliest clock net allows with this branch, or the registers
later.

8. Unchecked
============

The trials of sections 3 to 5 ran the tree, shift and route stages on the
a0d934a placement, not a full build, and only sign-off's slack check was run
on them; the full build of section 7 went through the whole sign-off. DRC, LVS, slew and the clock checks were not. The route stage's
padding of ends that already meet the margin (435 of the 515 route-stage
buffers in the combined trial), the shift margin, the port buffer, the
port-register skew and the SRAM branch were not tried. The SRAM figures
rest on a typical-only view and are estimates.
