.. ============================================================================
.. tall_first_route.rst     First routed pass of the tall-slot layout
.. ============================================================================

=========================================
First routed pass of the tall-slot layout
=========================================

1. Run
======

The first placement (flow of commit 0fbd438) was taken through the clock
tree, shift hold repair, global and detailed routing and fill with
``make tall-route``. The router ended with 0 violations and no antenna
fault. ``signoff run signoff/sod_tall.toml --only slack,electrical`` on the
routed DEF passed both checks, with setup slack +32.3 ps and hold slack
+4.0 ps (shift mode, ``scan_in[8]``; +6.8 ps in func at FF). Before the
outline was fixed, row 0's clock-pin transitions at SS and the SRAM clock
offsets at FF were read on this pass (DR-50).

2. Row 0's clock pins
=====================

``make tall-check-layout`` failed on the clock slew check, at SS in both
modes::

    FAIL func SS: u_line_buffer.u_store0_bank4.u_macro/clk at 60.4 ps, over the -clock_path limit of 60.0 ps

The macro clock pins, read in one session with the routed SPEF at SS, are
given in the following table against the same layout of release 1.3.

=====================  ============================  ============================
Macro                  This pass, gate in the band   Release 1.3
=====================  ============================  ============================
store0 bank 0          54.7 ps                       54.7 ps
store0 bank 1          56.1 ps                       55.1 ps
store0 bank 2          56.2 ps                       55.1 ps
store0 bank 3          55.5 ps                       54.8 ps
store0 bank 4          60.4 ps                       55.0 ps
tile macro             55.7 ps (pin 44 um up)        34.1 ps (pin at the band)
store1 banks 0 to 4    33.9 to 34.4 ps               33.8 to 34.3 ps
=====================  ============================  ============================

Row 0's clock pins lie at the north end of their channels, 44 um from the
gates at the band mouths. Bank 4 and the tile macro now share one channel,
so both clock wires and both macros' pins run up the same 5 um, and bank
4's wire went over the limit (DR-54). The closure record gives the fix.

3. SRAM clock offsets
=====================

The mean arrival at the core_clk scan flops, less each macro's clock
arrival, is given in the following table from the tree stage's report.

=================  ==========  ==========
Macros             SS (ps)     FF (ps)
=================  ==========  ==========
store0 banks 0-4   58.7-63.4   21.5-26.2
store1 banks 0-4   81.7-86.6   46.3-51.2
tile macro         77.0        34.5
=================  ==========  ==========

Row 0 led the registers by less than the macros' 50 ps input hold at FF,
so hold repair padded its inputs. The tree stage counted 361 hold buffers,
and the SRAM inputs ended at +21.0 ps of hold at FF after repair.

4. Not checked
==============

The first routed pass was not run through the whole sign-off, and its DEF
was not kept; its figures come from the logs and reports of the run.
