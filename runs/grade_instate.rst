.. ============================================================================
.. grade_instate.rst        State input path of the 1.10 GHz grade
.. ============================================================================

======================================
State input path of the 1.10 GHz grade
======================================

1. Path
=======

The in.state group is the state_out_tready input into the load enables of
the state skid buffer's head registers (``u_stream_output.u_state_skid``).
The budget leaves the block 909.0 - 625 - 27.27 ps less the flop's setup
time, counted from the reference register of the port budgets, which sits
behind the pipe clock gate. At 1.0's final layout the path had +48.9 ps,
and the plan expected -2.0 ps at the grade, with its 37 ps of derate and
16 ps of skew on the clock side.

On the grade's first route (commit 35f69aa, see the first-placement
record) it had +12.1 ps at sign-off, with 16.0 ps of skew and 36.2 ps of
derate, as planned. Its data path was 172.9 ps, of which 27.4 ps was a
hold buffer that the tree stage had put on the inverted tready branch and
that the routed layout did not need. Every trial below was built with
``make grade-route`` in ``build/sod_1g10``, judged at global and detailed
route by the flow's own reports, and the ones that kept a gain
by sign-off's timing groups.

2. Trials
=========

The trials and their outcome are listed in the following table (worst
setup slack of the layout at SS after detailed route, from the flow's
report unless sign-off is named, ps).

=====  =========  ==================================================  =========
Trial  Commit     Change                                              Slack
=====  =========  ==================================================  =========
0      35f69aa    none (first route)                                  +12.1 (sign-off)
1      6ba95d5    every state skid register one BUFx4 later than its  -14.9
                  leaf (419 registers, 20 buffers), port nets kept
2      6ba95d5    trial 1 with the later registers taken out of the   -12.5
                  settings file
3      1c6dd50    shift hold stage pads the scan inputs alone         +23.5
4      6fb2086    trial 3 with the reset pins padded in shift again   +23.03 (sign-off)
5      6d520b5    trial 4 with the tready registers on own leaves     +22.7
                  (143 registers, 10 BUFx4 leaves from the leaves'
                  input nets)
6      c0b79e5    trial 4 with the pins of 1.0                        +2.3
7      c0b79e5    trial 6 with hold repair leaving 20 ps of setup     +27.1,
                                                                      +23.43 (sign-off)
8      888576e    trial 7 with long tree wires buffered by the tree   +19.6,
                  builder (60 um)                                     +22.58 (sign-off)
9      d677654    trial 8 with hold repaired to 5 ps on global        +19.6,
                  routes                                              see 3.
=====  =========  ==================================================  =========

Trial 1 moved the capture 30 ps later at SS, and the tree stage's hold
repair then needed 575 buffers against 349, three of them on the worst
path. The clock side cannot be used on this path alone, because the
shortest tready paths end on the same head registers, and at FF their
capture already arrives 8 ps after the reference register.

Trial 2 showed the cause of most of the loss. The shift hold stage had
padded the hold of every port path in shift at a 20 ps margin, 164
buffers, two of them on the worst tready path (``hold3538`` on the trunk,
``hold3477`` at the D pin). Both were dont_touch from then on, and after
the layout was complete the paths through them had 37 to 41 ps of hold
slack in shift. The functional port paths are repaired in the functional
mode, and their shift hold equals the functional one to a few ps (15.1
against 15.5 ps on the worst tready path at FF before the shift stage), so
trial 3 pads only the scan inputs in shift, at a 5 ps margin on global
routes. That took 8 buffers instead of 164. Sign-off then found the reset
pins 6.7 ps short in shift at FF (``core_rst_n`` to the synchronizer's
first flop), which trial 4 pads again.

From trial 1 on, the nets between the ports and their buffers are kept
dont_touch after ``buffer_ports``. Sign-off's electrical group, which had
failed on the first route (``ahb_hwdata[3]`` and ``[9]`` had lost their
input buffers to a rebuffered tree), passed at trial 4.

Trial 5 gave the registers that state_out_tready reaches a later clock in
a milder form than trial 1, with capture 17.6 ps later. The tree stage
again padded the fan-out (29 buffers, which the route stage took back),
the weaker leaves' 42 ps slew added 3.3 ps of setup time, and the rebuilt
data path came out 13 ps slower. The trial was taken out again.

Trial 6 placed the signal pins where 1.0 has them, after the sign-off
check of the abstract showed 447 of 520 pins elsewhere. The placer had
put the grade's pins by its own netlist. The state_out_tready pin then
sits 4.7 um lower than where trial 4 had it, and the route stage's hold repair
put an HB2xp67 (40.6 ps) on ``head_data[16]/D`` with 27 ps of hold slack
through it once routed. Trial 7 lets functional hold repair pad only paths
that keep 20 ps of setup slack, which left that endpoint unpadded and hold
met.

Trial 7 passed every timing item of sign-off, but its core_clk tree had
38.1 ps of skew at SS and a port-register spread of 15.2 ps, against
4.2 ps of skew when the tree builder had finished. The repeater step after
the tree (``repair_clock_nets -max_wire_length 70``) had put a BUFx3 on a
70 um branch of the gated tree, 36.6 ps on one side only. Trial 8 has the
tree builder itself buffer wires over 60 um, so that it balances them, and
leaves the repeater step only the SRAM tap. Skew fell to 9.3 ps and the
spread to 6.0 ps. The state input path lost 0.8 ps at sign-off, and the
worst core_clk register path gained 1.3 ps (+35.0 to +36.3 ps).

Trial 8 left the functional input ports, which the shift stage no longer
pads, at +4.6 ps of hold at FF (``ahb_hwrite`` to ``write_q``), below
1.0's +6.6 ps. Trial 9 repairs hold on global routes to a 5 ps margin
instead of zero, with the 20 ps setup guard of trial 7. It took 643 hold
buffers and gave +8.0 ps of hold at FF. Trial 9 is the final layout.

3. Before and after
===================

The first route and the final layout (trial 9) are compared in the
following table, as the record sessions time them (setup at SS, hold at
FF, ps).

==========================  ===========  =========
Figure                      First route  Final
==========================  ===========  =========
in.state setup slack        +12.1        +25.1
Cell delay of the path      169.9        164.7
Hold buffers on the path    1            0
Skew                        -16.0        -15.2
Derate                      36.2         35.3
in.state hold slack (FF)    +20.6        +20.6
Shift hold buffers          171          14
Port-register spread (SS)   5.0          6.6
==========================  ===========  =========

The skew and derate did not change. They are the cost of timing a port
from the mean clock arrival on a tree of 270 ps, which this grade keeps.
The gain is the 27 ps of hold buffers that are no longer on the path, less
what the repairs left elsewhere on it.

4. Not done
===========

No change on the clock side of the path was kept, so the plan's fix (a
shorter, later branch to the skid registers) is not in the grade. Both
forms that were tried are listed above with their cause. Trials 1, 2, 3
and 5 were judged by the flow's reports only, not by sign-off.
