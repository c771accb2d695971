.. ============================================================================
.. hd_hold_trace.rst        sod_hd's unrepaired hold end, traced and fixed
.. ============================================================================

===========================================================
sod_hd's unrepaired hold end with the trunk beside the root
===========================================================

1. Runs
=======

In the closure of release 1.6 (runs/hd_closure.rst, section 4) the run with
the SRAM branch's trunk beside the register tree's root ended with a flow
hold of -6.7 ps, and sign-off found luma_in_tuser[5] to its pin register
9.6 ps short of hold at FF with no hold buffer on the path. The variant was
made a setting (``sram_trunk_beside_root``) and the flow was given a trace
(``hold_trace_ports``) that reports the hold and setup paths from the named
ports after each step of the tree, shift hold and route stages, into
``reports/7_cts.hold_trace.rpt``, ``7_shift.hold_trace.rpt`` and
``8_route.hold_trace.rpt``. The trace only reads the timing: the traced
layout of the level rebuilt to the level's route DEF.

==========================  =============================  ===============  ===========
Run                         Make target (commit 8e0c7cd)   Route DEF        Flow hold
==========================  =============================  ===============  ===========
Trunk beside the root, as   make hd-unfixed-route          9b9a16a8         -6.7 ps
release 1.6's route stage
Slew repair ahead of hold   make hd-trace-route            0d689188         +8.4 ps
repair (the level's
settings from 8e0c7cd)
==========================  =============================  ===============  ===========

The first row rebuilt the closure record's run to the same figures
(setup +35.7 ps, hold -6.7 ps in the flow's final report). Both ran at six
threads on cores 6 to 11. Sign-off's report of the first run is from
``signoff run signoff/sod_hd.toml -D build=... --only slack`` on its route
DEF.

2. The path at each step
========================

Hold at FF and setup at SS of luma_in_tuser[5] to
u_stream_input.luma_pin[13]$_DFF_P_/D, from the trace reports, with the
cells between the port and the register: the input port's buffer
input1872, and in the second run the hold buffer that the route stage's
repair put after it:

====================================  ===================  =======  ========  ===================  ========
Step                                  Port path, run 1     Hold     Setup     Port path, run 2     Hold
====================================  ===================  =======  ========  ===================  ========
7_cts: tree built, placement          BUFx3_ASAP7_75t_SL   -11.4    +370.7    as run 1             -11.4
estimate
7_cts: after hold repair              HB1xp67_ASAP7_75t_L  +12.3    +299.6    as run 1             +12.3
7_cts: final                          HB1xp67_ASAP7_75t_L  +12.3    +299.6    as run 1             +12.3
8_route: global routes                HB1xp67_ASAP7_75t_L  +11.0    +298.9    as run 1             +11.0
8_route: after hold buffer rollback   HB1xp67_ASAP7_75t_L  +11.0    +298.9    as run 1             +11.0
8_route: after setup repair           HB1xp67_ASAP7_75t_L  +11.0    +298.9    as run 1             +11.0
8_route: after hold repair (run 1)    HB1xp67_ASAP7_75t_L  +11.0    +298.9
8_route: after repair_design          BUFx2_ASAP7_75t_SL   -10.6    +365.1    BUFx2_ASAP7_75t_SL   -10.6
8_route: after hold repair (run 2)                                            BUFx2, HB3xp67       +18.7
8_route: after detailed placement     BUFx2_ASAP7_75t_SL   -10.6    +365.1    BUFx2, HB3xp67       +18.7
8_route: final, extracted             BUFx2_ASAP7_75t_SL   -6.7     +365.5    BUFx2, HB3xp67       +22.6
Sign-off, FF, func                    BUFx2_ASAP7_75t_SL   -9.6     not read  not among the worst  worst
                                                                              ends                 end +7.9
====================================  ===================  =======  ========  ===================  ========

All figures are in ps. The shift hold stage leaves the stream ports' hold
to the functional repair (``shift_hold_data_ports 0``), so its trace holds
no hold path for this port, and it did not change the cell.

The lines of the path in the first run, as the trace and sign-off printed
them (the clock lines are left out)::

    7_cts: after hold repair
         1    5.7   15.8    6.9  170.2 v luma_in_tuser[5] (in)
         1    8.7   65.1   34.9  205.1 v input1872/Y (HB1xp67_ASAP7_75t_L)
                    67.6    6.6  211.7 v u_stream_input.luma_pin[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                  12.3   slack (MET)
    8_route: after hold repair
         1    9.2   68.1   37.1  210.0 v input1872/Y (HB1xp67_ASAP7_75t_L)
                                  11.0   slack (MET)
    8_route: after repair_design
         1    9.2   24.5   18.1  191.3 v input1872/Y (BUFx2_ASAP7_75t_SL)
                                 -10.6   slack (VIOLATED)
    8_route: final, extracted
         1    8.2   22.3   17.0  182.8 v input1872/Y (BUFx2_ASAP7_75t_SL)
                                  -6.7   slack (VIOLATED)
    sign-off, timing/func/FF/hold.rpt (ns)
         1    7.8324    0.0217    0.0164    0.1799 v input1872/Y (BUFx2_ASAP7_75t_SL)
                                            0.1933   data required time
                                           -0.1837   data arrival time
                                           -0.0096   slack (VIOLATED)

3. Cause
========

The tree stage's hold repair mended the end without a hold buffer: it
sized the input port's buffer input1872 from BUFx3 to the delay cell
HB1xp67, which added about 20 ps, so the end left the tree stage at +12.3
ps and counted in no hold-buffer census. In the route stage:

- The hold-buffer rollback had no candidate (``route: 0 of 0 hold buffers
  on setup-critical paths removed``), and the path had no hold buffer.
- The setup guard played no part: the level sets no ``hold_setup_margin``,
  and the path had +298.9 ps of setup.
- The missed-only selection left the end out correctly: it read +11.0 ps
  on global routes, over the level's 8 ps margin.
- repair_design then ran after the hold repair. It found one slew violation
  within its 15% margin of the 200 ps transition limit, the delay cell's
  output (``RSZ-0034 Found 1 slew violations``, ``RSZ-0039 Resized 1
  instances``), and sized the cell back to BUFx2_ASAP7_75t_SL, which took
  21.6 ps off the end's hold. Nothing after it repairs hold.
- Detailed placement did not move the figure; extraction moved it from
  -10.6 to -6.7 ps, and sign-off, with its own extraction and clock
  arrival, read -9.6 ps.

The end was therefore not missed by the hold repair but undone after it:
the route stage's order let the electrical repair have the last word on a
cell that hold repair had sized for its delay. In the released 1.6 layout
(trunk at the leaves' centre) input1872 is HB1xp67 in the route DEF as
well: there repair_design left it, and the end signs off at +4.1 ps, the
level's worst at FF.

4. Fix
======

``route_hold_after_design`` (flow/stage.tcl, default 0) runs the route
stage's slew and capacitance repair ahead of its hold repair, the order
that the tree stage already uses. Only sod_hd sets it. With the default
the route stage runs as released: sod_hd's 1.6 route DEF rebuilt as
5c4addf2 at 4d893de, and make signoff rebuilds the six other levels to
their release builds (release notes, section 5). In the second run the
repair_design step again resized the port buffer (-10.6 ps), and the hold
repair that follows it found the end among six and inserted HB3xp67
(``RSZ-0046 Found 6 endpoints with hold violations``, ``RSZ-0032 Inserted
5 hold buffers``); the final extracted figure is +22.6 ps.

5. The layout with the fix
==========================

Figures of the second run's layout, with sign-off from ``signoff run
signoff/sod_hd.toml -D build=build/sod_hd_trial --release`` on the same
route DEF (0d689188, 10 min 33 s; every check passed but rebuilt, whose
Liberty views then still were release 1.6's):

=====================================  =====================  =====================
Figure                                 Release 1.6            With the fix
=====================================  =====================  =====================
Route DEF                              5c4addf2               0d689188
Setup, sign-off SS                     +40.6 ps               +41.6 ps
Hold, sign-off FF, func                +4.1 ps                +7.9 ps
Hold, sign-off FF, shift               +4.1 ps                +0.5 ps (scan_in[8])
Hold buffers, total                    263                    197
Hold buffers at SRAM inputs            74                     6
Hold buffers at input ports            172                    173
SRAM offset at FF (tree stage)         14.1 to 38.8 ps        32.8 to 70.0 ps
Power (sustained, TT)                  50.99 mW               50.99 mW
IR drop VDD / VSS                      0.85% / 1.39%          0.85% / 1.39%
=====================================  =====================  =====================

Hold buffers are counted by ``scripts/hold_buffers.tcl`` on the route DEF:
ports 173, SI paths 9, SRAM inputs 6, registers 9; by stage, placement 10,
tree 168, shift 14, route 5. The shift mode's worst end, scan_in[8] to an
SI pin at +0.5 ps at FF, is padded by the shift hold stage at 5 ps on
global routes; it is not negative, which is the release bar, and it is
listed in the release notes as the level's thinnest margin.

The fix met the bar of the specification (section 23.2): the level's
settings take both settings from commit 8e0c7cd, and the layout is
released as 1.7 of sod_hd when make signoff gives SIGNOFF PASS with
--release on it (section 6).

6. Release run
==============

``make signoff`` in a clean clone of commit 95fb1f8 rebuilt the level to
the same route DEF (0d689188...) and gave, with the release bars (the
level's lines of the run's report, ``build/signoff/sod_hd/report.json``)::

    setup/func/SS  0.041613 ns (at least 0), state_out_tready to u_stream_output.u_state_skid.head_data[88]$_DFFE_PP_/D
    hold/func/FF   0.007919 ns (at least 0), state_in_tuser[3] to u_stream_input.state_pin[131]$_DFF_P_/D
    hold/shift/FF  0.000543 ns (at least 0), scan_in[8] to u_mixture_path.u_long_term.e8_product[118]$_DFF_P_/SI
    PASS  faults       11 of 11 items passed, 153 s
    SIGNOFF PASS sod_hd: 31 passed; not applicable: frozen, antenna, levels

with the six other levels' route DEFs equal to their release builds, so
the layout is release 1.7 of sod_hd (release notes, section 5).
