.. ============================================================================
.. hd_first_route.rst       First routed pass of the 1,920-pixel derivative
.. ============================================================================

=================================================
First routed pass of the 1,920-pixel derivative
=================================================

1. Run
======

The first placement (flow of commit baf0972, core 147.096 x 105.30 um, die
151.416 x 109.62 um) was taken through the clock tree, shift hold repair,
global and detailed routing and fill with ``make hd-route``. The router
ended with 0 violations and no antenna fault. ``signoff run
signoff/sod_hd.toml --only placement,macros,slack,clocks,electrical,corners,parasitics``
on the routed DEF passed every check, with setup slack +33.9 ps and hold
slack +5.5 ps, and gave 4,064.0 um2 of cells, from which the outline was
fixed (specification section 22.4, DR-59). Before that, the SRAM clock
offsets at FF, the clock-pin transitions at SS, the static drop per rail
and the bumps of each rail over each macro row were read on this pass
(DR-64). The pass's DEF, SPEF and GDS were kept in a scratch folder for the
sessions below.

2. SRAM clocks
==============

The mean arrival at the core_clk scan flops, less each macro's clock
arrival, is given in the following table from the tree stage's report, for
this pass and for the final layout (flow of commit 29216c5). The macros'
clock-pin transitions at SS were read with ``scripts/macro_clock_pins.tcl``
on each routed DEF and SPEF.

=================  ==============  ==============  ==============  ==============
Macros             Offset at FF,   Offset at FF,   Clock pin at    Clock pin at
                   first (ps)      final (ps)      SS, first (ps)  SS, final (ps)
=================  ==============  ==============  ==============  ==============
store0 banks 0-4   24.4-29.1       14.1-18.9       43.7-44.2       43.6-44.7
store1 banks 0-4   34.4-39.1       24.2-28.9       33.9-34.4       33.9-34.3
tile macro         49.2            38.8            32.4            32.6
=================  ==============  ==============  ==============  ==============

Row 0's clock pins lie 21 um up their channels from the gates at the band
mouths, so they read about 10 ps slower than row 1's, within the 60 ps
limit. The worst clock-tree pin of the pass read 51.8 ps at SS
(u_line_buffer.u_store0_bank1.u_clock_gate.u_icg/GCLK). Every macro led the
registers by less than its 50 ps input hold at FF, so hold repair padded
the SRAM inputs: the tree stage counted 308 hold buffers, and the SRAM
inputs ended at +22.4 ps of hold at FF. The final layout's offsets are
about 10 ps lower: about 4 ps went with the frozen, smaller outline and
about 6 ps with the cut of the channels' rows (closure record).

3. Drop and bumps
=================

``make bump-sources-hd`` anchors the arrays at the die's south-west corner
and lists the bumps of each rail over each macro row. On this pass it gave
12 VDD bumps and 6 VSS bumps, with the rows of the following table. Static
drop was read with ``signoff run ... --only power,ir`` on the pass's own
bump feed (power 51.02 mW).

=====================  =========================================  =========
Macro row              VDD bumps over it                          VSS bumps
=====================  =========================================  =========
line store 1 (south)   3, at y 13.16 (x 54.16, 94.16, 134.16)     0
tile macro             1, at (134.16, 53.16)                      0
line store 0 (north)   3, at y 93.16 (x 54.16, 94.16, 134.16)     0
=====================  =========================================  =========

==========  ===========  ==========================================
Rail        Worst drop   Place
==========  ===========  ==========================================
VDD         0.90%        u_line_buffer.u_store1_bank3.u_macro
VSS         1.42%        u_line_buffer.u_store1_bank2.u_macro
==========  ===========  ==========================================

No VSS bump lies over a macro row, which is the case DR-64 raised, and VSS
still drops less than half of its 3% limit, since the M8 and M9 straps
carry the macros' current sideways to the VSS rows at 33.16 and 73.16 um.

4. Not checked
==============

The first routed pass was not run through the whole sign-off. Its hold
buffers were not counted by cause.
