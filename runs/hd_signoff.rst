.. ============================================================================
.. hd_signoff.rst           Sign-off of the 1,920-pixel derivative
.. ============================================================================

=======================================
Sign-off of the 1,920-pixel derivative
=======================================

1. Level runs
=============

The final layout of ``sod_hd`` (flow of commit 29216c5, route DEF sha256
5c4addf2...) was judged twice in the work tree: with every check
(``signoff run signoff/sod_hd.toml --out build/signoff/hd_full``), which
passed 30 checks and failed only the record check, since runs/signoff.csv
had no row for the level yet; and with ``--record``
(``build/signoff/hd_record``), which wrote the level's rows of
runs/signoff.csv. The record run ended::

    figures: ... synth_cells=21952 die_area_um2=16143 core_area_um2=15049 cell_area_um2=4079.6 wire_length_um=1.6506e+05
             power_mw=50.989 period_ns=0.9615 setup_slack_ns=0.040619 hold_slack_ns=0.004114 ... pixel_rate_gpix_s=1.04
    SIGNOFF PASS sod_hd: 30 passed; not applicable: frozen, antenna, levels, record

Its main figures are listed in the following table.

==============================  ===========================  ===================================================
Figure                          Limit                        sod_hd
==============================  ===========================  ===================================================
Setup slack, func, SS           not negative at 961.5 ps     +40.6 ps, state_out_tready to the state skid
Hold slack, func, FF            not negative                 +4.1 ps, luma_in_tuser[5] to its pin register
Hold slack, shift, SS and TT    not negative                 +11.8 ps and +8.5 ps, scan inputs
Output setup and hold, func     not negative                 +140.7 ps (SS), +41.6 ps (FF)
Port-register spread, core_clk  48.1 ps (sign-off), 30 ps    5.7 ps SS, 4.6 ps FF
                                (own check)
Power, sustained workload, TT   at most 60 mW                50.99 mW
Static drop                     3% per rail                  VDD 0.85%, VSS 1.39% (at u_store1_bank1)
Die                             at most 16,900 um2           16,143 um2
Coverage                        90% lines and branches       100% lines, 99.8% branches
Mutants                         85% all, 70% control         93.3% and 90%
Pixel rate, latencies           1.04 Gpix/s, 14 and 20       1.04 Gpix/s, 13 and 18 cycles
                                cycles
==============================  ===========================  ===================================================

The level's own checks on that layout gave the following lines::

    ok    die 149.472 x 108.000 um, 16143.0 um2, core 1.400 to 1
    ok    11 fakeram7_128x64 in R0 and MY, rows against the north and south core edges, tile macro in the band (25.76 .. 82.24 um)
    ok    ports on their planned edges, west edge ordered state_out, luma, state_in
    ok    16 chains (14 core_clk, 2 hclk) hold all 6285 scan flops, none ends on meta_q
    ok    utilization 53.87% within 54 +/- 2%
    ok    SLVT share 3.84% within 28%
    clock_report: port registers within 30.0 ps at every corner in build/sod_hd/final/sod_top.def
    clock_slew func  SS pins   7232  worst   52.3 ps at u_line_buffer.u_store0_bank1.u_clock_gate.u_icg/GCLK  limit 60.0 ps
    spares: 24 groups, 264 cells, 1.06% of 24885 placed cells
    scan shift: 16 chains, 494 cycles, 1619 bits checked, 0 mismatches
    reset-xcheck: no control output unknown after reset
    PASS: every fakeram7_128x64 clock pulses in exactly its ce cycles
    PASS: the bench copy refuses revision 1.4's RTL on the ID and GEOMETRY
    PASS: check_floorplan refused wide-die
    PASS: check_floorplan refused tile-north
    channel_census: 4 channels, 0 cells, 9 other nets below M5

The six clock slew sessions (func and shift at SS, TT and FF) all stayed
under 60 ps, the worst at TT and FF being 37.3 and 35.4 ps. The floorplan
check reads 53.0% on the placed layout and the utilization check 53.87% on
the routed one. The channel census is a record, not a pass or fail.

2. Release runs
===============

``make signoff`` ran in a clean clone of commit dd9e581, inside the work
folder so that the lock check ran, with its build folder empty and an
emptied environment (PATH, HOME, FLOW_HOME and PDK_ROOT only). It built and
judged the seven levels in order, each with the release bars, and ran every
level's own checks, in 127 minutes 9 seconds, while CI and the DRC draws
ran beside it. The verdicts are listed in the following table.

==========  ==================================================  =============================
Level       Verdict of the sign-off command                     Route DEF sha256
==========  ==================================================  =============================
sod         SIGNOFF PASS, 31 passed; frozen, antenna and        e2d34b2f..., release 1.0's
            levels not applicable
sod_eco1    SIGNOFF PASS, 32 passed; antenna and levels not     11f91214..., release 1.1's
            applicable
sod_1g10    SIGNOFF PASS, 31 passed; frozen, antenna and        f7756557..., release 1.2's
            levels not applicable
sod_lp      SIGNOFF PASS, 31 passed; frozen, antenna and        2aeaf56f..., release 1.3's
            levels not applicable
sod_eco2    SIGNOFF PASS, 32 passed; antenna and levels not     6abf86ba..., release 1.4's
            applicable
sod_tall    SIGNOFF PASS, 31 passed; frozen, antenna and        6b7afa9e..., release 1.5's
            levels not applicable
sod_hd      SIGNOFF PASS, 31 passed; frozen, antenna and        5c4addf2..., the record
            levels not applicable                               layout of 29216c5's flow
==========  ==================================================  =============================

The six earlier route DEFs equal their release builds, so the macro
settings of the shared scripts and the compact floorplan's branches changed
none of them. Every own check passed but two of revision 1.4's records,
which did not start, since the emptied environment lacked PYTHON_EXE::

    taskset: failed to execute scripts/gds_layers.py: Permission denied
    make[2]: *** [flow/eco2_records.mk:34: eco2-mask-layers] Error 126

The target therefore failed (exit 2). Commit 16a2991 makes both records
stop with a message where PYTHON_EXE is unset, and ``make signoff`` ran
again in a clean clone of it, with PYTHON_EXE added to the same emptied
environment. It gave the same seven verdicts and route DEFs, every own
check passed, and it ended with exit 0 after 145 minutes 33 seconds. Commit
16a2991 is release 1.6.

3. Not checked
==============

The 74 DRC windows that no draw reached (run record DRC windows drawn on
the 1,920-pixel layout) were not run through the deck. The SRAM view is
typical only, so SRAM path figures, SRAM hold at FF and SRAM power are
estimates. The trunk-beside-root layout of the closure record was timed in
sign-off's slack check only.
