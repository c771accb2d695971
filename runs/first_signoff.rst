.. ============================================================================
.. first_signoff.rst        Whole sign-off of the freeze layout
.. ============================================================================

===================================
Whole sign-off of the freeze layout
===================================

1. Run
======

The freeze layout with the denser upper grid was built from synthesis to
GDS and judged by every check of the sign-off command, with ``--record``,
which wrote ``runs/signoff.csv``. The project's own layout checks ran on
the same layout. The verdict was SIGNOFF FAIL, on two checks that the
layout does not decide::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input":
          ahb_htrans[0], ahb_hwdata[28], ahb_hwdata[29], ahb_hwdata[30], ahb_hwdata[31]
    FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 450 crossings with no [[crossing]] entry
    SIGNOFF FAIL sod (not signed off): 26 passed; failed: structure, crossings

The unread inputs are AHB bits that the register file does not decode, and
the crossings (the reset pins, the settings and status handshakes, the
committed settings and the status words) have no entries in the sign-off
configuration yet. Both need an entry with its reason, or a change of the
RTL, and neither changes the layout.

2. Figures
==========

The main figures of the run are listed below.

==================================  ==============================
Figure                              Value
==================================  ==============================
Die, core (um)                      179.7 x 129.6, 175.4 x 125.3
Die area                            23,291 um2
Utilization (cells, taps, macros)   54.4%
Placed cells, cell area             25,539, 4,114 um2
SLVT share of instances             3.9%
Setup slack, func (SS / TT / FF)    +40.7 / +115.0 / +153.9 ps
Hold slack, func (SS / TT / FF)     +24.3 / +13.4 / +7.3 ps
Hold slack, shift (SS / TT / FF)    +8.9 / +8.5 / +5.0 ps
core_clk insertion (SS / FF)        282 / 171 ps
core_clk skew, port registers (SS)  13.0 ps, 7.2 ps spread
Clock slew at registers (TT)        26.7 ps
Hold buffers (func + shift)         1,127 + 49
Router violations, DRC markers      0, 0
Static drop                         1.13%
Power                               82.0 mW, 65.4 mW of it SRAMs
Throughput, latencies               1.04 Gpix/s, 13 and 18 cycles
==================================  ==============================

The project's checks gave: utilization 54.39% within 54 +/- 2%, SLVT share
3.93%, port registers within 7.2 ps (SS) and 9.8 ps (FF), and a scan shift
of 1,627 bits through all 16 chains with no mismatch. Each check refused its
faulty copy of the layout.

3. Unchecked
============

The DRC deck ran on 47 of the die's 234 windows. Figures on SRAM paths and
the SRAM power rest on a typical-only view and are estimates. The clock-pin
slew check of the project is not run, since the constraints set no clock
path slew limit. The crossings of the shift mode were not searched by the
command.
