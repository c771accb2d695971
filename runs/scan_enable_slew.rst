.. ============================================================================
.. scan_enable_slew.rst     Slew on the scan_en tree after routing
.. ============================================================================

======================================
Slew on the scan_en tree after routing
======================================

1. Cause
========

After the one-gate change of the AHB slave (review table R-10), ``make
signoff`` rebuilt the level and the whole sign-off failed ``electrical``
alone, in both modes at SS::

    fail slew/func/SS: 13 pins over; worst u_stream_output.u_pipe_gate.u_icg/SE
         0.3608 ns (at most 0.32), u_stream_output.stall_q$_SDFF_PP0_/SE 0.3553 ns

The 13 pins are SE pins of the stream output, fed by one SLVT INVx1 of the
scan_en tree (``rebuffer158``). The flow repairs slew with the functional
constraints, whose case analysis holds scan_en at 0, so the timer gave that
net no slew and ``repair_design`` left it alone. A repair added on global
routes saw nothing for the same reason. The earlier layout met the limit by
chance of placement.

2. Fix
======

The route stage now frees scan_en and test_mode from the case analysis for
one ``repair_design`` with a 15% slew and capacitance margin, after the
timing repair on global routes, and sets the case analysis again. That run
repaired the one net with one buffer.

3. Figures
==========

The two layouts of the same sources are compared below (sign-off figures).

=========================  ==============  ==============
Figure                     Before          After
=========================  ==============  ==============
Pins over the slew limit   13 (SS)         0
Setup slack, func SS       +28.0 ps        +27.9 ps
Hold slack, worst          +6.0 ps         +6.0 ps
Verdict                    FAIL            PASS (29)
=========================  ==============  ==============

4. Unchecked
============

The placement and clock-tree stages still repair under the functional case
analysis; only the route stage frees the test ports.
