.. ============================================================================
.. lp_signoff.rst           Final sign-off of the low-power level
.. ============================================================================

=====================================
Final sign-off of the low-power level
=====================================

1. Runs
=======

The final layout of the level is that of commit 8add6d6, built with
``make lp-route lp-gds lp-views`` in ``build/sod_lp`` (route DEF sha256
2aeaf56f). Two runs of the sign-off command judged it.

* In the work tree, ``signoff run signoff/sod_lp.toml --record`` gave
  SIGNOFF PASS (30 checks passed; frozen, antenna and levels not
  applicable, record written). Its figures are the ``sod_lp`` rows of
  runs/signoff.csv.
* ``make signoff`` in a clean clone of commit 8a09854, inside the work
  folder so that the lock check ran, rebuilt the four levels and ran the
  command with the release bars on each (section 4).

The record sessions (``make closure-reports`` with the level's settings)
timed the same layout one corner a session on parasitics extracted as
sign-off extracts them.

2. Worst path by group
======================

The worst path of every group is compared with 1.0's final layout in the
following table (setup at SS, hold at FF, ps).

===================  =========  =========  =========  =========
Group                1.0 setup  lp setup   1.0 hold   lp hold
===================  =========  =========  =========  =========
in.state             +48.9      +57.4      +19.9      +13.2
in.luma              +286.3     +303.4     +20.4      +12.4
in.stream            +147.4     +128.6     +27.4      +22.9
in.ahb               +801.7     +837.0     +20.9      +8.9
reg.core_clk         +50.8      +57.7      +8.1       +8.5
reg.hclk             +1726.6    +1851.3    +10.4      +9.6
out.state            +134.8     +148.9     +43.1      +43.1
out.luma             +288.3     +314.2     +86.3      +77.1
out.stream           +317.8     +347.7     +46.5      +47.1
out.ahb              +1026.4    +1035.7    +43.8      +45.3
sram.read            +427.4     +502.4     +143.1     +123.3
sram.write           +438.8     +405.7     +6.6       +21.4
cross.core_clk.hclk  +2207.4    +2193.7    n/a        n/a
cross.hclk.core_clk  +754.4     +764.9     n/a        n/a
===================  =========  =========  =========  =========

The SRAM paths show the earlier macro clock: reads gained 75 ps of setup,
and the worst SRAM input hold rose from +6.6 to +21.4 ps with 33 hold
buffers there against 138. The input groups lost 4 to 12 ps of hold,
since the hold repair of the shift stage no longer pads the functional
ports. The block's worst hold is +6.2 ps in shift (the hresetn pin to its
synchronizer, padded by the shift stage to 5 ps on global routes) and
+8.5 ps in function.

3. Sign-off figures
===================

The release run gave the same figures as the record run, as the
following excerpt of its report shows::

    PASS  record       19 of 19 items passed, 0 s
    figures: bench_line_pixels_per_cycle=1 bench_state_latency_cycles=13
    bench_class_latency_cycles=18 synth_cells=22010 die_area_um2=23291
    core_area_um2=21973 cell_area_um2=4108.4 wire_length_um=1.6595e+05
    power_mw=51.291 period_ns=0.9615 setup_slack_ns=0.057394
    hold_slack_ns=0.006247 timed_endpoints=27208 exceptions=24
    excepted_endpoints=608 max_delays_ns=13.462 pixel_rate_gpix_s=1.04
    SIGNOFF PASS sod_lp: 31 passed; not applicable: frozen, antenna, levels

The report gives a static drop of 0.626%, 25,348 placed cells, 54.37%
utilization and 93.3% of all mutants and 90% of the control mutants
caught, equal to the record run's figures.

The planted faults of the level (9 with the release ones) each failed
their check, and the four committed views matched the rebuilt ones.

4. Release run
==============

``make signoff`` in the clean clone took 58 min 11 s and exited 0. Its
verdicts were::

    SIGNOFF PASS sod: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS sod_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS sod_1g10: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS sod_lp: 31 passed; not applicable: frozen, antenna, levels

Every own check passed on the four layouts (floorplan, layout, scan shift,
reset X check, and the SRAM clock monitor on the level). The route DEFs
of the release build are listed in the following table against those of
the earlier releases.

=========  ================  ==========================
Level      sha256 (start)    Equal to
=========  ================  ==========================
sod        e2d34b2f33300eef  release 1.0 build
sod_eco1   11f91214eff6dc4d  release 1.1 build
sod_1g10   f7756557b46e795f  release 1.2 build
sod_lp     2aeaf56f546a7b7d  the layout of 8add6d6
=========  ================  ==========================

5. Not checked
==============

DRC ran on 47 of the die's 234 windows, as in every run. The SRAM view has
a typical corner only. No flat timing of the block inside a level above
was run.
