.. ============================================================================
.. lp_power.rst             Power of the low-power level against release 1.0
.. ============================================================================

================================================
Power of the low-power level against release 1.0
================================================

1. Runs
=======

Both figures come from the sign-off command's power check on the sustained
workload (TT, functional mode, final netlist with extracted parasitics,
31,753 core_clk cycles in 30,530 ns). Release 1.0 is the sign-off of its
release layout (route DEF sha256 e2d34b2f). The level is the sign-off run
that wrote its rows of ``runs/signoff.csv`` (``signoff run
signoff/sod_lp.toml --record``, SIGNOFF PASS), on the layout of commit
8add6d6 (route DEF sha256 2aeaf56f). The tables of sections
2, 3 and 5 were written by ``scripts/power_record.py`` from the two runs'
report.json and power/instances.tsv, and from the hold buffer lists of
``scripts/hold_buffers.tcl`` (``HOLD_MEMBERS``) on each route DEF.

2. Power by group
=================

Sign-off's figures by group are compared in the following table. The
macro group holds the 3 mW a macro that the limits add, 33.0 mW in both.

===========================================  =========  ======  ======
Group                                        1.0        sod_lp  Change
===========================================  =========  ======  ======
total                                        81.59      51.29   -30.30
macros (3 mW each from the limits included)  65.39      37.25   -28.14
sequential cells                             9.90       8.42    -1.47 
clock tree                                   3.65       2.92    -0.73 
combinational cells                          2.65       2.70    +0.05 
leakage (inside the groups above)            1.46       1.46    +0.00 
internal                                     42.30      12.58   -29.72
switching                                    4.83       4.25    -0.58 
===========================================  =========  ======  ======

The total fell by 30.3 mW to 51.29 mW, inside the 60 mW goal. The macro
group fell by 28.14 mW, from 32.39 to 4.25 mW above the limits' 33.0 mW,
against the 4.8 mW that the plan expected. The sequential cells fell by
1.47 mW and the clock tree by 0.73 mW, of which 0.61 mW in the tree buffers
behind the register gates and 0.14 mW in the SRAM branch (section 3). The
register gates thus took about 2.08 mW, against the 1.58 mW that the record
of the register gates expected from the flops' clock pins alone. Leakage did not change.

3. Power by unit
================

The instance list gives the power by unit in the following table. Top-level
cells are grouped by kind. The limits' 3 mW a macro is not in the list.

==============================  =========  ======  ======
Unit                            1.0        sod_lp  Change
==============================  =========  ======  ======
u_mixture_path                  4.74       4.75    +0.02 
SRAM macros                     32.39      4.25    -28.14
clock tree buffers              3.36       2.75    -0.61 
top-level logic (repair, scan)  2.54       2.53    -0.01 
u_stream_input                  1.44       1.08    -0.36 
u_line_buffer                   1.01       0.74    -0.28 
u_stream_output                 1.07       0.70    -0.37 
u_tile_stats                    0.66       0.60    -0.06 
u_edge_compare                  0.36       0.36    -0.00 
port buffers                    0.11       0.12    +0.01 
SRAM clock branch               0.24       0.10    -0.14 
u_frame_control                 0.36       0.07    -0.29 
hold buffers                    0.04       0.07    +0.03 
u_class_output                  0.05       0.06    +0.00 
u_settings_sync                 0.09       0.04    -0.05 
u_ahb_slave                     0.08       0.03    -0.05 
spare cells                     0.03       0.03    +0.00 
clock input and root buffers    0.01       0.02    +0.01 
u_core_reset_sync               0.00       0.00    -0.00 
u_ahb_reset_sync                0.00       0.00    +0.00 
u_ahb_reset_select              0.00       0.00    +0.00 
u_core_reset_select             0.00       0.00    +0.00 
fill and taps                   0.00       0.00    +0.00 
sum of instances                48.59      18.29   -30.30
==============================  =========  ======  ======

The units with gated groups lost power: the stream input (state landing
entries), the stream output (skid entries), the line buffer (write queue
entries), the frame control (pending and active sets) and the two hclk
units (staged and committed settings). The clock tree buffers lost
0.61 mW, since the trees behind the closed gates stop with them.

4. Macro clocks
===============

The SRAM clock monitor of the level's bench (``make lp-sram-monitor``)
counted each macro's clock pulses and ce cycles on the sustained run, as
the following table shows. Every macro is clocked in exactly its ce cycles.
The clock power is the Liberty view's 2.80 mW a macro at 1.04 GHz times
the share of cycles clocked.

=====================  ======  =========  ==========  ==========  ==============
Macros                 Count   Pulses     ce cycles   Share       Clock power
=====================  ======  =========  ==========  ==========  ==============
store 0, banks 0 to 4  5       3,072      3,072       9.67%       0.271 mW each
store 1, banks 0 to 4  5       2,560      2,560       8.06%       0.226 mW each
tile macro             1       2,400      2,400       7.56%       0.212 mW
revision 1.1, each     11      31,733     as above    100%        2.80 mW each
=====================  ======  =========  ==========  ==========  ==============

The eleven macros take 2.70 mW of clock power, which with the 1.42 mW of
leakage and about 0.2 mW on the other pins gives 4.3 mW, and sign-off's
instance list gives 4.25 mW. The line stores take 28,160 accesses in the
run's 23,040 pixels, 1.22 an input pixel, where the plan counts one a
pixel cycle. The run's frames are short, so the flush line and the readout
of the last tile row add a large share of accesses; the counts are those
of this workload and were not measured on a full-size frame.

5. Hold buffers
===============

The hold buffers of both layouts are classed by cause, with their power
from the instance lists, in the following table.

======  =================  ============  ==============  =========
Cause   1.0 buffers        1.0 mW        sod_lp buffers  sod_lp mW
======  =================  ============  ==============  =========
port    199                0.023         186             0.023    
reg     48                 0.006         476             0.043    
si_far  1                  0.000         21              0.001    
sram    138                0.008         33              0.003    
total   386                0.037         716             0.069    
======  =================  ============  ==============  =========

The level has 716 hold buffers against 1.0's 386. Without a margin on
global routes it had 268 (180 at ports, 33 at SRAM inputs, 47 between
registers) and sign-off hold of +4.4 ps at FF. The 5 ps margin adds 448,
429 of them between registers, and brings sign-off hold to +6.2 ps (plan,
section 19.7). Together they take 0.069 mW, 0.13% of the level's power, so
the margin costs 0.03 mW. The SRAM inputs need 33 buffers, against 138 in
1.0, since every macro now leads the registers at FF (run record SRAM
clock branch with the macros' clock gates).

6. Not done
===========

The SRAM view has a typical corner only, so its power is an estimate, and
glitch power is left out, as the activity comes from a run without cell
delays. No power was measured at SS or FF. Leakage was not reduced: the
cells keep the flavours that timing repair gave them (4.43% SLVT).

