.. ============================================================================
.. grade_first_placement.rst  First placement and route of the 1.10 GHz grade
.. ============================================================================

=============================================
First placement of the 1.10 GHz grade
=============================================

1. Run
======

The grade was built with ``make grade-route`` at commit 35f69aa in
``build/sod_1g10``, from revision 1.1's patched copy of the RTL and the
grade's functional constraints (core_clk 909.0 ps, setup uncertainty
27.27 ps). It had none of the grade's layout settings yet, so every stage
ran as it does for release 1.0. The outline, macro placement and power
grid are 1.0's, taken from the frozen outline of flow/floorplan.tcl. The
signal pins were not: the pin placer placed them from the grade's own
netlist and put 447 of 520 elsewhere than in 1.0. Sign-off's check of the
abstract against 1.0's showed this later, and from commit c0b79e5 on the
grade takes its pins from 1.0's abstract. The last column of the
placement table is that placement, which the final layout keeps.

Each group's worst path was found by the record sessions on both layouts:
``make placement-record`` on the placed DEFs (ideal clocks, estimated
wires, SS) and ``make closure-reports`` on the routed DEFs (extracted as
sign-off extracts, one corner a session). The 1.0 layout is the release 1.0
build, whose route DEF equals the release's (sha256 e2d34b2f).

2. Synthesis
============

Synthesis at 909.0 ps took the same RTL into slightly more cells and a
larger SLVT share, as the following table shows. Slack at synthesis is by
ideal clocks and fan-out wires, before any repair.

===================  ===========  ===========
Figure               1.04 GHz     1.10 GHz
===================  ===========  ===========
Cells                21,722       21,861
Area (um2)           10,952.7     10,964.9
SLVT cells           1,053        1,207
Worst slack (ps)     -89.3        -142.6
===================  ===========  ===========

3. Placement
============

The worst setup path of every group on the placed layouts is compared in
the following table (SS, ideal clocks, slack in ps). The change is that of
the first placement. The limits shrink by
the period change less the uncertainty change, 50.9 ps, for every
core_clk group.

===================  =========  =========  ========  ===========
Group                1.04 GHz   1.10 GHz   Change    1.0's pins
===================  =========  =========  ========  ===========
in.state             +77.6      +57.6      -20.0     +57.5
in.luma              +432.4     +393.8     -38.6     +393.4
in.stream            +182.8     +185.2     +2.4      +159.2
in.ahb               +782.8     +800.7     +17.9     +807.9
reg.core_clk         +41.2      +43.4      +2.2      +41.3
reg.hclk             +1678.0    +1796.2    +118.2    +1836.1
out.state            +129.7     +97.4      -32.3     +106.4
out.luma             +284.1     +231.8     -52.3     +245.7
out.stream           +321.6     +324.8     +3.2      +303.5
out.ahb              +1022.8    +1035.5    +12.7     +1020.7
sram.read            +471.0     +420.7     -50.3     +424.4
sram.write           +508.5     +451.8     -56.7     +423.0
cross.core_clk.hclk  +2172.3    +2181.9    +9.6      +2185.5
cross.hclk.core_clk  +757.3     +700.7     -56.6     +697.6
===================  =========  =========  ========  ===========

Synthesis at the grade's period recovered most of the loss on the deep
register paths. The worst core_clk register path is a mean update of a
mixture at both periods, and its cells take 763.4 ps in the grade against
815.5 ps in 1.0. The state input path lost 20.0 ps, although its
cells are 30.5 ps faster (154.3 against 184.8 ps), because the budget
leaves it 54.2 ps less. Groups with no synthesis work on them (the SRAM
paths, the hclk to core_clk bound, out.luma) lost about the full 50.9 ps.

4. First route
==============

The first routed layout, timed as sign-off times it, is compared in the
following table with 1.0's final layout and with the plan's estimate of
1.0's figure less 50.9 ps (setup at SS, ps). Skew and derate are the
grade's.

===================  =========  ========  ==========  =======  ======
Group                1.04 GHz   Plan      1.10 GHz    Skew     Derate
===================  =========  ========  ==========  =======  ======
in.state             +48.9      -2.0      +12.1       -16.0    36.2
in.luma              +286.3     +235.4    +235.1      -16.6    34.6
in.stream            +147.4     +96.5     +102.1      -17.0    43.4
in.ahb               +801.7     +750.8    +823.6      -7.0     27.0
reg.core_clk         +50.8      -0.1      +29.9       -19.9    27.3
reg.hclk             +1726.6    +1675.7   +1855.1     -6.8     23.6
out.state            +134.8     +83.9     +121.6      +2.7     6.4
out.luma             +288.3     +237.4    +270.2      +1.6     8.6
out.stream           +317.8     +266.9    +297.0      +1.8     9.5
out.ahb              +1026.4    +975.5    +1029.9     -0.0     6.9
sram.read            +427.4     +376.5    +369.0      -29.2    53.2
sram.write           +438.8     +387.9    +415.8      -47.8    35.4
cross.core_clk.hclk  +2207.4    +2156.5   +2220.0     +0.0     12.5
cross.hclk.core_clk  +754.4     +703.5    +696.3      +0.0     9.0
===================  =========  ========  ==========  =======  ======

The two groups that the plan put at zero did not land there. The gradient
path of the edge compare, 1.0's worst register path, came out at +36.1 ps
with three of its 22 cells in SLVT, and the worst register path moved to a
mean update at +29.9 ps. The state input path came out at +12.1 ps and
stayed the worst of the layout, with 16.0 ps of skew and 36.2 ps of derate
on it as the plan expected. Its data path was 172.9 ps, of which 27.4 ps
was a hold buffer (``hold3473``, HB1xp67) that the tree stage had put on
the inverted tready branch. On the routed layout every path through that
buffer had 38.2 ps of hold slack at FF, against its own 12.6 ps.

Hold at FF was +4.2 ps (sram.write, ``store0_data[47]`` to an SRAM data
input) against 1.0's +6.6 ps. The register groups held +5.8 ps
(core_clk) and +10.1 ps (hclk).

5. First sign-off
=================

The timing groups of sign-off on this layout gave setup +12.06 ps and hold
+4.19 ps, with every slack item passing. The electrical group failed on
one item::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: ahb_hwdata[3], ahb_hwdata[9]

Setup repair in the tree stage had taken the input buffers of these two
AHB data pins into a rebuffered tree, which left an OR5 and an AO cell on
the pins. In 1.0 the same move left a single buffer on ``ahb_hwdata[3]``.
The fix and the state input path are in the run record of the in.state
fix, and the run is row ``grade_first_route`` of runs/runs.csv.

6. Not checked
==============

The first route was judged by the timing groups of sign-off only. Its DRC,
LVS, power and IR drop were not run.
