.. ============================================================================
.. first_placement.rst      Placed timing and plan checks of the first RTL
.. ============================================================================

==========================
First placement of the RTL
==========================

1. Run
======

The RTL with LT_MODES = 3 was taken through floorplan, scan flop swap,
global placement, scan stitching and repair at the SS corner, with the FF
libraries loaded, 5% OCV, the 28.85 ps setup uncertainty and ideal clocks.
The early sign-off run on the placed DEF ended with SIGNOFF PARTIAL, which is
its best verdict (lock, placement taps, sdc, constrained and exceptions
passed in both modes). The placed netlist was proved equivalent to the RTL
with ``scan_en`` held low.

2. Timing
=========

Placed timing from a fresh session on the saved database is listed below.

===========================  ==========
Figure                       Value
===========================  ==========
Worst setup slack (SS)       +59.2 ps
Total negative slack (SS)    0 ps
Worst hold slack (FF)        -9.3 ps
Setup slack before repair    +49.0 ps
SLVT share of cells          1.5%
Utilization                  48.0%
===========================  ==========

Most of the latest register paths end in the mixture stages. The five worst
endpoints of the final run are::

    u_mixture_path.u_long_term.e2_limit[47]        840.1 ps   59.2 ps slack
    u_mixture_path.u_long_term.e4_var_sum[10]      842.8 ps   61.2 ps slack
    u_mixture_path.u_short_term.e3_mean_up[19]     838.4 ps   61.3 ps slack
    u_edge_compare.frame_gy[9]                     839.9 ps   63.3 ps slack
    u_mixture_path.u_short_term.e3_mean_up[18]     839.0 ps   64.2 ps slack

On an earlier RTL update the worst path was a product in the long-term
mixture, from ``e6_var[21]`` to ``e7_high[46]``, 28 cells of which 19 were
FAx1 on the carry, with 47.0 ps of slack.

Hold is not repaired before the clock tree, so the hold figure stands for
ideal clocks only. A rerun on unchanged inputs gave a byte-identical
database.

3. Plan checks
==============

The floorplan check fails on two counts, both from the size of the RTL
rather than from the layout:

* Utilization is 48.0%, outside 54% +/- 6%, since the outline is sized from
  the plan's cell estimate.
* The design has about 6,190 core_clk scan flops, so 14 chains need 442 flops each
  against the limit of 400. The two hclk chains hold 132 flops each.

Macro orientation, halos, pin edges, chain domains, the meta_q rule and the
routing layers pass. Clock tree, routing, DRC and static IR drop were not run.
