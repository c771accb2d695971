.. ============================================================================
.. interface.rst            Ports, registers and ordering rules
.. ============================================================================

==============================
Chautauqua-SOD interface
==============================

1. Ports
========

Every stream input is captured each cycle in a pin register whose D input is
the pin itself. Every output is driven straight from a flop. An output
stream's tready drives only the load enable of that stream's output register
and its two-entry skid buffer. The ports are listed in the following table.
Budgets count from the mean clock arrival at the port registers.

=====================  =====  ====  ========  =====  ===========================
Port                   Dir    Bits  Clock     Edge   Function
=====================  =====  ====  ========  =====  ===========================
core_clk               in     1               south  pixel clock, 961.5 ps
core_rst_n             in     1     async     south  core reset, active low
hclk                   in     1               north  AHB clock, 2.5 ns
hresetn                in     1     async     north  AHB reset, active low
state_in_tdata         in     128   core_clk  west   model state word
state_in_tvalid        in     1     core_clk  west
state_in_tready        out    1     core_clk  west
state_in_tuser         in     9     core_clk  west   0: frame start, 8:1: frame
                                                     number
state_in_tlast         in     1     core_clk  west   last pixel of a row
state_out_tdata        out    128   core_clk  west   updated state word
state_out_tvalid       out    1     core_clk  west
state_out_tready       in     1     core_clk  west
state_out_tuser        out    9     core_clk  west   as state_in_tuser
state_out_tlast        out    1     core_clk  west
luma_in_tdata          in     8     core_clk  west   luma
luma_in_tvalid         in     1     core_clk  west
luma_in_tready         out    1     core_clk  west
luma_in_tuser          in     9     core_clk  west   as state_in_tuser
luma_in_tlast          in     1     core_clk  west
class_out_tdata        out    8     core_clk  east   class byte
class_out_tvalid       out    1     core_clk  east
class_out_tready       in     1     core_clk  east
class_out_tuser        out    9     core_clk  east   as state_in_tuser, on
                                                     pixel (0, 0)
class_out_tlast        out    1     core_clk  east   last pixel of a row
tile_out_tdata         out    64    core_clk  east   tile word
tile_out_tvalid        out    1     core_clk  east
tile_out_tready        in     1     core_clk  east
tile_out_tuser         out    9     core_clk  east   as state_in_tuser, on
                                                     tile (0, 0)
tile_out_tlast         out    1     core_clk  east   last tile of a tile row
ahb_hsel               in     1     hclk      north
ahb_haddr              in     12    hclk      north  byte address
ahb_htrans             in     2     hclk      north
ahb_hwrite             in     1     hclk      north
ahb_hsize              in     3     hclk      north
ahb_hwdata             in     32    hclk      north
ahb_hready             in     1     hclk      north
ahb_hrdata             out    32    hclk      north
ahb_hreadyout          out    1     hclk      north
ahb_hresp              out    1     hclk      north
scan_en                in     1               south  scan shift enable
test_mode              in     1               south  test mode
scan_in                in     16              south  scan chain inputs
scan_out               out    16              south  scan chain outputs
=====================  =====  ====  ========  =====  ===========================

The port budgets are given below, as input and output delays.

=========================  ==========  =========================================
Interface                  Budget      Note
=========================  ==========  =========================================
state_in, state_out        625 ps      DMA across the die, unregistered repeaters
luma_in                    430 ps
class_out, tile_out        385 ps      adjacent vision DSP
AHB-Lite                   1.25 ns     against hclk
scan ports                 4.0 ns      shift mode, 10 ns shift clocks
=========================  ==========  =========================================

1.1 Speed grade 1.10 GHz
------------------------

The 1.10 GHz grade (specification section 18) has the pins, abstract view
(LEF), function and ID (0x50D0_0002) of revision 1.1, with its register map
(section 3.1). Only the core_clk timing differs, as the following table
shows.

============================  ====================  ====================
Clock or interface            1.04 GHz              1.10 GHz
============================  ====================  ====================
core_clk period               961.5 ps              909.0 ps
core_clk setup uncertainty    28.85 ps              27.27 ps
hold uncertainty              8 ps                  8 ps
hclk                          2.5 ns, 75 ps setup   2.5 ns, 75 ps setup
state and luma budgets        625 ps, 430 ps        625 ps, 430 ps
class and tile budgets        385 ps                385 ps
AHB-Lite budget               1.25 ns               1.25 ns
scan shift                    10 ns, 4.0 ns budget  10 ns, 4.0 ns budget
============================  ====================  ====================

The far side of each interface keeps its timing, so the port budgets stay in
picoseconds. The minimum reset lengths of section 5 hold for both grades
(specification section 18.4).

1.2 Low-power implementation
----------------------------

The low-power implementation, level ``sod_lp`` (specification section 19),
changes nothing at the ports or registers. It has the pins, abstract view
(LEF), timing targets, function and ID (0x50D0_0002) of revision 1.1, with
the register map of section 3.1, and runs core_clk at 961.5 ps. Its clock
gates lie inside the block and are not seen at the ports. The SRAM clocks
are gated by each macro's access in the functional mode and run every cycle
in shift (scan_en = 1), as every gated clock of the block does. Its scan
chains and their order are the level's own.

1.3 Derivative for a tall slot
------------------------------

The derivative, level ``sod_tall`` (specification section 21, release 1.5),
has revision 1.4's ports, registers (section 3.2), ID (0x50D0_0003), port
budgets, latencies and throughput, at core_clk 961.5 ps. Its die is 129.60
by 179.55 um and its pins stand on other edges, as the following table
shows; the direction, width and clock of each port are those of section 1.

==========  ===================================================  ======
Edge        Ports, west to east or south to north                Layer
==========  ===================================================  ======
South       state_in, luma_in, state_out                         M5
North       class_out, tile_out                                  M5
West        ahb_*, hclk, hresetn, at the height of the band      M4
East        core_clk, core_rst_n, scan_en, test_mode, scan_in,   M4
            scan_out, at the height of the band
==========  ===================================================  ======

Its abstract view (``views/tall/sod_top.lef``), timing models, scan chains
and scan description are its own and differ from release 1.3's.

1.4 Derivative with 1,920-pixel line stores
-------------------------------------------

The derivative, level ``sod_hd`` (specification section 22, release 1.6),
has revision 1.4's ports, port budgets, latencies and throughput at
core_clk 961.5 ps, and takes lines of at most 1,920 pixels. Its registers
are those of section 3.2 with the GEOMETRY range and reset and the ID of
section 3.3. Its pins stand on release 1.0's edges in 1.0's order and
layers, on a die of its own (149.472 by 108.000 um), as the following table
shows; the direction, width and clock of each port are those of section 1.

==========  ===================================================  ======
Edge        Ports, south to north or west to east                Layer
==========  ===================================================  ======
West        state_out (lower), luma_in (middle), state_in        M4
            (upper)
East        tile_out, class_out, at the height of the band       M4
North       ahb_*, hclk, hresetn, over the west region           M5
South       core_clk, core_rst_n, scan_en, test_mode, scan_in,   M5
            scan_out, under the west region
==========  ===================================================  ======

Its abstract view (``views/hd/sod_top.lef``), timing models, scan chains
and scan description are its own and differ from release 1.3's.

2. Streams
==========

The streams follow AXI4-Stream. A beat transfers at a rising core_clk edge
with tvalid and tready high. An output's tvalid, once high, stays high and its
tdata, tuser and tlast hold until the beat transfers. tready of an input may
fall and rise at any cycle, and the sources may drop tvalid at any cycle.

The content of the streams and the framing rules are given in sections 2, 7
and 8 of the specification. In short:

- luma_in and state_in carry the same pixels in raster order. The frame start
  beat has tuser[0] = 1 and the frame number in tuser[8:1]; every other beat
  has tuser = 0. tlast is high on the last pixel of each row.
- state_out returns one word per processed pixel, in order, with the tuser and
  tlast of the pixel.
- class_out gives W x H bytes per frame in raster order. Its frame start
  beat, pixel (0, 0), carries tuser[0] = 1 and the frame number.
- tile_out gives ceil(W/16) x ceil(H/16) words per frame in raster order of
  tiles. Its frame start beat, tile (0, 0), carries tuser[0] = 1 and the
  frame number.

3. Registers
============

The AHB-Lite slave accepts single 32-bit transfers on word addresses. A
transfer with ahb_hsize other than 2 or a byte address not a multiple of
four gets the two-cycle ERROR response and changes nothing. An address that
no register has reads as zero, and a write to it or to a read-only register is
ignored, both with OKAY. The slave inserts no wait states. Burst transfers
are taken as a sequence of single transfers, and IDLE and BUSY transfers get a
zero-wait OKAY.

The registers of release 1.0 are listed in the following table. Reset values are those
after hresetn.

=======  ============  ======  ===========================  ===============
Offset   Name          Access  Fields                       Reset
=======  ============  ======  ===========================  ===============
0x000    ID            RO      31:0 block identifier        0x50D0_0001
0x004    STATUS        RO      0 core in reset,             (live)
                               1 commit busy
0x008    COMMIT        WO      0 commit the staged set      0
                               (reads as 0)
0x00C    ERROR         RW1C    0 luma framing,              0
                               1 state framing,
                               2 frame number mismatch
0x010    FRAME_COUNT   RO      15:0 frames completed        0
0x020    GEOMETRY      RW      11:0 width W (8 to 3840),    W 3840, H 2160
                               27:16 height H (2 to 4095)
0x024    RATES         RW      3:0 lt_shift (4 to 10),      8, 3
                               11:8 st_shift (1 to 5)
0x028    MATCH         RW      7:0 lt_match,                100, 100
                               15:8 st_match
0x02C    BACKGROUND    RW      5:0 lt_background,           45, 22
                               12:8 st_background
0x030    PERSISTENCE   RW      7:0 static_threshold,        120, 4
                               11:8 decay
0x034    EDGE          RW      10:0 frame_edge_threshold,   128, 128
                               26:16 bg_edge_threshold
=======  ============  ======  ===========================  ===============

A value written outside a field's range (width, height, lt_shift, st_shift)
is stored as the nearest value in range and reads back so. Unused bits read as
zero.

lt_shift and st_shift set the rate of each mixture. At every pixel position
a shifted field moves toward its target by 1/2^k of the difference per frame
on average, while the frame numbers in tuser count up by one, also where the
pixel's value changes with the frame number, in runs of any length from 1 to
128 frames (specification section 3.1). A pixel that shows two values in
turn learns both as long-term background, each mode's weight moving toward
half the unit weight. With the reset values a pixel that keeps a new value
becomes long-term background within about 2^lt_shift x
ln(63/lt_background) frames (86), before its count reaches 120, so a left
object is not marked static. Firmware sets static_threshold below that
number of frames.

The registers from GEOMETRY to EDGE are staged. A write to COMMIT with bit 0
set copies the staged registers into the committed set and sends that set to
the core. If a transfer to the core is still open, the copy waits until it
has ended and takes the staged values of that moment, and STATUS bit 1 stays
set until the set has been sent. Firmware must not write the staged registers
while STATUS bit 1 is set. The core uses a committed set from its next frame
start on (specification section 8.4). After a core reset the hclk side sends
the committed set again without a firmware write.

ERROR bits are set by the core's framing check (specification section 7.2)
and reach hclk with the status crossing, which runs continuously. A flag or
count reaches hclk within two round trips of its handshake, each about 17
core_clk cycles. Writing 1 to a bit clears it. FRAME_COUNT follows the core
with the same delay. A core reset restarts the count from 0. After an hclk
reset FRAME_COUNT reads 0 until the next status transfer. STATUS bit 0
follows the core's synchronized reset through a two-flop synchronizer on
hclk. STATUS bit 1 reads as set from the transfer right after a COMMIT write
with bit 0 set. It is also set while the committed set is sent again after a
core reset.

3.1 Revision 1.1
----------------

Revision 1.1 changes two registers, listed in the following table. Every
other register is as in release 1.0.

=======  ============  ======  ===========================  ===============
Offset   Name          Access  Fields                       Reset
=======  ============  ======  ===========================  ===============
0x000    ID            RO      31:0 block identifier        0x50D0_0002
0x030    PERSISTENCE   RW      7:0 static_threshold,        120, 4, 0
                               11:8 decay,
                               12 occlusion_hold
=======  ============  ======  ===========================  ===============

occlusion_hold is staged and committed with the other settings. Set, it holds
the persistence count of a pixel that matches no mode of either mixture
(specification section 17.1). Release 1.0 reads bit 12 as zero and ignores a
write to it, so firmware that reads the ID first can use the option on
revision 1.1 alone.

3.2 Revision 1.4
----------------

Revision 1.4 (level ``sod_eco2``, release 1.4) is made in the metal layers of
the low-power implementation and changes one register and one field's
meaning, listed in the following table. Every other register, field, reset
value and access is as in revision 1.1.

=======  ============  ======  ===========================  ===============
Offset   Name          Access  Fields                       Reset
=======  ============  ======  ===========================  ===============
0x000    ID            RO      31:0 block identifier        0x50D0_0003
0x030    PERSISTENCE   RW      7:0 static_threshold,        120, 4, 0
                               0 turns static marking off,
                               11:8 decay,
                               12 occlusion_hold
=======  ============  ======  ===========================  ===============

With static_threshold 0 no pixel gets class code 3, so no pixel is a static
boundary and every tile word has zero static and boundary counts and zero
edge sums. The class codes 0, 1 and 2, the persistence count and the rest of
the state word follow the rules of revision 1.1, so a non-zero threshold
written later marks at once every pixel whose count has reached it. The
threshold takes effect at a frame start, as every committed setting does.
Revision 1.1 and release 1.3 mark every pixel static at threshold 0, so
firmware must read the ID before it writes 0, and write it only where the
ID's revision field (section 3.3) is 3 or more.

Nothing else changes at the ports. The pins, the abstract view (LEF, equal
to release 1.0's), the scan chains and their order (those of release 1.3),
the port budgets, latencies and throughput are those of release 1.3, and the
timing models have the same pins and arcs.

3.3 ID fields and the 1,920-pixel derivative
--------------------------------------------

The ID holds two fields: bits 31:16 name the variant by its line stores
and bits 15:0 give the revision. Every released ID already fits them, as
the following table shows.

=========================  ============  ========  ========  ===============
Release                    ID            Variant   Revision  Longest line
=========================  ============  ========  ========  ===============
1.0                        0x50D0_0001   0x50D0    1         3,840 pixels
1.1, 1.2, 1.3              0x50D0_0002   0x50D0    2         3,840 pixels
1.4, 1.5                   0x50D0_0003   0x50D0    3         3,840 pixels
1.6 (sod_hd)               0x50D1_0003   0x50D1    3         1,920 pixels
=========================  ============  ========  ========  ===============

Firmware finds the longest line from the variant field and decides on
static_threshold 0 from the revision field. The derivative changes one
register besides the ID, listed in the following table. Every other
register, field, reset value and access is as in section 3.2.

=======  ============  ======  ===========================  ===============
Offset   Name          Access  Fields                       Reset
=======  ============  ======  ===========================  ===============
0x000    ID            RO      31:0 block identifier        0x50D1_0003
0x020    GEOMETRY      RW      11:0 width W (8 to 1920),    W 1920, H 1080
                               27:16 height H (2 to 4095)
=======  ============  ======  ===========================  ===============

A width above 1,920 is stored as 1,920, as a width above 3,840 is stored as
3,840 on the other releases, so a GEOMETRY write of all ones reads back
0x0FFF_0780. Firmware that compares the whole ID word with 0x50D0_0003 finds
no match on this part and must compare the revision field instead.

4. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

=====================================  =======================================
Case                                   Outcome
=====================================  =======================================
COMMIT and a frame start               A set captured by the core in the same
                                       cycle as a frame start, or after it,
                                       is used from the next frame start.
COMMIT while a transfer is open        The copy waits for the transfer to end
                                       (STATUS bit 1 set meanwhile).
AHB write, then read of one register   The read in the next transfer returns
                                       the written value.
AHB read and write of ERROR            A bit set by the core in the same hclk
                                       cycle as a write that clears it stays
                                       set.
Core reset during a settings transfer  The core side discards it. The hclk
                                       side completes the handshake and sends
                                       the committed set again after the core
                                       leaves reset.
Core reset during a status transfer    The status transfer completes or is
                                       lost; the next one carries the flags
                                       raised after the reset.
hclk reset during a settings transfer  The committed set is kept until the
                                       transfer has ended; the core receives
                                       it whole.
hclk reset during a status transfer    The status is lost and the hclk status
                                       registers return to their resets; the
                                       core's next transfer carries later
                                       flags.
Backpressure on several outputs        The pipeline stalls only while an
                                       output's register and skid buffer
                                       fill with beats that its sink does not
                                       take. tready low with nothing to send
                                       never stalls it. The order in which
                                       the outputs take their beats again is
                                       free.
Luma and state beats in one cycle      Free: a state beat is taken only once
                                       its luma beat has entered.
=====================================  =======================================

5. Resets
=========

No port accepts a transfer while the logic behind it is in reset. During a
core reset every stream tready and tvalid is low. While hresetn is low,
ahb_hreadyout is high except in the first cycle of an ERROR response. Every
transfer selected while the slave is in reset, including the synchronizer's
release cycles, gets the two-cycle ERROR response. Because hresetn passes a
two-flop synchronizer, a transfer in the first three hclk cycles after
hresetn falls, or in the third after it rises, may get either response, and
one in the first two cycles after it rises gets ERROR.
The minimum lengths are 16 core_clk cycles for core_rst_n and 8 hclk cycles for
hresetn, with both clocks running (specification section 9).
