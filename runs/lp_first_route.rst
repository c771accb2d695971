.. ============================================================================
.. lp_first_route.rst       First placement and route of the low-power level
.. ============================================================================

==================================================
First placement and route of the low-power level
==================================================

1. Run
======

The level was first built with ``make lp-route`` at commit 3f1e653 in
``build/sod_lp``, from its patched copy of the RTL (eleven SRAM gates and
fifteen register gates on revision 1.1) with release 1.0's constraints and
the level's settings of that commit. The outline, pins, macro placement and
power grid are 1.0's, and the abstract written from the layout equals
``views/sod_top.lef``. Synthesis to the routed layout took 1 min 32 s on
six threads. Release 1.0's layout is its release build (route DEF sha256
e2d34b2f), which the same stage scripts still give.

2. Placement
============

The worst setup path of every group on the placed layouts is compared in
the following table (``make placement-record``: SS, ideal clocks, placed
wires, slack in ps).

===================  ========  ========  ========
Group                1.0       Level     Change
===================  ========  ========  ========
in.state             +77.6     +70.8     -6.8
in.luma              +432.4    +439.7    +7.3
in.stream            +182.8    +184.9    +2.1
in.ahb               +782.8    +811.4    +28.6
reg.core_clk         +41.2     +55.2     +14.0
reg.hclk             +1678.0   +1802.9   +124.9
out.state            +129.7    +140.7    +11.0
out.luma             +284.1    +332.4    +48.3
out.stream           +321.6    +378.2    +56.6
out.ahb              +1022.8   +1025.3   +2.5
sram.read            +471.0    +468.9    -2.1
sram.write           +508.5    +449.0    -59.5
cross.core_clk.hclk  +2172.3   +2137.1   -35.2
cross.hclk.core_clk  +757.3    +734.6    -22.7
===================  ========  ========  ========

The gates cost the placed paths little. The SRAM write group lost 59.5 ps
because each macro's ce_in now also drives its gate's enable. Its worst path
ends at a line store's ce_in and keeps 449.0 ps.

3. Route
========

The sign-off command was run on that first routed layout with every check
(``signoff run signoff/sod_lp.toml``), and the level's own checks after it.
The results are compared with release 1.0's sign-off in the following table.

=================================  ============  ============
Figure                             1.0           First route
=================================  ============  ============
Power, sustained workload (mW)     81.59         51.29
Setup slack at SS (ps)             +48.9         +42.9
Hold slack at FF (ps)              +6.6          +4.5
Cells in the final netlist         24,777        25,091
Hold buffers                       386           447
Clock-pin transition at SS (ps)    49.7          64.3
Verdict                            PASS          FAIL (design)
=================================  ============  ============

Two checks failed. The sign-off command's design check refused the bench,
whose SRAM clock monitor then stood in the copy's bench list and reached
inside the design (``bench/inside``: the bind to fakeram_256x64 and the
reference to the design's scan_en). The monitor was taken out of the list
and runs in the level's own bench build (``make lp-sram-monitor``), which
is where a monitor of internal pins belongs. The project's clock-pin check
failed at the five south gates' clock pins (61.3 to 64.3 ps against 60 ps),
whose gates stood at the row ends. The run record of the SRAM branch gives
the cause and the fix.

Every other check passed on the first route, power at 51.29 mW against the
60 mW goal.

4. Not done
===========

The placement record was not repeated on the final layout, whose changes
lie in the tree stage and after it.
