.. ============================================================================
.. grade_signoff.rst        Final sign-off of the 1.10 GHz grade
.. ============================================================================

====================================
Final sign-off of the 1.10 GHz grade
====================================

1. Runs
=======

The final layout of the grade is that of commit d677654, built with
``make grade-route grade-gds grade-views`` in ``build/sod_1g10``. Two runs
of the sign-off command judged it.

* In the work tree, ``signoff run signoff/sod_1g10.toml --record`` gave
  SIGNOFF PASS (30 checks passed; frozen, antenna and levels not applicable,
  record written). Its figures are the ``sod_1g10`` rows of runs/signoff.csv.
* ``make signoff`` in a clean clone of the release commit rebuilt all three
  levels and ran the command with the release bars on each (section 4).

The record sessions (``make closure-reports vt-record`` with the grade's
settings) timed the same layout one corner a session on parasitics
extracted as sign-off extracts them.

2. Worst path by group
======================

The worst path of every group is compared with 1.0's final layout in the
following table (setup at SS, hold at FF, ps). The plan column is 1.0's
setup less 50.9 ps, the period change less the uncertainty change.

===================  =========  ========  ==========  =========  ==========
Group                1.0 setup  Plan      Grade       1.0 hold   Grade hold
===================  =========  ========  ==========  =========  ==========
in.state             +48.9      -2.0      +25.1       +19.9      +20.6
in.luma              +286.3     +235.4    +240.7      +20.4      +18.1
in.stream            +147.4     +96.5     +119.1      +27.4      +27.3
in.ahb               +801.7     +750.8    +838.4      +20.9      +11.6
reg.core_clk         +50.8      -0.1      +36.5       +8.1       +8.0
reg.hclk             +1726.6    +1675.7   +1860.0     +10.4      +11.3
out.state            +134.8     +83.9     +117.8      +43.1      +39.7
out.luma             +288.3     +237.4    +265.4      +86.3      +73.1
out.stream           +317.8     +266.9    +270.1      +46.5      +43.4
out.ahb              +1026.4    +975.5    +1029.6     +43.8      +44.0
sram.read            +427.4     +376.5    +363.5      +143.1     +145.7
sram.write           +438.8     +387.9    +326.6      +6.6       +18.0
cross.core_clk.hclk  +2207.4    +2156.5   +2222.5     n/a        n/a
cross.hclk.core_clk  +754.4     +703.5    +716.0      n/a        n/a
===================  =========  ========  ==========  =========  ==========

Every core_clk group but the SRAM paths kept more than the plan gave it,
since synthesis at the grade's period rebuilt the logic paths. The SRAM
paths ran through the same macros and lost about the full 50.9 ps (sram.read)
or more, where the write path's clock skew grew from -25.9 to -43.5 ps.
Shift-mode hold at FF is +8.0 ps, the same path as in function.

3. Sign-off figures
===================

The figures of the work-tree run are listed in the following table.

========================  ===================================
Figure                    Value
========================  ===================================
Setup slack, func         +25.1 ps SS, +83.7 ps TT, +118.7 ps FF
Hold slack, func          +22.3 ps SS, +12.3 ps TT, +8.0 ps FF
Setup slack, shift        +5.146 ns at SS
Hold slack, shift         +19.6 ps SS, +12.3 ps TT, +8.0 ps FF
Clock latency, skew       269.0 ps, 11.0 ps; port skew 6.0 ps
Pixel rate                1.100 Gpix/s
Latency, state and class  13 and 18 cycles
Power                     86.3 mW (SRAMs 69.2 mW, estimate)
Static IR drop            1.15% (8.1 mV)
Placed cells              25,534, utilization 54.4%
DRC                       0 markers judged, 47 of 234 windows run
Coverage                  100% lines, 99.8% branches
Mutants                   100% of 30, 90% of 20 in control
========================  ===================================

4. Release run
==============

``make signoff`` ran in a clean clone of commit 7611ba1 and took 35 minutes
9 seconds. Its verdicts and the route DEFs it built are listed in the
following table.

=========  ================================================  ================
Level      Verdict with the release bars                     Route DEF sha256
=========  ================================================  ================
sod        SIGNOFF PASS, 31 checks passed                    e2d34b2f...
sod_eco1   SIGNOFF PASS, 32 checks passed, frozen judged     11f91214...
sod_1g10   SIGNOFF PASS, 31 checks passed                    f7756557...
=========  ================================================  ================

The 1.0 and 1.1 DEFs equal those of their release builds (commits dbbc87b
and 3a5bc62), so the grade's changes to the stage scripts, whose defaults
are release 1.0's values, left both unchanged. The grade's DEF and every
figure of its sign-off equal those of the work-tree run of section 1, and
its views equal the work tree's but for the GDS, whose writer dates its
records. Every project check passed on the grade's layout::

    ok    utilization 54.44% within 54 +/- 2%
    ok    SLVT share 6.03% within 28%
    core_clk  slow      6031     269.0      10.5       405     6.6     263.4     270.0
    clock_slew func  SS pins   7008  worst   49.6 ps at hclk_input3193/A  limit 60.0 ps
    spares: 24 groups, 264 cells, 1.03% of 25534 placed cells
    scan shift: 16 chains, 495 cycles, 1623 bits checked, 0 mismatches
    reset-xcheck: no control output unknown after reset

The DRC deck ran on 47 of the die's 234 windows, as for 1.0, and the rest of
the grade's die was not checked.
