.. ============================================================================
.. spare_cells.rst          Spare-cell groups for metal-only changes
.. ============================================================================

========================================
Spare-cell groups for metal-only changes
========================================

1. Placement
============

The stage ``flow/spares.tcl`` runs between scan stitching and placement
repair. It places 24 groups of 11 cells on a grid over the logic regions
(10 in the west region, 10 in the centre band, 3 in the east strip and one
at the centre of the hclk registers), as the specification's section on
spare cells gives. Each group holds a TIELOx1, two INVx2, two BUFx2,
NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1 (the kit has no mux cell) and a
DFFHQNx1 in no chain. Inputs are on the group's tie net, outputs are open,
and the flop's clock pin is on its region's clock. Gates and tie nets are
dont_touch; the flop is not, since the tree builder stops on a dont_touch
sink.

2. Figures
==========

The figures of the closure layout (``make check-spares``, and sign-off
placement) are given in the following table.

=========================  ==================================
Figure                     Value
=========================  ==================================
groups                     24
spare cells                264, 1.04% of 25,280 placed cells
spare cell area            27.3 um2 (0.12% of the core)
utilization                54.33% (a0d934a: 54.37%)
die area                   23,291 um2, unchanged
=========================  ==================================

Every group came through repair, legalization and fill whole: the list
check finds each of the 11 kinds in every group, inputs on the tie net,
outputs open and the flop on a clock net. Timing repair warns that the 24 tie
nets hold many pins and leaves them as they are, which is intended.
``make check-spares`` writes ``reports/spares.rpt``, a line per spare with
its cell, location and pins, for ECO work. ``make test-check-spares``
removes one NAND2 from a copy of the DEF, and the check fails::

    FAIL group ahb00 has no nand2

3. Structure allowances
=======================

The sign-off structure check reports no finding on the spares: their
outputs drive no net and their inputs are tied, which it accepts as they
are. An allowance naming them was tried (``constant_output`` for
``spare_*``, run ``struct_try``) and the check failed on it, since an
allowance must match a finding::

    fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

So the spares have no entry under ``[[allow]]``, and their reason stands
here and in the specification.

4. Unchecked
============

No ECO was made with the spares, so no metal-only change was routed to
one. Sign-off equiv, rtl and gatesim passed with the spares in place.
