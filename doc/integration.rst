.. ============================================================================
.. integration.rst          Integration notes for the SoC team
.. ============================================================================

================================
Chautauqua-SOD integration notes
================================

1. Block
========

Chautauqua-SOD is the static-object detector pixel pipeline of the
transit-surveillance SoC, on ASAP7. It takes one pixel per core_clk cycle at
1.04 GHz from an 8-bit luma stream and a 128-bit model state stream from the
video DMA, returns the updated state word, and sends a class byte per pixel
and a statistics word per 16x16 tile to the vision DSP. Firmware programs it
over AHB-Lite on hclk. The block is the level ``sod`` with top module
``sod_top``, implemented flat with eleven fakeram_256x64 macros, and it is
handed over as one hard macro.

The figures of this document come from the closure sign-off of the layout
that the flow of commit 06c2473 builds, unless a table names another run.
That layout gave SIGNOFF PASS in run try6 (31 checks passed) and again in
run record2 (30 passed, with the record check not applicable because that
run writes the record), and the project's own checks were run on the same
layout. The release run, ``make signoff`` on commit dbbc87b, rebuilt the
same layout (equal route DEF), gave SIGNOFF PASS with the release bars and
repeated these figures.

The size of the block is given in the following table. The outline has been
fixed since RTL freeze.

=====================  =====================================================
Item                   Value
=====================  =====================================================
Die                    179.712 x 129.600 um (23,291 um2)
Core                   175.392 x 125.280 um, 2.16 um from each die edge
Macros                 eleven fakeram_256x64 of 16.72 x 42.0 um
Placed cells           24,777
Spare cells            264 in 24 groups (1.07% of the placed cells)
Hold buffers           386 (29.7 um2, 1.6% of the placed cells)
Utilization            54.20%
SLVT share             3.47% of instances
=====================  =====================================================

The spare cells are listed with their location and pins in the spare-cell
report of the build (``make check-spares``), for metal-only changes.

2. Ports and pins
=================

2.1 Pin placement
-----------------

Each interface lies on the die edge that faces its partner. The state streams
and luma are on the west edge, the class and tile streams on the east edge,
and AHB-Lite with hclk and hresetn on the north edge. core_clk, core_rst_n
and the test ports are on the south edge. The floorplan places each interface
within a region of its edge and the pin placer orders the pins inside it.
Exact positions must be taken from the abstract LEF of the release.

Pins on the west and east edges are on M4 and those on the north and south
edges on M5. Each pin is a 0.084 by 0.024 um rectangle (0.024 by 0.084 um on
M5) at the die edge, at least two routing tracks from its neighbour. The
block has 520 signal pins, 235 inputs and 285 outputs. The supply pins are
described in section 7.

The pins of the routed layout are grouped by interface in the following
table. The span is measured from the south-west corner of the die, along y on
the west and east edges and along x on the north and south edges.

======================  =====  ===  ===  =====  =====  ======================
Interface               Pins   In   Out  Edge   Layer  Span (um)
======================  =====  ===  ===  =====  =====  ======================
state_in_*              140    139  1    west   M4     72.588 to 98.796
luma_in_*               20     19   1    west   M4     69.420 to 71.244
state_out_*             140    1    139  west   M4     30.636 to 52.140
tile_out_*              76     1    75   east   M4     51.564 to 72.972
class_out_*             20     1    19   east   M4     73.068 to 80.076
ahb_*, hclk, hresetn    88     54   34   north  M5     4.236 to 42.156
core_rst_n              1      1         south  M5     38.124
test_mode               1      1         south  M5     38.220
core_clk                1      1         south  M5     40.524
scan_en                 1      1         south  M5     42.156
scan_in                 16     16        south  M5     4.236 to 5.676
scan_out                16          16   south  M5     40.620 to 42.060
======================  =====  ===  ===  =====  =====  ======================

2.2 Boundary conditions
-----------------------

Each stream input is captured in a pin register with no logic in front of
it, and each output is driven from a flop through a port buffer. An output
stream's tready drives only the load enable of its output register and skid
buffer. The timing of the block assumes that all inputs, the clocks
included, are driven by BUFx2_ASAP7_75t_L and that each port carries 5 fF.
The ports, their streams and their budgets are specified in Chautauqua-SOD
interface, sections 1 and 2.

Backpressure on any output stalls the whole pipeline. The SoC must keep
state_out, class_out and tile_out ready for the block to hold one pixel per
cycle. After the last pixel of each frame both inputs stay not ready for at
least the W cycles of the flush line (Chautauqua-SOD block specification,
section 8.3).

3. Clocks
=========

3.1 Clock requirements
----------------------

The clocks of the two modes are listed in the following table.

==========  =====  ========  ========  ==================  ==================
Clock       Pin    Mode      Period    Setup uncertainty   Hold uncertainty
==========  =====  ========  ========  ==================  ==================
core_clk    south  func      961.5 ps  28.85 ps            8 ps
hclk        north  func      2.5 ns    75 ps               8 ps
core_clk    south  shift     10 ns     300 ps              8 ps
hclk        north  shift     10 ns     300 ps              8 ps
==========  =====  ========  ========  ==================  ==================

core_clk and hclk are asynchronous. Each crossing between them inside the
block passes a two-flop synchronizer or a request and acknowledge, and the
SoC needs no phase or frequency relation between the two clocks. Both clocks
must run whenever either reset is asserted (section 4). The core_clk tree is
rooted at the south pin and the hclk tree serves the north-west corner. Each
clock pin has a BUFx12f input buffer beside it.

The SRAM clock pins are fed by a branch built by hand from the earliest
core_clk net, so that the macros are clocked ahead of the registers. At FF
their offsets from the mean register arrival are -3.4 to +36.0 ps, where the
specification aims at 50 ps (Chautauqua-SOD closure record, section 3.1).
These offsets rest on the typical-only SRAM view and are estimates.

The clock pins must be driven no slower than the BUFx2_ASAP7_75t_L that the
timing assumes. The constraints limit transitions to 200 ps on data paths
and 60 ps on clock paths in both modes. The worst transitions of the final
layout are given in the following table, in ps. The data figures come from
the electrical check of run try6 and the clock figures from the project's
clock-pin check (``make check-clock-slew``), which reads every pin of the
trees (buffers, clock gates and the clock pins of registers and macros) in
each mode at each corner. Both modes give the same figures.

==========================  ======  ======  ======  ======
Transition                  Limit   SS      TT      FF
==========================  ======  ======  ======  ======
Data pins                   200     147.4   104.1   81.9
Clock-tree pins             60      49.7    33.1    29.2
==========================  ======  ======  ======  ======

At SS and TT the worst clock pin is the input of the core_clk input buffer,
whose slew comes from the BUFx2 drive at the clock port. At the register
clock pins sign-off read at most 27.9 ps at TT.

3.2 Insertion delay and the budget reference
--------------------------------------------

The port budgets are input and output delays counted from the mean clock
arrival at the block's port registers, not from the clock pin. The
constraint files take that reference from ``at_mean_arrival``, a procedure
of the sign-off installation, which picks at each corner the register whose
clock arrives nearest the mean once the clock tree is built. The arrivals of
the final layout are given in the following table, in ps after the edge at
the clock pin. The means come from the sign-off clock figures of run try6,
and the range of the port registers from the project's clock report
(``make check-clocks``), which covers SS and FF.

==========  ======  ===============  ================  ====================
Clock       Corner  All registers,   Port registers,   Port registers,
                    mean             mean              range
==========  ======  ===============  ================  ====================
core_clk    SS      278.1            278.1             275.3 to 279.7
core_clk    TT      202.2            202.2             not measured
core_clk    FF      159.4            159.4             156.7 to 161.3
hclk        SS      133.0            133.0             131.8 to 133.2
hclk        TT      97.7             97.7              not measured
hclk        FF      77.6             77.6              76.3 to 78.1
==========  ======  ===============  ================  ====================

core_clk has 405 port registers and hclk 142 in the functional mode. An SoC
register that launches into a stream or AHB input of the block, or captures
from one of its outputs, should be clocked at the arrival at the block's
clock pin plus the port-register mean of its corner. The path between that
register and the pin then has the budget of the interface. The minimum
delays are zero from the same reference. An input must therefore not change
before that edge. An output of the block does not change before it either,
and the outside path must cover the hold time of the register that captures
it.

Sign-off reads each mode's constraints in one session a mode and corner,
so the reference register differs by corner. From release 1.8 the views of
every level carry one SDC file a mode and corner (section 16), written by
the timer from the routed layout with that corner's Liberty alone: every
port delay names the clock pin of the register that sign-off found at that
corner, with ``-clock CLK -reference_pin PIN``, and nothing in the files is
sourced. A top that times the block at SS with ``sod_top_SS.lib`` reads
``sod_top_func_SS.sdc`` (and ``sod_top_shift_SS.sdc`` for the shift mode),
and so on at TT and FF. A top that counts from the clock pin instead uses
``-clock CLK`` alone, with the mean of the table above added to every input
delay and subtracted from every output delay, the minimum delays included.
The reference registers of release 1.0's layout, which its files name, are
given in the following table; they are the same in both modes.

==========  ======  ========================================================
Clock       Corner  Reference register (its CLK pin)
==========  ======  ========================================================
core_clk    SS      ``u_stream_input.join_state[119]$_DFF_P_``
core_clk    TT      ``u_mixture_path.u_persistence.state_q[43]$_DFF_P_``
core_clk    FF      ``u_line_buffer.u_queue1.entry1[23]$_DFFE_PP_``
hclk        SS      ``u_settings_sync.committed[47]$_DFFE_PP_``
hclk        TT      ``u_ahb_slave.error_q[2]$_SDFF_PP0_``
hclk        FF      ``u_settings_sync.committed[36]$_DFFE_PP_``
==========  ======  ========================================================

Releases 1.0 and 1.1 handed off copies of the constraint files, which
source the sign-off installation's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, so a top that read them stopped at that line. Releases
1.2 to 1.7 handed off one written file a mode, from one session with the
three corners loaded, whose reference pins match sign-off's at one corner
at most. Release 1.8's files replace both.

4. Resets
=========

Both resets are active low and may be asserted asynchronously. Each passes a
two-flop synchronizer of its own domain, and the logic uses only the
synchronized reset. Assertion passes the synchronizer too, because the scan
flops have no asynchronous clear. Both clocks must therefore run for the
whole length of each reset, and the SoC must not stop either clock while a
reset is asserted. Outside a reset either clock may stop, and a transfer
between the clocks then waits until it runs again. The core keeps running
while hclk is stopped and the status catches up afterwards, and a COMMIT
stays busy while core_clk is stopped. Either reset may be asserted alone, or
both together in either order, and they may be released in either order.

The minimum lengths are given in the following table. They cover each
reset's own synchronizer, the other domain's view of it and the return of an
open settings transfer to idle (Chautauqua-SOD block specification,
section 9).

============  ==========  ====================  =============================
Reset         Domain      Minimum length        Clocks
============  ==========  ====================  =============================
core_rst_n    core_clk    16 core_clk cycles    core_clk and hclk running
hresetn       hclk        8 hclk cycles         core_clk and hclk running
============  ==========  ====================  =============================

No port accepts a transfer while the logic behind it is in reset. What the
ports show during and after each reset is given in the following table.

============  ==================================  =============================
Reset         While asserted                      After release
============  ==================================  =============================
core_rst_n    From the fourth rising core_clk     Each input drops beats up to
              edge with the pin low, every        its next frame start
              stream tready and tvalid is low.    (tuser[0] = 1). Both inputs
              A beat offered before that edge     stay not ready until the hclk
              stays offered until then.           side has sent the committed
                                                  set again. A frame cut by the
                                                  reset ends early on each
                                                  output.
hresetn       ahb_hreadyout is high, except in    The registers hold their
              the first cycle of an ERROR         reset values. The core keeps
              response. Every selected transfer   running on its active
              gets the two-cycle ERROR response,  settings.
              also in the synchronizer's release
              cycles after the pin rises.
============  ==================================  =============================

With test_mode = 1 the raw pins replace the synchronized resets and act at
the first rising edge. In the functional mode both reset pins are bounded to
one period of their clock and carry no hold check, so the SoC may drive them
from any clock or from an asynchronous source.

5. Register programming
=======================

The register map, the access rules and the outcome of requests that meet are
specified in Chautauqua-SOD interface, sections 3 and 4. The slave takes
single 32-bit transfers on word addresses with no wait states, and a transfer
of another size or to an unaligned address gets ERROR and changes nothing.

Firmware programs a set of settings in the order given in the following
table.

====  ======================================  ================================
Step  Transfer                                Purpose
====  ======================================  ================================
1     read ID (0x000)                         expect 0x50D0_0001
2     write GEOMETRY, RATES, MATCH,           stage the set
      BACKGROUND, PERSISTENCE and EDGE
      (0x020 to 0x034)
3     write COMMIT (0x008) with bit 0 set     copy the staged registers into
                                              the committed set and send it
                                              to the core
4     read STATUS (0x004) until bit 1 is      the core has captured the set
      clear
====  ======================================  ================================

STATUS bit 1 reads as set from the transfer right after the COMMIT write, so
the poll may start at once. The staged registers must not be written while
bit 1 is set. COMMIT sends the whole staged set, including registers that
were not written since the last commit. Values outside a field's range are
stored as the nearest value in range and read back so.

The core uses a set from its first frame start after it has captured the
set. A set whose poll ended before the first beat of a frame was offered is
therefore in force for the whole of that frame, and settings do not change
within a frame.

ERROR (0x00C) holds sticky flags of framing mismatches and is cleared by
writing 1 to a bit. FRAME_COUNT (0x010) counts completed frames. Both reach
hclk within two round trips of the status handshake, each about 17 core_clk
cycles. STATUS bit 0 shows that the core is in reset.

After a core reset no write is needed, because the hclk side sends the
committed set again. An hclk reset returns the committed set to its defaults
(unless a transfer to the core was open), while the core keeps running on its
active set. Firmware should therefore program and commit its set again after
an hclk reset, or a later core reset brings the core up on the defaults.
A transfer started in the first two hclk cycles after hresetn rises gets
ERROR, one in the third may get either response, and one from the fourth on
gets OKAY. Firmware should therefore wait four hclk cycles after the release
or repeat a transfer that got ERROR.

6. Scan
=======

Every flop is a mux-D scan flop (SDFH), and there are 16 chains. They are
stitched again after the clock tree is built, along the tree, so that each
flop takes its scan input from a flop on its own or a sibling clock leaf.
Chain n runs from scan_in[n] to scan_out[n]. No chain crosses between the
clock domains, and none ends on the first stage of a synchronizer. The SRAMs
are not on the chains, and the block contains no memory self-test. The
chains of the final layout, as the scan description of the hand-off views
traces them, are listed in the following table.

==========  ==========  =====================  ==============================
Chains      Domain      Flops                  Data inverted at scan_out
==========  ==========  =====================  ==============================
0 to 8      core_clk    431 each               yes
9 to 13     core_clk    430 each               no
14 and 15   hclk        132 each               no
==========  ==========  =====================  ==============================

That gives 6,293 scan flops, 6,029 on core_clk and 264 on hclk. The SDFH
output is inverted, so a chain of odd length inverts the data shifted through
it. At 100 MHz the longest chain loads in 4.31 us.

The settings of the pins for scan shift are given in the following table.

==================  =========================================================
Pin                 Shift
==================  =========================================================
scan_en             1
test_mode           1
core_clk, hclk      10 ns (100 MHz) each, independent of each other
core_rst_n          1
hresetn             1
scan_in             input delay of at most 4.0 ns
scan_out            output delay of at most 4.0 ns
==================  =========================================================

With scan_en high each scan flop loads SI and the clock gates are open,
because they take scan_en as their test enable. test_mode = 1 makes the
raw reset pins the resets of the logic, in place of the synchronizers. The
tester budget of 4.0 ns (40% of the shift period) applies to all ports in
shift and counts from the mean clock arrival at the port registers, as in the
functional mode. The shift simulation holds both reset pins high.

The shift results of the final layout are given in the following table.

=================================  ===========================================
Result                             Final layout
=================================  ===========================================
Setup slack, shift, SS             +5.02 ns (hresetn to a settings register,
                                   run try6)
Hold slack, shift, FF              +6.6 ps at an SRAM data input (run try6).
                                   The scan_in paths hold by +13.9 ps
                                   (Worst paths of the final layout,
                                   section 2).
Shift simulation                   not yet run on this netlist. The release
                                   run runs ``make scan-sim`` on it.
=================================  ===========================================

Capture (scan_en = 0 with test_mode = 1) is not a mode of the sign-off. Its
data paths are those of the functional mode, and the raw reset paths that
test_mode selects are timed only in shift. The release contains no test
patterns.

7. Power
========

7.1 Grid and supply pins
------------------------

The block has one supply, VDD, with VSS as its return. Its grid has M1 and M2
rails, M5 and M6 straps on a 5.4 um pitch that also reach the SRAM supply
pins on M4, M7 straps on a 10.8 um pitch, and a mesh of 1.6 um straps on an
8 um pitch for each rail on M8 (east to west) and M9 (north to south). VDD
and VSS straps alternate 4 um apart on both mesh layers. Signals of the block
use M1 to M7.

M8 and M9 over the whole block belong to the block. The SoC routes no signal
and no other grid over the block on these layers, and feeds the mesh from
its bumps. The supply pins are the M9 straps, running from y = 2.15 um to
y = 127.45 um on an 8 um pitch for each rail. There are 21 VDD straps from
x = 10.16 um to 170.16 um and 22 VSS straps from x = 5.36 um to 174.16 um.
The abstract adds the M8 straps to these pins.

7.2 Bump feed
-------------

The static drop of the block was measured with the SoC feeding it from
flip-chip bumps on a 40 um pitch for each rail, the VSS array offset from the
VDD array by 20 um in x and in y. The VDD rows lie 10 um below the centre of
the south macro row and the VSS rows 10 um above it, and the VDD array starts
midway between the first two VDD straps. Each 16 um pad thus spans two
straps of its rail. Each bump is modelled as the M9 straps of its rail under
its pad, fed at points 4 um apart, and these points are the power sources of
the analysis. This feed is the integration assumption of the block. Another
bump pattern needs the drop to be analysed again.

The bump centres are given in the following table, from the south-west corner
of the die.

====  ==============================  ======================  =====  ======
Rail  x (um)                          y (um)                  Bumps  Points
====  ==============================  ======================  =====  ======
VDD   14.16, 54.16, 94.16, 134.16,    13.16, 53.16, 93.16     15     135
      174.16
VSS   34.16, 74.16, 114.16, 154.16    33.16, 73.16, 113.16    12     120
====  ==============================  ======================  =====  ======

7.3 Power and drop per rail
---------------------------

Power was taken in run try6 on the sustained testbench run (30.5 us at one
pixel per cycle) on the final netlist at TT in the functional mode. Activity
comes from a simulation without cell delays, which leaves glitch power out.
Each SRAM is taken at 3 mW at full access rate, the assumption of the
sign-off limits, which sign-off adds to the power that the SRAM's Liberty
view gives. The SRAM figures are estimates, because the SRAM view is typical
only. The drop is static, with ideal sources at the bumps, against a 0.70 V
supply. The results are given in the following table.

====  ===============  =================  =====================================
Rail  Power            Static drop        Worst point
====  ===============  =================  =====================================
VDD   81.6 mW          1.08% (7.56 mV)    u_line_buffer.u_store0_bank1.u_macro
                                          at (76.3, 106.6) um
VSS   return of VDD    1.09% (7.64 mV)    u_line_buffer.u_store1_bank2.u_macro
                                          at (95.0, 22.9) um
====  ===============  =================  =====================================

The power of run try6 splits as given in the following table.

==============================================  ==========
Group                                           Power (mW)
==============================================  ==========
SRAMs, 3 mW each from the limits                33.0
SRAMs, from their Liberty view                  32.4
Sequential cells                                9.9
Clock tree                                      3.6
Combinational cells                             2.7
Total                                           81.6
Of which leakage                                1.5
==============================================  ==========

The drop limit of the block is 3% per rail with ideal bumps. The drop of the
SoC grid up to the bumps adds to that of the block, and the two must fit
within the drop budget of the SoC.

8. Hand-off views
=================

``make views`` writes the hand-off views of the routed layout into
``build/sod/views/``, and ``make`` builds them after the GDS. They are listed
in the following table.

=========================  ===================================================
View                       Content
=========================  ===================================================
Abstract LEF               outline, signal pins on M4 and M5, supply pins on
                           M8 and M9, and obstructions over the block on
                           each layer that it uses
Liberty, SS, TT and FF     timing model of the routed block, one file a
                           corner, written from the routed database and its
                           parasitics
Netlist                    the final netlist, with the physical cells (taps
                           and fill) for layout checks and without them for
                           simulation and timing
SPEF                       parasitics of the routed block, one file for all
                           corners because ASAP7 has one set of extraction
                           rules
DEF                        the routed layout
GDS                        the merged layout
SDC                        the constraints of each mode (func and shift) at
                           each corner (SS, TT and FF), six files written
                           from the routed layout that source nothing
                           (section 16)
Scan description           each chain with its domain, scan_in, scan_out,
                           length and inversion
Manifest                   each file of the views with its SHA-256
=========================  ===================================================

The views of the final layout were written by the build of the flow of
commit 06c2473, and its manifest (``sod_top.sha256``) checks with
``sha256sum -c``. The abstract and the three Liberty files are also kept in
``views/`` of the repository. They equal the files of the manifest, and the
sign-off check of rebuilt views passed on them in run record2. A second
build of the same layout repeated every view but the GDS, which records the
time of its merge. From release 1.8 the six SDC files of section 16 take
the place of the copies of the constraint files in the views and their
manifest.

9. Known limitations
====================

9.1 SRAM views
--------------

The fakeram_256x64 view has a typical timing corner only. The slow and fast
analyses both use it, with a 10% derate in place of the usual 5%. Figures on
the SRAM paths and the SRAM power are therefore estimates. The platform has
no SRAM layout, and the GDS holds the SRAM as a cell with only the outline
and pins of its LEF. The SoC merges the layout of the memory release in its
place. Sign-off took the SRAM as a black box in DRC and LVS. ASAP7 has no
LVS deck. The metal and vias of the GDS were traced to the cell pins instead,
and no device was extracted.

9.2 Sampled DRC
---------------

Each sign-off run applies the DRC deck to 47 of the die's 234 windows. The
draws of runs try6 and record2 on the final layout were clean. The count of
further draws on this layout is given in the run record *DRC windows drawn
on the final layout*. The rest of the die has not been checked, and the
full-chip DRC of the SoC is the first to cover it. The 38,569 markers in the
15 rules that stock blocks also break are not judged.

9.3 Hold margin at FF
---------------------

The worst hold slacks of run try6 are given in the following table. At SS
and TT the worst path of both modes ends on the SI pin of a mixture register
(``u_mixture_path.u_long_term.e2_dither[3]``). At FF it ends on data input
``wd_in[28]`` of ``u_line_buffer.u_store0_bank4.u_macro``, so that figure
rests on the typical-only SRAM view and is an estimate.

=======  ==========  ==========  ==========
Mode     SS (ps)     TT (ps)     FF (ps)
=======  ==========  ==========  ==========
func     +23.5       +13.5       +6.6
shift    +23.5       +13.5       +6.6
=======  ==========  ==========  ==========

A flat analysis at the top can read hold inside a block a few ps worse than
the block alone. Hold at the SoC level should therefore be timed flat with
the block's netlist and SPEF, and a miss inside the block goes back to the
block for repair.

9.4 Exceptions missing from the timing models
---------------------------------------------

The Liberty views are written from the routed database with the functional
constraints, and exceptions given with -through or -to are not carried into
them. In this block these are the bounds and hold false paths to scan_out and
those of the paths between core_clk and hclk. Where such a path reaches a
port, the views time it as an ordinary path and can be tighter than the
block. Shift-mode timing and these paths need the netlist, the SPEF and the
SDC of the mode and corner (section 16).

9.5 Test modes
--------------

Capture with scan_en = 0 and test_mode = 1 is not a sign-off mode
(section 6). The testbench runs test_mode only with scan_en low.

9.6 Blob grouping
-----------------

The block reports per-tile edge sums and counts. Grouping tiles into blobs,
and separating left objects from removed ones and ghosts, is done by the
firmware, outside the block.

9.7 Power feed
--------------

The bump feed of section 7.2 is an assumption, not a measured SoC grid.
Current density in the grid has not been judged, because ASAP7 gives no
limit.

10. Revision 1.1
================

Revision 1.1 (level ``sod_eco1``) is the same block with one firmware option
more and a new ID. Its pins, pin order, outline and LEF are those of release
1.0, and its views are in ``views/rev1.1``. What changes for the integration
is listed in the following table.

==================  ==========================================================
Item                Change in revision 1.1
==================  ==========================================================
ID                  reads 0x50D0_0002, so step 1 of section 5 expects
                    0x50D0_0002 on this revision
PERSISTENCE         bit 12 occlusion_hold (RW, reset 0) holds the
                    persistence count of pixels that match no mode; it is
                    written before COMMIT with the other fields and is in
                    force from the next frame start (interface section 3.1)
Scan chains         chain 3 holds 433 flops (inverting), chains 14 and 15
                    hold 133 each and now invert at scan_out; 6,297 scan
                    flops, 6,031 on core_clk and 266 on hclk; the longest
                    chain loads in 4.33 us at 100 MHz
Port registers      143 on hclk (the option's staging register loads from
                    ahb_hwdata[12]); spread 2.6 ps at SS
Timing models       views/rev1.1/sod_top_{SS,TT,FF}.lib, written from the
                    revision's layout as for 1.0, one corner a session;
                    the top must read these in place of 1.0's
Power, drop         81.6 mW on the sustained workload, 1.09% static drop
==================  ==========================================================

Firmware that must run on both revisions reads the ID first and writes bit
12 only on revision 1.1, although release 1.0 ignores the bit. Every
limitation of section 9 applies to the revision as well.


11. Speed grade 1.10 GHz
========================

The 1.10 GHz grade (level ``sod_1g10``, specification section 18) has the
function, registers and ID of revision 1.1 and drops into the same place:
its pins, pin order, outline, macro placement, power grid and LEF are those
of release 1.0 (the grade's abstract equals ``views/sod_top.lef``). What
changes for the integration is listed in the following table.

==================  ==========================================================
Item                Change in the 1.10 GHz grade
==================  ==========================================================
core_clk            909.0 ps with 27.27 ps of setup uncertainty; hclk, the
                    port budgets in ps and the shift mode as for 1.0
                    (interface section 1.1)
Clock insertion     core_clk 269.0 ps at SS and 156.3 ps at FF from the
                    pin to the mean register, hclk 121.9 and 70.0 ps; the
                    port budgets count from the register nearest that mean
Timing models       views/1g10/sod_top_{SS,TT,FF}.lib, written from the
                    grade's layout one corner a session; the top must read
                    these for this grade
SDC                 the six SDC files of section 16, one a mode and
                    corner, written from the grade's routed layout, with
                    the reference pin of every port delay named, so
                    nothing is sourced from outside the views
Scan chains         6,297 scan flops in 16 chains: chains 0 to 10 hold
                    431 flops and invert, 11 to 13 hold 430 and do not,
                    14 and 15 (hclk) hold 133 and invert; the chains differ
                    from those of 1.0 and 1.1, so test patterns are the
                    grade's own
Power, drop         86.3 mW on the sustained workload at 1.10 GHz, 1.15%
                    static drop
Resets              the minimum lengths of section 4 (16 core_clk and
                    8 hclk cycles) hold at the grade's clock ratio
                    (specification section 18.4)
==================  ==========================================================

Firmware written for revision 1.1 runs unchanged on the grade. Every
limitation of section 9 applies to the grade as well.

12. Low-power implementation
============================

The low-power implementation (level ``sod_lp``, specification section 19)
has the function, registers and ID of revision 1.1 and drops into the same
place: its pins, pin order, outline, macro placement, power grid and LEF are
those of release 1.0 (the level's abstract equals ``views/sod_top.lef``).
What changes for the integration is listed in the following table.

==================  ==========================================================
Item                Change in the low-power implementation
==================  ==========================================================
Clocks              core_clk 961.5 ps, hclk 2.5 ns, the port budgets and the
                    shift mode as for 1.0 (interface section 1.2)
Clock gates         each SRAM macro's clock is gated by its ce in the
                    functional mode, and fifteen register groups are gated
                    by their loads; scan_en = 1 opens every gate, so shift
                    clocks every flop and macro
Clock insertion     core_clk 301.4 ps at SS and 174.3 ps at FF from the pin
                    to the mean register, hclk 167.7 and 96.0 ps; the port
                    budgets count from the register nearest that mean
Timing models       views/lp/sod_top_{SS,TT,FF}.lib, written from the level's
                    layout one corner a session; the top must read these
                    for this level
SDC                 the six SDC files of section 16, one a mode and
                    corner, written from the level's routed layout, with
                    the reference pin of every port delay named
Scan chains         6,297 scan flops in 16 chains of the lengths of the
                    grade (431, 430 and 133 flops), in the level's own order,
                    so test patterns are the level's own
Power, drop         51.29 mW on the sustained workload, with the limits'
                    3 mW a macro, against 81.59 mW for 1.0; 0.63% static
                    drop
Hold                +6.2 ps at FF inside the block, with hold repaired to
                    5 ps on global routes for the level above
==================  ==========================================================

Firmware written for revision 1.1 runs unchanged on the level. A capture
cycle in test mode (scan_en = 0) clocks a gated group only when its enable
is high, as in function. Every limitation of section 9 applies to the level
as well.

13. Revision 1.4
================

Revision 1.4 (level ``sod_eco2``, release 1.4, specification section 20)
is release 1.3's layout changed in the metal layers alone. Every cell, the
fill included, keeps its master, place and orientation, and the change is
wired from ten spare cells. The pins, pin order, outline, macro placement,
power grid, clock tree and LEF are those of release 1.3 (the level's
abstract equals ``views/sod_top.lef``). What the SoC sees is listed in the
following table.

==================  ==========================================================
Item                Revision 1.4
==================  ==========================================================
Firmware            ID 0x50D0_0003; PERSISTENCE.static_threshold 0 turns
                    static marking off (interface section 3.2); every other
                    register as revision 1.1
Masks               M1 to M5 and V1 to V4 change; V5 to M9 and every base
                    layer are release 1.3's
Clocks, budgets     as release 1.3: core_clk 961.5 ps, hclk 2.5 ns, shift
                    10 ns, the same port budgets and insertion delays
Timing models       views/eco2/sod_top_{SS,TT,FF}.lib, written from the
                    revision's layout one corner a session, with the pins
                    and arcs of release 1.3's
SDC                 the six SDC files of section 16, one a mode and
                    corner, written from the level's routed layout
Scan chains         release 1.3's chains and order; its test patterns stand
Power, drop         as release 1.3 (the level's sign-off figures are in the
                    release notes)
==================  ==========================================================

Firmware that must run on both revisions reads the ID before it writes a
threshold of 0, since release 1.3 marks every pixel static at 0.

14. Derivative for a tall slot
==============================

The derivative (level ``sod_tall``, release 1.5, specification section 21)
has revision 1.4's function, registers, ID (0x50D0_0003), port budgets,
latencies and throughput, in a die of 129.60 by 179.55 um for a slot about
1.4 times taller than wide. Its outline, pins, macro placement, power grid,
clock tree, scan chains and LEF are its own and differ from release 1.3's,
so the SoC takes its own views (``views/tall``). What the SoC sees is listed
in the following table.

==================  ==========================================================
Item                Derivative for a tall slot
==================  ==========================================================
Outline             129.60 x 179.55 um (23,269.7 um2), core 125.28 x 175.23
                    um at a 2.16 um margin; abstract views/tall/sod_top.lef
Pin map             south edge on M5: state_in x 30.4 to 60.5 um, luma_in
                    61.4 to 63.2 um, state_out 85.1 to 120.0 um; north
                    edge on M5: class_out x 49.9 to 51.8 um, tile_out 84.4
                    to 109.2 um; west edge on M4: AHB-Lite, hclk and
                    hresetn, y 91.2 to 120.0 um; east edge on M4: core_clk
                    (y 92.9 um), core_rst_n, scan_en, test_mode, scan_in
                    and scan_out, y 91.2 to 120.1 um
Supply pins         M9 straps from y = 2.15 to 177.40 um on an 8 um pitch
                    for each rail: 15 VDD straps from x = 10.16 to 122.16
                    um and 16 VSS straps from x = 6.16 to 126.16 um, with
                    the M8 straps; M8 and M9 over the block are the block's
Bump assumption     the bump arrays of section 7.2 on the SoC's grid from
                    the die's south-west corner: VDD at x 14.16, 54.16 and
                    94.16 um and y 13.16, 53.16, 93.16, 133.16 and 173.16
                    um (15 bumps), VSS at x 34.16, 74.16 and 114.16 um and
                    y 33.16, 73.16, 113.16 and 153.16 um (12 bumps), a row
                    of each rail over each macro row; 0.63% static drop
Clocks, budgets     core_clk 961.5 ps, hclk 2.5 ns, shift 10 ns, the port
                    budgets of release 1.3
Clock insertion     core_clk 312.2 ps at SS and 181.9 ps at FF from the pin
                    to the mean register, hclk 143.6 and 81.2 ps; the port
                    budgets count from the register nearest that mean
Timing models       views/tall/sod_top_{SS,TT,FF}.lib, written from the
                    level's layout one corner a session
SDC                 the six SDC files of section 16, one a mode and
                    corner, written from the level's routed layout, with
                    the reference pin of every port delay
Scan chains         6,297 scan flops in 16 chains (431, 430 and 133 flops),
                    restitched along the level's tree, so the chains, the
                    scan description and the test patterns are the level's
                    own and not release 1.3's
Power, drop         51.55 mW on the sustained workload with 3 mW a macro,
                    0.63% static drop (VDD), 0.62% (VSS)
Hold                +7.4 ps at FF inside the block, with hold repaired to
                    8 ps on global routes at the ends under it, for the
                    level above
==================  ==========================================================

The block expects the video DMA and the camera interface below it and the
vision DSP above it, so the state and luma streams enter from the south and
the class and tile streams leave to the north. Every limitation of section 9
applies to the level as well, and a bump grid other than the one above needs
the drop to be analysed again.

15. Derivative with 1,920-pixel line stores
===========================================

The derivative (level ``sod_hd``, releases 1.6 and 1.7, specification
section 22) has revision 1.4's ports, port budgets, latencies and throughput, takes
lines of at most 1,920 pixels and carries the ID 0x50D1_0003 (interface
section 3.3). It uses eleven fakeram7_128x64 macros in a die of 149.472 by
108.000 um, with release 1.0's pin edges and order. Its outline, macro
placement, power grid, clock tree, scan chains and LEF are its own and
differ from release 1.3's, so the SoC takes its own views (``views/hd``).
Release 1.7 is a new layout of the same function, outline, pins, LEF and
scan chains, with its own timing models; the SoC takes 1.7's Liberty views
in place of 1.6's. What the SoC sees of release 1.7 is listed in the
following table.

==================  ==========================================================
Item                1,920-pixel derivative
==================  ==========================================================
Outline             149.472 x 108.000 um (16,143.0 um2), core 145.152 x
                    103.680 um at a 2.16 um margin; abstract
                    views/hd/sod_top.lef
Pin map             west edge on M4: state_out y 11.3 to 47.4 um, luma_in
                    57.5 to 59.3 um, state_in 60.5 to 83.5 um; east edge on
                    M4: tile_out y 42.0 to 66.1 um, class_out 70.5 to 73.6
                    um; north edge on M5: AHB-Lite, hclk and hresetn, x 4.2
                    to 30.6 um; south edge on M5: scan_in x 4.2 to 5.7 um,
                    scan_en, core_clk (x 21.9 um), scan_out, test_mode and
                    core_rst_n, up to x 30.6 um
Macros              eleven fakeram7_128x64 (16.72 x 21.6 um) inside the
                    block; the kit's Verilog is an empty stub, so the SoC's
                    simulations take the level's model
                    (``tb/models/fakeram7_128x64.v`` of the level's copy)
Supply pins         M9 straps from y = 2.15 to 105.85 um on an 8 um pitch
                    for each rail: 18 VDD straps from x = 10.16 to 146.16
                    um and 18 VSS straps from x = 6.16 to 142.16 um, with
                    the M8 straps; M8 and M9 over the block are the block's
Bump assumption     the bump arrays of section 7.2 on the SoC's grid from
                    the die's south-west corner: VDD at x 14.16, 54.16,
                    94.16 and 134.16 um and y 13.16, 53.16 and 93.16 um (12
                    bumps), VSS at x 34.16, 74.16 and 114.16 um and y 33.16
                    and 73.16 um (6 bumps); a VDD row lies over each line
                    store and no VSS row over either (DR-64)
Clocks, budgets     core_clk 961.5 ps, hclk 2.5 ns, shift 10 ns, the port
                    budgets of release 1.3
Clock insertion     core_clk 291.5 ps at SS and 169.3 ps at FF from the pin
                    to the mean register, hclk 168.6 and 96.9 ps (release
                    1.6: 290.4 and 168.7 ps, hclk 169.0 and 97.2 ps); the
                    port budgets count from the register nearest that
                    mean
Timing models       views/hd/sod_top_{SS,TT,FF}.lib, written from release
                    1.7's layout one corner a session
SDC                 the six SDC files of section 16, one a mode and
                    corner, written from the level's routed layout, with
                    the reference pin of every port delay
Scan chains         6,301 scan flops in 16 chains (432, 431 and 133 flops),
                    restitched along the level's tree, so the chains, the
                    scan description and the test patterns are the level's
                    own and not release 1.3's
ID fields           variant 0x50D1 (1,920-pixel line stores), revision 3;
                    firmware gates static_threshold 0 on the revision field
Power, drop         51.15 mW on the sustained workload with 3 mW a macro,
                    static drop 0.85% (VDD) and 1.39% (VSS) (release 1.10)
Hold                +7.2 ps (func and shift) at FF inside the block
                    (release 1.10; release 1.7: +0.5 ps in shift at
                    scan_in[8]), with hold repaired to 8 ps on global
                    routes at the ends under it and the scan inputs and
                    reset pins padded to 30 ps of shift hold, for the
                    level above
==================  ==========================================================

The block expects the state and luma streams from the west, the class and
tile streams to the east and AHB-Lite from the north, as release 1.0 does,
on a die 30 um narrower and 21.6 um lower. Its outline, LEF and scan chains
differ from release 1.3's, and its timing models have the same pins and
arcs. Every limitation of section 9 applies to the level as well, and a bump
grid other than the one above needs the drop to be analysed again.

16. Hand-off constraints by mode and corner
===========================================

16.1 Files
----------

From release 1.8 the views of every level (``build/LEVEL/views/`` of the
build, with ``sod`` in ``build/sod/views/``) carry six SDC files, one a
mode and corner, in place of the earlier copies of the constraint files or
the one written file a mode. Each is written by the timer from the level's
routed layout and the views' SPEF, in a session with that corner's Liberty
alone and the clock tree marked built (``flow/view_sdc.tcl``), so that each
port delay names, with ``-reference_pin``, the register that sign-off found
nearest the mean clock arrival at that corner. They source nothing, and
give times in ps and capacitances in fF, the units of the kit's Liberty. A
top reads them as listed in the following table.

========================  =====  ======  ===================================
File                      Mode   Corner  Read with
========================  =====  ======  ===================================
``sod_top_func_SS.sdc``   func   SS      ``sod_top_SS.lib``, or the netlist
                                         and SPEF with the SS cell Liberty
``sod_top_func_TT.sdc``   func   TT      ``sod_top_TT.lib``, or the netlist
                                         and SPEF at TT
``sod_top_func_FF.sdc``   func   FF      ``sod_top_FF.lib``, or the netlist
                                         and SPEF at FF
``sod_top_shift_SS.sdc``  shift  SS      the netlist and SPEF at SS; the
                                         timing models hold the functional
                                         mode only
``sod_top_shift_TT.sdc``  shift  TT      the netlist and SPEF at TT
``sod_top_shift_FF.sdc``  shift  FF      the netlist and SPEF at FF
========================  =====  ======  ===================================

A file names registers of its own level's layout, so it goes only with that
level's views. The clocks, uncertainties, case analysis, port drive and
load, derates, transition limits and exceptions are those of the mode's
constraints as sign-off read them.

16.2 Clock gates in the shift mode
----------------------------------

The block's clock gates (ICG cells) have their SE pins held at 1 in the
shift mode. With the kit's Liberty as it stands, whose falling CLK-to-GCLK
arc carries the condition "(ENA) + (!ENA * SE)", the timer passes no rising
edge through such a gate: on release 1.0's layout, with
``sod_top_shift_SS.sdc``, ``check_setup`` gave 8,511 unconstrained
endpoints, the registers behind the gates among them. With that condition
left out of the arc it gave none (``make shift-unconstrained``, run on the
build folder of release 1.8's ``make signoff``). The hand-off sessions therefore read the
sequential cells from copies of the kit's Liberty without it
(``flow/icg_liberty.py``; ``make build/kit_icg/sha256`` writes them), and a
top that times the shift mode should do the same or its gated registers go
untimed. The functional mode is not affected: there SE is held at 0 and the
condition depends on ENA. The shift files of releases 1.2 to 1.7 were
written with the kit's Liberty as it stands, so their reference pins were
chosen among the registers outside the gates.

16.3 Check against sign-off
---------------------------

``make signoff`` runs ``make handoff-check`` (``flow/handoff.mk``) after
each level's sign-off run. For each of the six files it holds every port
delay to sign-off's record of the constraints read at the same mode and
corner (``build/signoff/LEVEL/timing/MODE/CORNER/effective.sdc``): the same
clock, reference pin and value, none missing or extra, at SS, TT and FF.
It holds every delay value to the budget of its interface (625, 430 and
385 ps on core_clk, 1.25 ns on hclk, 4.0 ns in shift, every minimum 0).
Then it reads each file in a timing session of the routed layout with the
views' SPEF, one session a file, and takes each interface group's worst
setup and hold slack: in the functional mode the groups of the functional
constraints (state, luma, class and tile, and AHB, each in and out), in
shift each shift clock's inputs and outputs. The check fails on a negative
slack under a file, and on a difference of over 1 ps from sign-off's figure
of the same group, which is the least slack of the endpoint rows of
sign-off's record that start at one of the group's inputs or end at one of
its outputs, read from the session's rows in the same way. It fails as a
check that cannot run on a missing file or record, a group with fewer
ports than its interface, a routed net that the SPEF leaves unannotated or
partly annotated, a session that did not end, any warning or error of a
session, and a table without every mode, corner and group.

The worst slacks under the hand-off files are given in the following
table, in ps, with the largest difference from sign-off's figure of the
same group at any of the three corners. The table is ``build/handoff_slack.rst``
of release 1.11's ``make signoff`` in a clean clone of ed7f5ea, written by
``make handoff-table`` from the seven levels' checks, which all passed. Every
group's figure equals sign-off's to 0.01 ps at every corner, and no group's
worst slack is below +6.5 ps.

.. include:: handoff_slack.rst

16.4 Manifest lines
-------------------

Each level's views manifest (``sod_top.sha256``) lists the six files in
place of the copies of ``sod_common.sdc``, ``sod_func.sdc`` and
``sod_shift.sdc`` (``sod``, ``sod_eco1``) or of ``sod_top_func.sdc`` and
``sod_top_shift.sdc`` (the other levels). Their lines, from release 1.11's
``make signoff``, are the following::

    sod:
        0219b9fd9c9a40d472569b1436c9f8613b15a17d791ed2900c69a10093e8e12b  sod_top_shift_FF.sdc
        5281f3800318ee0dfe07ed64ade002c72fa786443f0bc6f32809fad3760189ac  sod_top_shift_TT.sdc
        80d6795b3a1c602b3f6de14f09f90e6810942abc47e7b4b25489fc731630f000  sod_top_func_SS.sdc
        900ec140c1de75e9915f2406ea36df48f7b0b324d6b1a71293e2a222007981e5  sod_top_func_FF.sdc
        c01050063bae84bedd14452b4e8966f2318f32c68a92eda829f1b0e8c43249ff  sod_top_shift_SS.sdc
        e5fc12b9d1b8e2790cae66afedc592e3a766f6352172e298b97a7f82aebee8b0  sod_top_func_TT.sdc
    sod_eco1:
        2884ec9aba9cf792ca8ef792560d33b3a30cf53513f38193fae814f74da35213  sod_top_shift_FF.sdc
        81f063a9870e5413f3c6afdd7f1b27a7b865e781c3fc9ab319510a2df123d0d1  sod_top_func_TT.sdc
        83baa05a422247f407ba240234d124fde1cf19d4a029164fe9ea14d008019135  sod_top_shift_SS.sdc
        a3639d7f14e3dab7f8a341b19594b1c4b05c6c43d59894726d0033b881166e16  sod_top_func_FF.sdc
        befe26e747aae124d1238dd1a0bcd9402c705b9f1a972e108f5dae95cd23cab8  sod_top_shift_TT.sdc
        e56ffb1ffdb4ecda248a8bd48c417b5853b7bb33239f4a9968984fb73f713a1d  sod_top_func_SS.sdc
    sod_1g10:
        028f6c5982a0fe40f4dbeb81ff9ecfe958c3bd95eac40f6f467a1e67f04cc318  sod_top_func_SS.sdc
        08e8cc81af253e63f0e0f5c267f82080183b31b6e0d9d31ce025d4a066fc1920  sod_top_shift_SS.sdc
        18ab51a72899f7b8c6989b4a937b7a9077103e0c8151a086b80aa0ed90d5ee7b  sod_top_shift_TT.sdc
        443187659c9de4392724c83779380344a7537d90dd8035760c974871f2c2a9da  sod_top_func_TT.sdc
        452f1a864f7fc1a916c1e8b4d142d4d530e4cd3787ae3c354db08b5eafa5a9d2  sod_top_func_FF.sdc
        4af57621d984ef64d85cb120b5616e47cad4209150cecf09d4fd04b229048d56  sod_top_shift_FF.sdc
    sod_lp:
        63b10fefc782c1b4eec3b61a38094cf6ea92fabb5a7d4ec268d2dcb009928e7a  sod_top_func_FF.sdc
        8545e7a1c681368a07672463ae8a386d43204a3d5b4d4bbeb0da5304dc036ac9  sod_top_func_SS.sdc
        a46a21431aa9253ff539dc890a4ac8f66c7ba76a2af2d0295739b7683708bba7  sod_top_shift_SS.sdc
        e79153a88c1dee16c48da1f5a9a13f1d3e94760e10a5b36e540c243d8b96ba1e  sod_top_shift_FF.sdc
        ecd29dee812411c10deeede4bd5868a685ad79476f9fefb3a9984d583a2a6a24  sod_top_func_TT.sdc
        ee4d019825a5d1bdc0449aed550b08b8d898de44acaa46d95e15b524723530e5  sod_top_shift_TT.sdc
    sod_eco2:
        2642711a8f8f4e83c7a88418e4fa5f384c072dbc078cba72c6606aeebbbe5d60  sod_top_shift_SS.sdc
        4d0069820886708f74361cffd41bc70e0e270b985311917ebfdc42f1b89afabc  sod_top_func_FF.sdc
        6dc2551c380f987bd0a8b04f6522ffc8f84b27fbd72ea01405acf5443d7e9f29  sod_top_func_TT.sdc
        75a134d16e1f70b0b9ec8aa791dda960cf96da1201c9a0afaebdea6107b05a0a  sod_top_func_SS.sdc
        cb2e1426dcc4dcbaa24f43abdcd464b5dfd9132d9adec926a6115ead579dad15  sod_top_shift_FF.sdc
        e704c029b730c892d55731cc0386c945fd300a0f5ed72229af83c23afa139e60  sod_top_shift_TT.sdc
    sod_tall:
        5a5decbaaaf37aea43faa1d33161f0f475642235c16fbdc6b3f463344b901eb6  sod_top_shift_TT.sdc
        67b75a8d13430660d45acceed286c0d432d14907cdd5e9c3b794bd0b2a5c6acb  sod_top_shift_SS.sdc
        8d74041a5e52cbb1b387efc1045770d44fa107cecefcc73d42df402946f13863  sod_top_func_SS.sdc
        9bb3ea7f72c21605f43e88af2514fc0438cc7e19fc9ed26d88099fae560b93b7  sod_top_func_TT.sdc
        c27eacdc41919e357a25cedc2d4609042ad1943e604cb17f65c99d6ef800381a  sod_top_func_FF.sdc
        cee183b5ca4666a699ebfda5192d469754ce67916f59db56bb581c41eae1ef79  sod_top_shift_FF.sdc
    sod_hd:
        0898b44035d14a743edb0e09ccdac6ff2fe06daf93551d3175eb6a0a0320e966  sod_top_func_FF.sdc
        34c3c0445809a9a8fb892e314c61f58e6eb27326bea6f86f7ffbd02c12dabad7  sod_top_shift_FF.sdc
        a2df5447c91d838ab1ab56eca80f6e9ab5823248c8313202b77450e4f0c28bdb  sod_top_func_SS.sdc
        ae32c8af987bc3d81cd40c6eeb7012b73f62ecdff11af5648988017fa9170a12  sod_top_func_TT.sdc
        dae555bb0ba48fea0fc2b752b3207393d29bc4ab3ee1c4501956f3338420e2d4  sod_top_shift_TT.sdc
        e68e88090f3707324055cbac64262726c022b57c48b7eb46629d059cd2a9a7a5  sod_top_shift_SS.sdc

