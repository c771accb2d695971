.. ============================================================================
.. freeze_outline.rst       Outline at freeze, first routed passes
.. ============================================================================

=================================
Freeze outline and first routing
=================================

1. Cause
========

The first routed pass used the plan's outline, 185.1 by 132.3 um, sized from
the estimate of 5,500 um2 of cells. After the clock tree and hold repair the
design held 4,085 um2 of cells, 151 um2 of taps and 7,725 um2 of macros,
49% of that core. At 54% and 1.4 to 1 the core shrinks to about 175 by
125 um, whose centre band between the macro rows (125.3 - 84 = 41.3 um) no
longer holds the 42 um tile macro with its 2 um halos.

2. Fix
======

``flow/floorplan.tcl`` now sizes the core from the synthesized cells grown
by the factor seen on the first routed pass (3,438.5 to 4,085.4 um2, 1.188),
with the taps at 0.62% of the core. The rows of five banks stay against the
north and south edges with 5 um channels. The tile macro stands in a column
of its own east of the rows' ends, vertically centred, in R0 so that its pins
face the tile logic, and the 10 um east strip lies beyond it. The west
region takes the rest of the width. The outline report of the freeze run
reads::

    outline_from       netlist
    netlist_cells_um2  3370.3
    sized_cells_um2    4003.9
    core_um            175.392 x 125.280
    macro row 0        44.2 .. 148.8
    tile column        148.8 .. 167.6
    west region        2.2 .. 44.2
    centre band (y)    44.2 .. 85.4

The first sign-off of the routed plan outline failed on two counts, both
mended before the freeze run was judged:

* 58 ports met logic with no buffer (``electrical``, port_buffers). The
  clock-tree stage now buffers every port that switches.
* Nine scan_in paths missed hold in the shift mode by up to 39 ps, since
  the functional constraints time scan_in by a maximum delay alone. A stage
  of its own (``flow/shift_hold.tcl``) repairs them in the shift mode. With
  a 5 ps margin two still missed by 10 ps at SS, because the placement
  estimate read them 15 ps better than extraction, so that stage holds the
  port paths alone, with a 20 ps margin.

3. Figures
==========

Both layouts are compared below. Slack figures are sign-off's, on extracted
wires, over both modes; the freeze column is the run before the grid change
of the power record.

============================  ===============  ===============
Figure                        Plan outline     Freeze outline
============================  ===============  ===============
Core (um)                     185.1 x 132.3    175.4 x 125.3
Die area (um2)                25,880           23,291
Utilization                   48.8%            54.3%
Setup slack (func, SS)        +28.9 ps         +44.3 ps
Hold slack (worst)            -39.1 ps         +4.2 ps
Overflow after global route   0                0
Router DRC markers            0                0
Port-register spread (SS)     not measured     9.0 ps
============================  ===============  ===============

The global router's final report of the freeze run shows no overflow on any
layer, with 11.6% of the resource in use and M6 the fullest at 18.2%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M6              362998         65978           18.18%             0 /  0 /  0
    Total          2651846        306812           11.57%             0 /  0 /  0

Detailed routing went from 2,597 violations in its first pass to none in
its sixth, and stayed clean to the end.

4. Unchecked
============

No antenna rule binds on ASAP7, so the antenna checks report nothing. The
growth factor comes from one routed pass and will move with the RTL.
