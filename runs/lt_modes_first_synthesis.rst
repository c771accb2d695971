.. ============================================================================
.. lt_modes_first_synthesis.rst  Cell count that settles LT_MODES
.. ============================================================================

==================================
First synthesis and LT_MODES
==================================

1. Run
======

The first complete RTL was synthesized at the SS corner with LT_MODES = 3,
then placed with scan, clock gates, 5% OCV and the setup uncertainty in
force. The same RTL was also synthesized and placed with LT_MODES = 2, so
that the two placed counts could be held against the planned 47,000 cells.
The synthesis report of the first run reads::

    FLOW-040  22023 cells, 6427 of them registers, area 10993.4;
              the clock of 961 ps is missed by 2 ps, by an estimate of the layout

2. Result
=========

The cell counts of both runs are given below. The placed count includes
taps only through the area, and the repair and scan-enable buffers in full.

==========  ================  ===============  ==================  =============
LT_MODES    Synthesis cells   Registers        Placed cells        Area (um2)
==========  ================  ===============  ==================  =============
3           22,023            6,427            22,909              11,754
2           19,029            5,742            19,854              11,250
==========  ================  ===============  ==================  =============

Both placed counts lie far below 47,000, and the count with three modes lies
nearest to it, so LT_MODES stays 3.

3. Notes
========

The count is less than half the estimate of the plan. The clock tree, hold
buffers and routing repair are not in it yet; the plan budgets 6,500 cells
for them. Because the outline is still sized from the plan's cell estimate
(5,500 um2), placed utilization is 48% against the 54% target. Sizing the
outline from this netlist (``OUTLINE_FROM=netlist``) gives a core of about
170 um, which leaves channels of 3.5 um beside the macro rows, under the
4 um that the floorplan script accepts. The outline at RTL freeze therefore
needs the west region or the east strip narrowed as well.
