.. ============================================================================
.. grade_vt.rst             Threshold assignment of the 1.10 GHz grade
.. ============================================================================

==========================================
Threshold assignment of the 1.10 GHz grade
==========================================

1. Method
=========

LVT is the base flavour of both grades. Synthesis reads the LVT libraries
first, so flops and buffers come from them, and takes an SLVT cell where
the path needs its speed at the synthesis period. Placement and the tree
stage repair setup with both flavours (the repair's ``remap`` and
``rebuffer`` cells). Clock cells come from a list of LVT buffers, and hold
repair uses LVT delay cells and buffers. No flavour is swapped after
routing. The share is counted over placed instances, without taps, fill and
macros (``make check-vt-share``, limit 28%).

The figures below are from the final layout of commit d677654
(``make grade-route`` and ``make vt-record``) and from the release 1.0
build, timed as sign-off times them.

2. Share by stage
=================

The SLVT share at the end of each stage is compared in the following
table, from the stage reports (instances without taps and macros; the
route row also counts fill).

===================  ================  ================
Stage                1.04 GHz          1.10 GHz
===================  ================  ================
Synthesis            1,053 (4.8%)      1,207 (5.5%)
Spares placed        912 (3.9%)        1,429 (6.1%)
Placement repair     476 (2.0%)        1,257 (5.3%)
Tree, before repair  972 (4.0%)        1,752 (7.2%)
Tree, after repair   862 (3.5%)        1,448 (5.8%)
Global route         861 (3.5%)        1,447 (5.8%)
Route, with fill     1,575 (2.2%)      2,797 (3.8%)
Final check          861 (3.47%)       1,539 (6.0%)
===================  ================  ================

The grade ends at 6.0% of its instances, well within the 28% limit. The
tree stage's port buffers are inserted as SLVT and repair turns most of
them back, which is why the share rises before repair and falls after it.

3. Share by unit
================

The cells that carry the SLVT share of the final layouts are listed in the
following table. The netlist is flat, so synthesized gates count as logic,
registers by their unit, and cells added by the layout stages by their
name.

===========================  ===========  ===========
Cells                        1.04 GHz     1.10 GHz
===========================  ===========  ===========
Synthesized logic            785          849
Repair resizes (remap)       0            309
Repair buffers (rebuffer)    66           165
Input buffers                2            34
Output buffers               0            1
Stream output registers      0            139
Mixture path registers       6            26
Other registers and selects  2            16
Clock, hold, spare cells     0            0
All                          861 (3.5%)   1,539 (6.0%)
===========================  ===========  ===========

The 139 SLVT registers of the stream outputs are the state skid buffer's
138 head data registers and its head valid register, on which the state
input path ends. No
clock buffer, hold cell or spare is SLVT.

4. Paths named in the plan
==========================

The worst path into each register set named in the closure plan is
compared in the following table (setup at SS, ps).

========================  =====================  =====================
Set                       1.04 GHz               1.10 GHz
========================  =====================  =====================
Gradient (edge compare)   +50.8, 2 of 20 SLVT    +58.0, 9 of 22 SLVT
Mean update (mixture)     +64.5, 9 of 25 SLVT    +39.0, 18 of 26 SLVT
state_out_tready          +48.9, 7 of 7 SLVT     +25.1, 6 of 6 SLVT
========================  =====================  =====================

The gradient's ripple adder, which the plan expected at -0.1 ps with its
cells mostly LVT, took seven more SLVT cells at the grade's period and
ends at +58.0 ps. The mean update is the grade's worst register path. The
state input path was SLVT already in 1.0, so its gain had to come from
the layout (see the run record of the state input path).

5. Hold and leakage
===================

Hold was repaired after the flavours were set, in the tree stage and again
on global routes to a 5 ps margin, with LVT delay cells and buffers only
(1,021 hold cells in the final layout). The record sessions find +8.0 ps
at FF in both modes (a scan connection between two skid registers), against
1.0's +6.6 ps. Leakage was not measured apart from the total power that
sign-off reports, and no SLVT cell was turned back to LVT after routing.
