.. ============================================================================
.. tall_signoff.rst         Sign-off of the tall-slot layout
.. ============================================================================

=================================
Sign-off of the tall-slot layout
=================================

1. Level runs
=============

The final layout of ``sod_tall`` (flow of commit a4d262c, route DEF sha256
6b7afa9e...) was judged twice in the work tree: with the release bars
(``signoff run signoff/sod_tall.toml --release --out
build/signoff/tall_trial3``), which gave SIGNOFF PASS with 31 checks passed
and frozen, antenna and levels not applicable, the record check and all 11
planted faults included; and with ``--record`` (``build/signoff/tall_record``),
which wrote the level's rows of runs/signoff.csv. The record run ended::

    figures: ... die_area_um2=23270 core_area_um2=21953 cell_area_um2=4130.7 wire_length_um=1.8214e+05
             power_mw=51.547 period_ns=0.9615 setup_slack_ns=0.036987 hold_slack_ns=0.007434 ...
    SIGNOFF PASS sod_tall: 30 passed; not applicable: frozen, antenna, levels, record

The level's own checks on that layout gave the following lines::

    ok    die 129.60 x 179.55 um, 23269.7 um2, 1.385 times as high as wide
    ok    11 macros in R0 and MY; south region 42.02, row 1, band 30.99, row 0 with the tile macro at its east end, north strip 10.22 um
    ok    ports on their planned edges and layers, south edge ordered state_in, luma, state_out
    ok    16 chains (14 core_clk, 2 hclk) hold all 6297 scan flops, none ends on meta_q
    ok    utilization 54.28% within 54 +/- 2%
    ok    SLVT share 3.54% within 28%
    clock_report: port registers within 30.0 ps at every corner in build/sod_tall/final/sod_top.def
    clock_slew func  SS pins   7434  worst   49.8 ps at core_clk_input3415/A  limit 60.0 ps
    clock_slew shift FF pins   7434  worst   37.8 ps at u_line_buffer.u_store1_bank4.u_clock_gate.u_icg/CLK  limit 60.0 ps
    spares: 24 groups, 264 cells, 1.04% of 25488 placed cells
    scan shift: 16 chains, 495 cycles, 1623 bits checked, 0 mismatches
    reset-xcheck: no control output unknown after reset
    PASS: check_floorplan refused tall-die
    PASS: check_floorplan refused west-state-pin
    channel_census: 5 channels, 22 cells and other nets below M5

The six clock slew sessions (func and shift at SS, TT and FF) all stayed
under 60 ps. The channel census counts nets that the plan's channel rule
forbids, and is a record, not a pass or fail (run record Closure of the
tall-slot layout, section 3).

2. Release run
==============

``make signoff`` ran in a clean clone of commit d85449b, inside the work
folder so that the lock check ran, with its build folder empty. It built
and judged the six levels in order, each with the release bars, and ran
every level's own checks. It ended with exit 0 after 104 minutes 7
seconds, while CI and DRC draws ran beside it. Commit d85449b is release
1.5. The verdicts are listed in the following table.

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
sod_tall    SIGNOFF PASS, 31 passed; frozen, antenna and        6b7afa9e..., the record
            levels not applicable                               layout of a4d262c
==========  ==================================================  =============================

The five earlier route DEFs equal their release builds, so the stacked
floorplan's branches of the stage scripts and the route-stage hold hook
changed none of them. The own checks of ``sod_tall`` in that run gave the
lines of section 1 again, and those of the five earlier levels passed.

3. Not checked
==============

The DRC deck ran on the default draw in the release run; the extra draws
and the windows they left are in run record DRC windows drawn on the
tall-slot layout. The channel census is a record and fails on nothing but
a missing channel. No gate-level run of the routed netlist was made beyond
the scan shift.
