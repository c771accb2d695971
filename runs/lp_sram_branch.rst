.. ============================================================================
.. lp_sram_branch.rst       SRAM clock branch with the macros' clock gates
.. ============================================================================

==============================================
SRAM clock branch with the macros' clock gates
==============================================

1. Cause
========

In release 1.0 each macro is clocked by a BUFx8 leaf locked beside its clock
pin, fed by a row buffer on the centre band and a trunk that taps the
core_clk input net, the earliest net of the tree. The low-power level puts
a clock gate in front of every macro. The gate is sized from the wrapper's
ICGx1 to ICGx8DC in the tree stage, since an ICGx1 gives the 25 fF pin about
300 ps of transition at SS (design review, DR-27). Its delay comes out of the
branch's lead on the registers, and 1.0's tap has no earlier net to move
to.

The offsets below are the register mean arrival less the macro clock
arrival, from the tree stage's ``sram_branch.rpt`` (placed wires) and, for
the final layout, from the risk sessions of ``make closure-reports`` on the
extracted layout. Hold buffers are counted by ``scripts/hold_buffers.tcl``.

2. Tries
========

The tries are listed in the following table. The first two ran on a
scratch copy of the RTL with the SRAM gates alone, the others on the
level's RTL patch. Trial 1 and trials 4 and 5 ran on the working state
between the commits named.

==  ====================================================  ==========  ===============  ===============  ==========  =========
#   Branch                                                Commit      SS offset (ps)   FF offset (ps)   SRAM holds  All holds
==  ====================================================  ==========  ===============  ===============  ==========  =========
0   Release 1.0, BUFx8 leaves, tap on the input net       e2d34b2f    -20.9 to 58.5    -6.5 to 37.0     138         386
1   ICGx8DC in place of each leaf, tap on the input net   before      -51.3 to 51.0    -34.4 to 35.4    not run     512 (tree)
                                                          39a72f3
2   Three buffers ahead of the register tree              39a72f3     -4.5 to 97.8     -5.6 to 64.2     not run     314 (tree)
3   Trial 2 on the level's RTL patch                      3f1e653     -0.5 to 101.8    -5.4 to 64.5     100         447
4   Trial 3 with BUFx24 row buffers                       before      not recorded     not recorded     not run     not run
                                                          33b1a64
5   Gates at the mouths of their channels, three buffers  before      39.0 to 80.3     13.0 to 51.1     35          390
                                                          33b1a64
6   Trial 5 with one buffer ahead of the register tree    33b1a64     39.0 to 80.3     13.0 to 51.1     33          268
==  ====================================================  ==========  ===============  ===============  ==========  =========

Trial 1 lost about 50 ps at SS against 1.0 on every macro, and the tap
could not move, so the register tree got buffers of its own ahead of it
(trial 2). The tap search then stays on the input net above them.

On the level's RTL the check of clock-pin transitions failed on trial 3 at
the gates' clock pins in the south row, 61.3 to 64.3 ps at SS against the
60 ps limit. The gates had not been placed at their pins. The pin channel
between two macros' halos is 1 um wide and took 1.0's leaf, but no ICG of
2.6 um, so the gates went to the row ends, up to 41 um from their pins, and
the row nets ran there. A BUFx24 row buffer (trial 4) brought the worst pin
to 60.9 ps only, since the wire, not the driver, set the edge (56 ps at TT
and FF as well). From trial 5 on, each gate stands on the centre band at the
mouth of its pin's channel, within 3 um of the pin in the south row and
42 um below it in the north row, whose pins lie at the core's north edge.
The worst clock pin is then 56.4 ps at SS, on a north gate's output.

With the north row's net short, one buffer ahead of the register tree gives
the same offsets as three (trial 6), and the two buffers less take about
32 ps of insertion delay off every register at SS. That cut the hold
buffers at the input ports from 298 to 180, since the port derates follow
the insertion delay.

3. Final layout
===============

The final layout of the level (commit 8add6d6, route DEF sha256 2aeaf56f,
the layout of the sign-off record) gives the offsets of the following table
on the extracted layout, against release 1.0's. The register mean is
301.4 ps at SS and 174.3 ps at FF (1.0: 278.1 and 159.4).

=======================  ======  ======  ======  ======
Macro                    1.0 SS  lp SS   1.0 FF  lp FF
=======================  ======  ======  ======  ======
store 0, banks 0 to 4    -13.2   55.5    -3.4    29.7
                         to      to      to      to
                         21.5    60.3    15.1    34.4
store 1, banks 0 to 4    46.8    62.3    28.1    36.8
                         to      to      to      to
                         48.4    67.5    29.7    42.1
tile macro               58.1    81.8    36.0    51.6
=======================  ======  ======  ======  ======

Every macro now leads the registers at FF, by 30 to 52 ps, where 1.0's two
east banks of store 0 trailed them. The hold buffers at SRAM inputs fall
from 138 to 33. The worst hold at an SRAM input is no longer the block's
worst hold path.

4. Gate enables
===============

The clock gating checks at the gates' enables were read with
``scripts/gate_enables.tcl`` on the same extracted layout, one mode and
corner a session as the record sessions run::

    RECORD_DEF=build/sod_lp/final/sod_top.def RECORD_SPEF=build/sod_lp/records/sod_top.spef \
    RECORD_MODE=func RECORD_CORNER=SS openroad -no_init -exit scripts/gate_enables.tcl

The worst setup slack at SS and hold slack at FF are given in the following
table, in ps. The register gates include the pipeline gate of release 1.0.

=======================  =====  ==========  ========  =======================================
Gates                    Count  Setup, SS   Hold, FF  Worst setup end
=======================  =====  ==========  ========  =======================================
SRAM gates, func         11     +364.1      +98.7     u_store1_bank1 gate (ce from the stall)
register gates, func     16     +167.0      +103.2    u_queue0.u_entry0_gate
SRAM gates, shift        11     +9131.5     +98.7     u_store1_bank1 gate
register gates, shift    16     +5077.4     +97.5     u_pending_gate
=======================  =====  ==========  ========  =======================================

The enables are timed against the early branch, not disabled, and keep more
than 160 ps of setup and 95 ps of hold. The plan's estimate of about 700 ps
for the SRAM gates did not count the stall register's fan-out to the eleven
enables.

5. Not done
===========

The SRAM view has a typical corner only, so every offset and hold figure
at an SRAM input is an estimate. The taps still lie one buffer apart, so
the FF offset can not be set closer to 50 ps than the tap steps allow.
Trial 4 was judged by the clock-pin check alone.
