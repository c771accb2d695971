.. ============================================================================
.. final_signoff.rst        Whole sign-off after the reset-select change
.. ============================================================================

===================================
Whole sign-off of the frozen RTL
===================================

1. Run
======

A clean checkout of commit 9f1ee9c was built with ``make signoff``, from
the kit derivation through synthesis, every layout stage and the GDS, in
9.5 minutes on six pinned threads. The whole sign-off was then run on that
layout from the working repository with ``--record``, which wrote
``runs/signoff.csv``. The verdict was::

    SIGNOFF PASS sod: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The run inside the clean checkout gave the same figures, but failed
``record`` against the figures of the earlier layout (excepted endpoints
1,228 to 604 and wire length 175,948 to 171,869 um), which the reset-select
change had moved. The project's own checks passed in the same build::

    ok    utilization 54.36% within 54 +/- 2%
    ok    SLVT share 4.42% within 28%
    clock     corner   flops insertion      skew port_regs  spread
    core_clk  slow      6029     321.5      14.8       405     9.3
    core_clk  fast      6029     174.1      10.8       405     6.0
    scan shift: 16 chains, 495 cycles, 1627 bits checked, 0 mismatches
    reset-xcheck: no control output unknown after reset

A later ``make signoff`` in the working repository, on commit 69cc1fd
(stage guards, hand-off views and names, no change to the layout), rebuilt
the level from the kit on and gave ``SIGNOFF PASS sod: 29 passed``, with
``record`` now passing against these figures and every project check
passing. Two more draws of DRC windows (``--only drc --seed 2`` and
``--seed 3``) on the 9f1ee9c layout were clean.

2. Cause of the change
======================

The first whole sign-off (run record *Whole sign-off of the freeze layout*) failed ``crossings``
because the raw core_rst_n reached 280 flops in the functional mode.
Synthesis had merged the test-mode select of the raw reset pin into each
flop's reset logic, where case analysis on test_mode no longer cuts the
pin. The select is now one kept inverter and and-or-invert cell per domain
(``reset_select``), and the crossings entries name both reset synchronizers.

3. Figures
==========

The two layouts are compared below.

==================================  ==================  ==================
Figure                              first_signoff       final_signoff
==================================  ==================  ==================
Setup slack, func SS / TT / FF      +40.7 / +115.0 /    +31.8 / +112.5 /
(ps)                                +153.9              +151.2
Hold slack, func SS / TT / FF (ps)  +24.3 / +13.4 /     +20.7 / +12.8 /
                                    +7.3                +7.0
Hold slack, shift FF (ps)           +5.0                +7.0
Placed cells                        25,539              25,542
Utilization                         54.4%               54.4%
Static drop                         1.13%               1.12%
crossings                           FAIL (450           PASS (138 listed)
                                    unlisted)
structure                           FAIL (5 unread      PASS (5 listed)
                                    inputs)
==================================  ==================  ==================

4. Last rebuild
===============

After the STATUS change (review table R-10) and the route stage's slew
repair (run record *Slew on the scan_en tree after routing*), ``make signoff`` rebuilt the level from
a clean build of commit a0d934a and gave ``SIGNOFF PASS sod: 29 passed``,
with every project check passing. Its figures are those of the README, and
``runs/signoff.csv`` was recorded again from that layout. The main figures
are listed below.

==================================  ================================
Figure                              a0d934a
==================================  ================================
Setup slack, func SS / TT / FF      +27.9 / +106.1 / +144.7 ps
Hold slack, func SS / TT / FF       +21.9 / +12.1 / +7.2 ps
Hold slack, shift FF                +6.0 ps
Port-register spread, SS / FF       17.7 / 8.8 ps
core_clk insertion, SS / FF         277.0 / 167.1 ps
Placed cells                        25,488
Utilization, SLVT share             54.37%, 4.34%
Static drop                         1.12%
Hold buffers in the netlist         2,117
==================================  ================================

5. Unchecked
============

The DRC deck ran on 47 of the die's 234 windows. Figures on the SRAM paths
and the SRAM power rest on a typical-only view and are estimates. In the rtl
check, 56 of 19,973 compare points rest on 20,000 random cycles rather than
a proof. The shift mode's crossings are not searched by the command.
