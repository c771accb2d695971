.. ============================================================================
.. eco2_signoff.rst         Release sign-off of revision 1.4
.. ============================================================================

=================================
Release sign-off of revision 1.4
=================================

1. Run
======

``make signoff`` ran in a clean clone of commit 6e36ef2, inside the work
folder so that the lock check ran, with its build folder emptied first. It
built and judged the five levels in order, each with the release bars, and
ran every level's own checks. It ended with exit 0 after 69 minutes 18
seconds. A second run in a clean clone of commit 867b35f, which adds the
failing cases of the splice and of the route session to the revision's own
checks and shares the ECO equivalence rule and report procedures, ended
with exit 0 after 68 minutes 53 seconds, with the same verdicts and route
DEFs. Commit 867b35f is release 1.4. The verdicts are listed in the
following table.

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
sod_eco2    SIGNOFF PASS, 32 passed; antenna and levels not     6abf86ba..., the record
            applicable                                          layout of b45889c
==========  ==================================================  =============================

The four earlier route DEFs equal their release builds, so the move of the
sign-off rules onto one rule set a level, the shared ECO queries and the
chain trace changed none of them.

2. Own checks of revision 1.4
=============================

The own checks of ``sod_eco2`` in the run of 6e36ef2 gave the lines below,
and the run of 867b35f gave the same lines and these two::

    PASS: the splice refuses an unrouted changed net and a held net in its list
    PASS: the route session refuses an unrouted net outside the change

The lines of the first run are::

    ok    utilization 54.37% within 54 +/- 2%
    ok    SLVT share 4.43% within 28%
    clock_slew func  SS pins   7302  worst   56.1 ps at u_line_buffer.u_store0_bank2.u_clock_gate.u_icg/GCLK  limit 60.0 ps
    spares: 10 used, as listed in build/sod_eco2/reports/spares_used.txt
    scan-sim: every chain shifts
    reset-xcheck: no control output unknown after reset
    PASS: every macro clock pulses in exactly its ce cycles
    PASS: every gate rises exactly in its enable or scan_en cycles, and every register and SRAM gate on scan_en alone
    ok   exactly the expected layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5
    ok   no new marker in the 11 windows that changed shapes cross

The port-register spread was 7.1 ps at SS and 4.2 ps at FF for core_clk,
as for ``sod_lp`` in the same run. The revision's abstract equalled
``views/sod_top.lef`` (the rebuilt check, and cmp after the run), and its
scan description equalled ``sod_lp``'s of the same run (cmp).

3. Not run
==========

The release runs do not repeat the records of ``make eco2-record``, the
failing cases of the level's own checks (``test-eco2-mask-layers``,
``test-eco2-drc-windows``, ``test-lp-gate-monitor``), the mutants by sed
(``test-eco2-mutants``) or the refusal of the low-power RTL by the
revision's netlist (``test-eco2-equivalence``). Each was run in the work
tree on the same layout, as the run record of revision 1.4 and the
verification document give.

The picture of the change, ``runs/layout_eco2.png`` (214 kB), was drawn in
the work tree by ``make eco2-picture ECO2_RECORD_CPUS=12-14`` from the GDS
files and DEFs of ``sod_lp`` (route DEF sha256 2aeaf56f...) and
``sod_eco2`` (6abf86ba...). It has a panel for each of the 11 windows that
the changed wiring crosses, in which the ten used spares are outlined and
named and the wiring added and removed on the 24 changed nets is drawn over
the grey base wiring of M1 to M5.
