.. ============================================================================
.. transition_limits.rst    SDC transition limits on data and clock paths
.. ============================================================================

============================================
SDC transition limits on data and clock paths
============================================

1. Limits
=========

``constraints/sod_common.sdc`` now sets ``set_max_transition 200`` on the
design and ``set_max_transition -clock_path 60`` on both clocks (ps), in
every mode. The data limit lies below Liberty's 320 ps, so that repair
leaves margin on long nets. The clock limit binds at SS; sign-off holds
clock pins to 60 ps at TT, and the SDC carries that value to every corner.
The tree builder aims at the SDC's clock-path limit, and every
``repair_design`` builds to the data limit.

``scripts/clock_slew.tcl`` reads the slew at every pin of the trees (buffers,
clock gates and the clock pins of registers and macros) on the final DEF
and SPEF, one mode and one corner a session, and fails on a pin over the
limit that it reads from the SDC. ``make check-clock-slew`` runs it in func
and shift at SS, TT and FF. ``make test-check-clock-slew`` gives it a copy
of the SDC with a 10 ps limit, and it fails::

    FAIL func SS: hclk_input2620/A at 49.5 ps, over the -clock_path limit of 10.0 ps

2. First reading
================

On the signed-off layout of a0d934a, sign-off's electrical check with the
new SDC failed at SS and TT in both modes, on 12 pins at SS::

    fail slew/func/SS: 12 pins over; worst _23542_/Y 0.3634 ns (at most 0.2), _23476_/Y 0.3235 ns (at most 0.2)

The worst are NOR2xp33 cells from synthesis that drive two SRAM ce_in pins
(10 fF) over about 48 um. The clock-pin check read 87.4 ps at SS on the
SRAM branch, 74.4 ps at the hclk root and 68.8 ps at a core_clk leaf.

3. Fixes
========

The flow was rebuilt with the limits in the SDC, and the clock-pin check
led to three changes, each measured on a full build:

* The first build put 183 ps (SS) on the inputs of the two tree roots,
  which hung on the core_clk port net behind the SDC's BUFx2 drive. Each
  clock pin got a BUFx12f input buffer beside it: 64.3 ps.
* A repeater on the 140 um wire to the SRAM branch root: 49.5 ps.
* The SRAM branch built by hand (run record *Hold buffers by cause, scan order and delay cells*, section 7) first read
  88 ps at its leaves, BUFx8 cells that the legalizer had moved 20 to 40 um
  from their macros' clock pins (25 fF each). The leaves are now locked
  beside the pins, in the 1 um pin channels where needed: 49.7 ps.

4. Figures
==========

The closure build reads the slews in the following table (ps; data from
sign-off's electrical reports, clock from ``make check-clock-slew``).

======  ======  =================  ==========  =================  ==========
Mode    Corner  Worst data slew    Data limit  Worst clock pin    Clock limit
======  ======  =================  ==========  =================  ==========
func    SS      152.2              200         49.7               60
func    TT      104.3              200         33.1               60
func    FF      82.0               200         29.2               60
shift   SS      152.2              200         49.7               60
shift   TT      104.3              200         33.1               60
shift   FF      82.0               200         29.2               60
======  ======  =================  ==========  =================  ==========

The worst clock pin at SS and TT is the input of the core_clk input buffer,
whose slew comes from the BUFx2 drive that the port budgets give the clock
port. Sign-off's clock check measured 27.9 ps or less at the register clock
pins at TT in the closure build, against its own 60 ps bar.

5. Unchecked
============

The clock-slew sessions read the SPEF of the route stage, whose extraction
gave about 10% more net capacitance than sign-off's (run record *Hand-off views and their manifest*),
so their figures lean high. No limit on fanout or capacitance was added to
the SDC.
