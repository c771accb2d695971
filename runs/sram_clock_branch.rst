.. ============================================================================
.. sram_clock_branch.rst    Early clock branch of the SRAMs
.. ============================================================================

===============================
Early clock branch of the SRAMs
===============================

1. Cause
========

The SRAM inputs need 50 ps of hold at every corner, and the plan gives the
macros an early clock branch sized at FF, where the offset shrinks to about
60% of its SS value. The first tries took the SRAM clock pins off the net
before the tree was built and hung each SRAM on a tap of the register tree
afterwards. The register tree runs from the south pin up the west region, so
it has no early net near the east banks and the tile macro. A tap near an
SRAM came too late, and an early tap lay 80 um or more away, whose wire
took back the offset. One try also walked up from the nearest leaf into the
gated branch behind the pipeline clock gate, which would have stopped the
SRAM clocks with the pipeline.

2. Fix
======

The SRAM clock pins now leave the register net before the tree and get a
net of their own, fed from the root through one buffer. The tree builder
balances that branch with the registers and lays it over the macro rows.
Each branch that clocks SRAMs alone is then moved to an earlier tap: its
branch point goes on the net up its chain, towards the root, that brings the
mean FF offset of its SRAMs nearest 50 ps, and the buffers that it skips are
removed. The builder split the branch in two on the freeze outline (four
banks hung off the register tree), and each part is moved on its own.

3. Figures
==========

The offsets of the tries are listed below (register mean arrival less the
SRAM clock arrival, estimated on placed wires). Hold buffers are those of
the functional repair with a 5 ps margin.

=====================================================  ===============  ===============  ============
Try                                                    FF offset (ps)   SS offset (ps)   Hold buffers
=====================================================  ===============  ===============  ============
SRAMs left on the tree, each moved up its own chain    -61 to +17       -86 to +44       not run
SRAMs off the tree, a buffer each on a register tap    -11 to +45       -18 to +84       not run
Own branch, moved to the tap nearest 43 ps             27 to 34         53 to 59         1,283
Own branch, moved to the tap nearest 50 ps             55 to 61         97 to 103        1,364
Freeze outline, two branches, port buffers             35 to 54         72 to 100        1,128
=====================================================  ===============  ===============  ============

On the freeze outline the FF offset is 0.41 to 0.57 of the SS offset. The
worst SRAM input hold at FF after repair is +23.0 ps
(``u_tile_stats.u_tile_ram.u_macro/wd_in[28]``), so no SRAM input needs a
hold buffer. The taps lie about 30 ps apart at FF, and the root's own
buffer is one of them, so the offset can not be set finer than that.

Most hold buffers sit on the input ports and the scan paths. Before repair
the worst hold was -48 ps at the state_in pin registers: the input delay of
0 ps is counted from the mean clock arrival, and the 5% early and late
derates on about 180 ps of FF latency take 18 ps of it, so every input port
path needs two or three buffers. The plan budgeted about 800 hold buffers at
the SRAM inputs, and the design has 1,128 in function and 50 more for the
shift mode, none of them at an SRAM.

The register tree's insertion rose from 243 to 286 ps at SS (placed
estimate) once the SRAMs had a branch of their own, because the builder
delays the registers to match that branch before it is moved.

4. Unchecked
============

The SRAM clock-to-output and hold come from a typical-only view, derated by
10%, so the SRAM figures are estimates. No try with a finer tap, such as an
added delay cell on the branch, was made.
