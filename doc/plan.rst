.. ============================================================================
.. plan.rst                 Chautauqua-SOD specification and plan
.. ============================================================================

==================================
Chautauqua-SOD block specification
==================================

1. Function
===========

Chautauqua-SOD is the static-object detector pixel pipeline of the
transit-surveillance SoC. It takes one pixel per core_clk cycle within a line
at 1.04 GHz. For each pixel it reads a 128-bit model state word from the video
DMA, updates a long-term and a short-term Gaussian mixture background, counts
persistence and returns the updated word on a matching stream. Two stored
lines feed a 3x3 Sobel edge compare on the frame and on the long-term mean.
The block emits one class byte per pixel and, every 16 lines, one statistics
word per 16x16 tile. Firmware programs thresholds, learning rates and frame
geometry over a 32-bit AHB-Lite port on hclk. A second speed grade runs
core_clk at 1.10 GHz (section 18).

The block is one flat level, ``sod``, with top module ``sod_top``. The line
stores use ten fakeram_256x64 macros and the tile statistics one more. The
2048x39 macro of the earlier plan is withdrawn from the memory release and is
never instantiated.

The units are listed in the following table.

=====================  =======================================================
Unit                   Function
=====================  =======================================================
``sod_top``            wiring only
``stream_input``       pin registers, landing buffers, pairing of luma and
                       state, framing check and resynchronization
``mog_update``         one Gaussian mixture (long-term with LT_MODES modes,
                       short-term with 2 modes): match, update, rank
``persistence``        foreground flags, persistence counter, class code
``line_buffer``        two line stores of five banks, pack and unpack, write
                       queues, bank select
``edge_compare``       3x3 windows, Sobel, magnitudes, thresholds, static
                       boundary
``class_output``       class byte assembly
``tile_stats``         per-tile sums, read-modify-write of the tile macro,
                       emission
``stream_output``      output registers, skid buffers, stall
``frame_control``      geometry, counters, borders, flush line, input hold,
                       settings activation
``ahb_slave``          AHB-Lite slave and register file on hclk
``settings_sync``      request/acknowledge crossings of settings and status
``sram_256x64``        wrapper of fakeram_256x64
``clock_gate``         wrapper of the ICG cell
``sync_2ff``           two-flop synchronizer
=====================  =======================================================

2. Data formats
===============

2.1 State word
--------------

The 128-bit state word is laid out as shown below. Modes are stored in rank
order, rank 0 first. All fields are unsigned.

============  ================================================================
Bits          Field
============  ================================================================
127:120       persistence counter P
119:94        long-term mode 0
93:68         long-term mode 1
67:42         long-term mode 2 (zero when LT_MODES = 2)
41:21         short-term mode 0
20:0          short-term mode 1
============  ================================================================

Each mode packs mean, variance and weight, mean in the upper bits.

==========  =============  =================  ============  ===============
Model       Mean           Variance           Weight        Mode bits
==========  =============  =================  ============  ===============
long-term   M, u8.4 (12)   V, 8 bits, x4      W, u0.6 (6)   M 25:14, V 13:6,
                                                            W 5:0
short-term  M, u8.2 (10)   V, 6 bits, x16     W, u0.5 (5)   M 20:11, V 10:5,
                                                            W 4:0
==========  =============  =================  ============  ===============

The variance in luma units squared is 4V (long-term) or 16V (short-term).
With LT_MODES = 2 the third long-term slot is ignored at the input and
returned as zero.

2.2 Class code and class byte
-----------------------------

Each pixel gets a two-bit class code, which is also what the line stores keep.

======  ===========  ==========================================================
Code    Class        Condition
======  ===========  ==========================================================
0       background   not static, long-term background
1       moving       not static, long-term and short-term foreground
2       candidate    not static, long-term foreground, short-term background
3       static       persistence at or above the static threshold
======  ===========  ==========================================================

The class byte is laid out as follows.

======  ======================================================================
Bits    Field
======  ======================================================================
1:0     class code
2       static boundary
3       frame edge flag
4       background edge flag
7:5     zero
======  ======================================================================

2.3 Tile word
-------------

The tile word is laid out as follows.

=======  =====================================================================
Bits     Field
=======  =====================================================================
63:58    zero
57:38    frame edge sum over static-boundary pixels (20 bits)
37:18    background edge sum over static-boundary pixels (20 bits)
17:9     static-boundary count (9 bits)
8:0      static count (9 bits)
=======  =====================================================================

3. Mixture arithmetic
=====================

Both mixtures run the same steps on their own fields, settings and dither.
The symbols of the following table are used below. Y is the pixel's luma.

=========  ==========================  ====================================
Symbol     Long-term                   Short-term
=========  ==========================  ====================================
N          LT_MODES (3 or 2)           2
F          16 (mean scale)             4
R          8 (rounding of distance)    2
S          4 (distance shift)          2
U          64 (unit weight)            32
Wmax       63                          31
Vmax       255                         63
Vq         2 (variance shift)          4
Vmin       4                           1
Vinit      56                          14
Winit      4                           3
k          lt_shift, 4 to 10           st_shift, 1 to 5
L          lt_match (u4.4)             st_match (u4.4)
B          lt_background (u0.6)        st_background (u0.5)
=========  ==========================  ====================================

3.1 Dither
----------

Shifted updates are rounded with a dither, so that every programmable rate
moves its field on average. The dither of a pixel has a frame term and a
position term. The frame term r is the frame's 8-bit frame number n from
tuser times 79, modulo 256 (r = 79 n mod 256). The position term comes from a 16-bit Galois LFSR s,
which is loaded with 16'hACE1 at the first pixel of every frame and takes the
next value at each later pixel of the frame, computed as follows.

.. code-block:: text

   next(s) = (s >> 1) ^ (s[0] ? 16'hB400 : 16'h0000)

Pixel p of a frame (raster order, p = 0 at the frame start) uses
s_p = next^p(16'hACE1). Each mixture adds a byte of s_p to r, modulo 256, and
keeps the top k bits, each with its own k:

.. code-block:: text

   long-term  u = (r + s_p[7:0]) mod 256    d = {u, u[7:6]} >> (10 - k)
   short-term u = (r + s_p[15:8]) mod 256   d = u >> (8 - k)

The same d serves every field of every mode of that mixture. Since 79 is
odd, at each position u is a one-to-one function of the frame number, and
the following hold at every position.

- Over any 256 frames numbered in sequence u takes every value once, so d
  takes every value from 0 to 2^k - 1 equally often for k up to 8, and 256
  values from 0 to 2^k - 1, evenly spread, at k = 9 and 10.
- Over the 2^(8-j) frames of such a run whose numbers share their low j bits
  (every 2^j-th frame), the top 8 - j bits of u take every value once.
- Over any 2^k frames numbered in sequence (k up to 8) d takes no value more
  than twice, but for k = 5, where a value can come three times.

Every shifted field therefore moves toward its target at every position, at
1/2^k of the difference per frame on average, where the target does not
depend on the frame number: the share of frames in which it steps is right
to within 1/256.

Where the target changes with the frame number, as a weight's target does
when the pixel shows two values in turn, the multiplier decides how the
frames in which a field steps split between the two values. 79 is an odd
multiplier with which both values are learnt at every shift for runs of any
length from 1 to 128 frames. With luma 200 and 80 in turn in runs of R
frames over a learnt luma 80, for every R from 1 to 128, every position
byte, eight first frame numbers and every lt_shift, no position's matched
value stays long-term foreground in more than an eighth of the last frames,
where a dither drawn at random in each frame leaves up to 131 of 2,048 so.
In the short-term mixture the most such positions at one run length are
672 at st_shift 1 (runs of 7, where a value is short-term foreground in the
first frame of each run with any dither; random dither 652) and 224 at
st_shift 5 (random dither 361), and none at st_shift 2 to 4. The mean share
of foreground frames over the positions is within 0.015 of the random
dither's at every shift and run length, but at st_shift 3 and runs of 11
frames, where it is 0.022 above it. With the reset settings at 64x17 both
values are long-term background at every position by frame 266 for runs of
1, 2 and 4 frames, and at 32x9 and lt_shift 10 by frame 1,057 for runs of 16
frames. A lasting change is long-term background at lt_shift 8 by frame 79
at every position byte and first frame number, within the 86 frames of the
interface, section 3. The checks behind these figures are listed in the
verification plan, section 18.

The rounded shift of a signed difference x is defined as
``step(x) = floor((x + d) / 2^k)``, an arithmetic shift right.

3.2 Match
---------

For each mode i (in stored order) the distance is taken as an 8-bit
magnitude, so that each square is an 8x8 product.

.. code-block:: text

   D_i   = |F*Y - M_i|
   mag_i = min(255, (D_i + R) >> S)
   sq_i  = mag_i * mag_i
   long-term match_i  = (W_i != 0) and (4 * sq_i <= L * V_i)
   short-term match_i = (W_i != 0) and (sq_i <= L * V_i)

L is the square of the match threshold in units of 1/16 luma standard
deviations squared (L = 100 gives 2.5). The first matching mode in stored
order, j, is the match. hit is true when any mode matches.

3.3 Update
----------

Every weight moves toward its target, which is U for the matched mode and 0
for the others.

.. code-block:: text

   W'_i = min(Wmax, W_i + step(target_i - W_i))

The matched mode alone moves its mean and variance. The others keep them.

.. code-block:: text

   M'_j = M_j + step(F*Y - M_j)
   T    = min(Vmax, (sq_j + 2^(Vq-1)) >> Vq)
   V'_j = V_j + step(T - V_j)

Every variance is then held at Vmin or above: V'_i = max(V'_i, Vmin).

Without a match, the last stored mode (i = N-1) is replaced after the weight
update with M' = F*Y, V' = Vinit and W' = Winit.

The means stay in range without saturation, because step() never overshoots
its target.

3.4 Rank
--------

Modes are ranked by W'^2 / V' in descending order, and ties keep the stored
order. The comparison is made by cross products, which need no division,
because every V' is at least Vmin.

.. code-block:: text

   for i < j:  before(i, j) = W'_i^2 * V'_j >= W'_j^2 * V'_i
   pos_i = #{ j < i : before(j, i) } + #{ j > i : not before(i, j) }

Mode i is written at rank pos_i. The long-term mixture
needs three weight squares and six cross products (20 bits each), the
short-term mixture two and two.

3.5 Background test
-------------------

After ranking, let r be the rank of the matched mode and C the sum of the
weights W' at ranks below r (zero when r = 0). The pixel is background to this
mixture when hit and C <= B, and foreground otherwise.

The long-term background mean is the mean at rank 0 after ranking, rounded to
8 bits and held at 255: ``min(255, (M' + 8) >> 4)``. The line stores keep it
with the luma.

4. Persistence and class
========================

The persistence counter P counts up where the long-term mixture says
foreground and the short-term mixture says background, and decays otherwise.

.. code-block:: text

   if lt_foreground and not st_foreground:  P' = min(255, P + 1)
   else:                                    P' = max(0, P - decay)
   static = P' >= static_threshold

The class code follows section 2.2, static first. The state word returned is
P', the ranked long-term modes and the ranked short-term modes.

5. Edge compare and class output
================================

The class byte of pixel (x, r) is built from 3x3 windows of luma, of the
long-term background mean and of the class code, at rows r-1, r, r+1 and
columns x-1, x, x+1. A row or column outside the frame is replaced by the
nearest one inside it (border replication). Row r = H-1 is therefore built
with itself as the row below, during the flush line (section 8.3).

.. code-block:: text

   Gx = (a[-1][+1] + 2*a[0][+1] + a[+1][+1]) - (a[-1][-1] + 2*a[0][-1] + a[+1][-1])
   Gy = (a[+1][-1] + 2*a[+1][0] + a[+1][+1]) - (a[-1][-1] + 2*a[-1][0] + a[-1][+1])
   mag = |Gx| + |Gy|                         (11 bits, at most 2040)

a[dr][dc] is the value at row r+dr and column x+dc. The frame magnitude uses
luma and sets the frame edge flag when it is at least frame_edge_threshold.
The background magnitude uses the background mean and sets the background
edge flag when it is at least bg_edge_threshold. A pixel is a static boundary
when its code is static and at least one of its eight neighbours (after
replication) is not.

Class bytes leave in raster order. class_out_tuser carries the frame start
and frame number on pixel (0, 0) and is zero elsewhere, and class_out_tlast
is high on the last pixel of each row.

6. Tile statistics
==================

Tile (tx, ty) covers class rows 16ty to 16ty+15 and columns 16tx to 16tx+15,
clipped to the frame, so a frame has ceil(W/16) tile columns and ceil(H/16)
tile rows. Over the static-boundary pixels of the tile, the frame and
background magnitudes are summed and counted. The static count counts pixels
with code 3.

Tile words leave in raster order of tiles, one tile row after the other.
tile_out_tuser carries the frame start and frame number on tile (0, 0) and is
zero elsewhere, and tile_out_tlast is high on the last tile of each tile
row.

The tile macro holds one entry per tile column (240 at 3,840 pixels). Sums
build in registers over 16 pixels of a class row, followed by one read and one
write of the column's entry. The read is made in the cycle after the group
ends and the write three cycles later. The last group of a row holds W mod 16
pixels, so at widths 16n+2 and 16n+3 its read can fall in the cycle of the
previous group's write. The read then takes the single port, and the write is
held and made in the next cycle, which is free because every other pair of
group ends is at least eight cycles apart and a readout pass starts four
cycles after the last one. On the first class row of tile row 0 the write
starts the row and nothing is sent. On the first class row of every later tile
row the read returns the finished word of the previous tile row, which is
sent, and the write starts the new row. Tile words of the frame before are
never sent again.

The last tile row is sent at the end of the frame. When the last class row is
not the first row of its tile row, the flush line reads each entry, adds the
row's sums and sends the result in place of a write. When the height is 16n+1,
the last class row is the only row of its tile row, so the flush line sends
the previous tile row as above and writes the last one. A readout pass then
reads and sends the last tile row, one entry a cycle, before the inputs
reopen. Either way a frame sends exactly ceil(H/16) * ceil(W/16) words.

7. Streams and framing
======================

7.1 Beats and pixels
--------------------

The state streams carry one word per luma pixel, in the same raster order.
tuser is nine bits wide on every stream: bit 0 marks the
frame start and bits 8:1 carry the frame number n, which the source
increments from frame to frame of one camera sequence. On beats other than
the frame start, tuser is zero. tlast marks the last pixel of each row.
state_out returns the frame start, frame number and tlast of its pixel, and
class_out and tile_out carry the frame start and number of their frame, so
that firmware can match each output to its camera frame.

A beat enters when it transfers at a clock edge and leaves when it transfers
at the output. Outside resynchronization, a state beat is accepted only after
the luma beat of its pixel has entered, because state_in_tready is registered
and driven from the count of luma beats not yet paired. During
resynchronization the state stream drops and holds beats on its own, so a
held frame start can be ahead of its luma beat, and after a resynchronization
the state beats of the first three pixels of the restarted frame can also
enter ahead of their luma beats. A pixel enters when its later beat enters.

7.2 Framing check
-----------------

At pairing, each beat's frame start and tlast are compared with the position
that the active geometry expects: frame start at (0, 0) and tlast at
x = W-1. At a frame start the two frame numbers must also be equal. A
difference is a framing mismatch. The pair is not processed, and the block
resynchronizes. The mismatch sets sticky error flags (section 3 of the
interface document). A luma beat whose frame start or tlast is not where the
geometry expects it sets the luma framing flag, and a state beat the state
framing flag, so one pair can set both. The frame number flag is set when both beats are framed
correctly at (0, 0) and their numbers differ. Frame numbers that differ
while the block resynchronizes raise no flag.

7.3 Resynchronization
---------------------

Resynchronization follows a framing mismatch and the end of a core reset.
Each input stream then drops its beats independently until a beat with a
frame start, which it holds. A beat of the mismatched pair that carries a
frame start is held at once and not dropped. When both streams hold a frame
start, their frame numbers are compared. If they are equal, processing
restarts with that frame. Otherwise the stream that is behind, whose number
is below the other's by 1 to 127 modulo 256, drops its held beat and goes on
dropping to its next frame start. Numbers exactly 128 apart count the state
stream as behind, so that a fixed offset of 128 still resolves. Luma of one frame is so never paired with
the model state of another, however many frames a stream has lost.

A frame held after a mismatch starts only when the pixels paired before the
mismatch have left the last stage that reads settings, so that a settings
change at that frame start never reaches them.

The outputs of a frame that a mismatch or a reset cut short end early. What
has left for it on each output stream is a prefix of what the whole frame
would have given, and its tile row in progress is not sent.

7.4 Flow control
----------------

Backpressure on any output stops the whole pipeline through one registered
stall signal. The output skid buffers (two entries each) take the beat in
flight. Input tready is registered and falls while the landing buffers could
overflow. Within a line, with every output ready and the DMA ready, the block
takes one pixel every cycle.

8. Pipeline and frame control
=============================

8.1 Stage budget
----------------

Edge 0 is the entry of pixel (x+1, y), normally the transfer of its state
beat. The stages are listed in the following table.

=========  ==============================  ====================================
Edge       State path                      Class path of pixel (x, y-1)
=========  ==============================  ====================================
0          pin registers
1          landing buffers and pairing
2 to 11    mixture, persistence, class     code and mean of (x+1, y) ready at
           code (10 stages)                11, line-store reads of column x+1
12         state output register           window column x+1 loaded
13         state beat leaves (limit 14)    Sobel sums
14 to 16                                   magnitudes, thresholds, boundary,
                                           class byte, class output register
17                                         class byte leaves (limit 20)
=========  ==============================  ====================================

The mixture stages are: distances and squares; threshold products and match;
first-match select; update and replacement; weight squares; two stages of
cross products; rank positions with cumulative weights; reorder, background
test and persistence; class code and packing. Every multiply ends in a
register.

8.2 Latency
-----------

A state beat enters at edge 0 and leaves at edge 13, so the state latency is
13 cycles against the limit of 14. The class byte of (x, y-1) leaves at edge
17 after the entry of (x+1, y). Since a state beat enters at most two cycles
after its luma beat when the DMA is ready, the class byte leaves at most 19
cycles after that luma beat, against the limit of 20. For the last column the
window needs no further pixel, so the bytes of (W-2, y-1) and (W-1, y-1) both
follow the entry of (W-1, y), and the stream takes one a cycle. The byte of
(W-1, y-1) leaves 18 cycles after (W-1, y) enters, against the limit of 20.

8.3 Flush line and input hold
-----------------------------

Class bytes of row y-1 leave while row y enters, so the last row of a frame
leaves during an internal flush line of W cycles, which replicates row H-1
through the class path. After the last pixel of a frame has entered, counted
against the geometry and allowing for the registered tready's lag, both input
treadies stay low until the flush line and any readout pass of the tile macro
(section 6) have passed the last stage that reads settings. Only then do the
next frame's first beats enter.
No pixel of one frame is so judged with another frame's settings, and no beat
waits inside the block through the flush.

8.4 Settings activation
-----------------------

The core holds an active set and a pending set. A set captured from the
settings crossing goes to the pending set. At a frame start (its first luma
beat, or the restart after a resynchronization) the pending set becomes active
and stays so for the whole frame. A set captured in the same cycle as a frame
start waits for the next frame. After a core reset the core
has no valid set: both input treadies stay low until the resent set has been
captured and made active.

8.5 Frame count
---------------

The frame count increments when the flush line of a frame has passed, and is
reported to hclk with the error flags by the status crossing.

9. Resets
=========

Each raw reset (core_rst_n, hresetn, active low) enters a two-flop
synchronizer of its own domain, and the logic uses only the synchronized
reset, as a synchronous reset. Assertion also passes the synchronizer, because
the library's scan flops have no asynchronous clear, so both clocks must run
during reset. In test mode (test_mode = 1) the raw pins replace the
synchronized resets.

A core reset clears the pipeline valid bits, buffers, line and tile state,
and holds every stream tready and tvalid low. The active and pending settings
are cleared. On release, both inputs resynchronize (section 7.3) and wait
for the resent settings (section 8.4). The hclk side sees the core's reset as
a synchronized level and sends the last committed set again on its release.

An hclk reset returns the AHB registers to their defaults and leaves the core
running on its active settings. The committed set is returned to its defaults
too, unless a transfer is open, in which case it is kept and the transfer
completes. If that transfer ends after the hclk reset has been released, the
committed set keeps the transferred values. The AHB slave drives hreadyout
high while hresetn is low, except in the first cycle of an ERROR response. Every
transfer selected while the slave logic is in reset, including the
synchronizer's release cycles after hresetn rises, gets the two-cycle ERROR
response. The few flops that detect the address phase and sequence that
response load every cycle and are not reset.

The minimum reset lengths are given in the following table. Both clocks must
run for the whole length.

============  ==================  ===========================================
Reset         Minimum length      Covers
============  ==================  ===========================================
core_rst_n    16 core_clk cycles  own synchronizer (2), the hclk side's view
                                  of it (3 hclk cycles = 7.5 ns) and the
                                  acknowledge of a settings transfer (4)
hresetn       8 hclk cycles       own synchronizer (2) and the core's
                                  acknowledge of a request that the reset
                                  drops, seen on the hclk side (4 core
                                  cycles plus 3 hclk cycles)
============  ==================  ===========================================

Both resets may be asserted together, in either order, and released in
either order. Section 18.4 derives both lengths at the clock ratios of both
speed grades.

10. Memories
============

10.1 Line stores
----------------

Each line-store word holds three pixels of 18 bits: luma (7:0), long-term
background mean (15:8) and class code (17:16), pixel 0 of the word in bits
17:0, pixel 1 in 35:18 and pixel 2 in 53:36. Bits 63:54 are written as zero.
A line of 3,840 pixels takes 1,280 words, so each line store has five banks of
256 words, and bank b holds words 256b to 256b+255.

Line store 0 and line store 1 swap roles each line. While row y enters, the
store holding row y-2 is read and overwritten with row y, and the store
holding row y-1 is read. Within each word a store sees one read, on the
word's first pixel, and one write. Each store's write waits in a two-word
write queue and is issued in the first cycle in which that store has no read.
The queue needs two words because a row whose width is 3n+1 ends with a full
word and a one-pixel word in consecutive cycles, while the next row's first
read of that store may block both. A word is read again only on the next
line, so a queued write is never overtaken. Read data pass the five-way bank
select and are registered at once.

10.2 Tile macro
---------------

Each entry is one tile word (section 2.3). Section 6 gives the access order.

10.3 Kit
--------

The macro views come from a run-time kit that a script in the repository
derives from the installed ASAP7 platform at build time, without
fakeram7_2048x39. Synthesis reads only that kit and stops with an error naming
the shape if a withdrawn macro is instantiated. The fakeram_256x64 view has a
typical timing corner only, so figures on the macro paths are estimates.

11. Floorplan
=============

11.1 Outline
------------

The RTL is frozen (section 16), and the outline is derived from its
synthesized netlist. The core is a rectangle, 1.4 wide to 1 high, sized for
54% utilization (standard-cell, tap and macro area over the core). The
synthesized cells are grown by the factor seen from synthesis to the routed
layout on the first routed pass (3,438.5 to 4,085.4 um2, 1.188), since the
clock tree, hold buffers and repair add cells after the outline is fixed.
Taps take 0.62% of the core. The derivation is given in the following
table.

=======================================  ======================
Item                                     Value
=======================================  ======================
synthesized cells                        3,370.3 um2
grown by 1.188                           4,003.9 um2
macros, eleven of 16.72 x 42.0 um        7,724.6 um2
core, (4,003.9 + 7,724.6) / 0.5338       21,973 um2
core, 1.4 to 1, on the row grid          175.392 x 125.280 um
die, with 2.16 um margins                179.712 x 129.600 um
=======================================  ======================

The planning estimate of the first plan (5,500 um2 of cells and a core of
185 by 132 um) was used until the freeze.

11.2 Regions
------------

The regions follow the data flow from west to east, as the following table
shows. x counts from the core's west edge.

=========================  ==============  ======================================
Region                     x (um)          Contents
=========================  ==============  ======================================
West region, no macro      0 to 42.0       state and luma pin registers, pairing,
                                           the mixture pipeline, state output
                                           registers
North macro row            42.0 to 146.6   line store 0, banks 0 to 4, against
                                           the north core edge
South macro row            42.0 to 146.6   line store 1, banks 0 to 4, against
                                           the south core edge
Centre band, 41.3 um high  42.0 to 146.6   line-buffer control and bank selects,
                                           edge compare, class assembly, tile
                                           accumulation
Tile column                146.6 to 165.4  tile macro, vertically centred, pins
                                           facing west to the tile logic
East strip                 165.4 to 175.4  class and tile output registers,
                                           under their pins
North-west corner                          AHB slave and settings crossing,
                                           under the AHB pins
=========================  ==============  ======================================

The first plan put the tile macro at the east end of the centre band. At the
freeze outline the band is 125.3 - 2 x 42.0 = 41.3 um high and no longer
holds the 42 um macro with its halos, so the macro stands in a column of its
own east of the rows' ends, which the narrower west region makes room for.
The real mixture logic needs far less area than the first estimate.

11.3 Macro rows
---------------

A macro has its pins on one long edge (west in R0). Within a row, macros are
paired so that their pin edges face each other across a channel, MY west of
the channel and R0 east of it. Bank 4 faces a channel of its own. The width
of a row is derived in the following table.

=================================  ==========
Item                               Width (um)
=================================  ==========
west halo                          2.0
five macros, 16.72 each            83.6
three pin channels, 5.0 each       15.0
two back-to-back gaps, 2.0 each    4.0
row                                104.6
=================================  ==========

The channels were 8 um on the first outline and narrowed first, as planned.
Only R0 and MY are used. Macros are placed by query on the manufacturing
grid, with 2 um halos and placement blockages around them.

11.4 Pins
---------

Pins are placed by edge: state_in on the upper half of the west edge, luma in
the middle and state_out on the lower half; class and tile on the east edge;
AHB-Lite, hclk and hresetn on the north edge; core_clk, core_rst_n and the
test ports on the south edge. The state ports leave about 300 ps from pin to
first flop over 256 bits on one edge, so the west region holds no macro.

11.5 Spare cells
----------------

Spare cells allow a later functional fix to be made in the metal layers
alone. They are placed after global placement in 24 groups on a regular grid
over the logic regions, as the following table shows.

=====================  ======  ===============================================
Region                 Groups  Grid
=====================  ======  ===============================================
West region            10      two columns of five
Centre band            10      five columns of two
East strip             3       one column
AHB corner             1       at the centre of the hclk registers
=====================  ======  ===============================================

Each group contains one TIELOx1, two INVx2, two BUFx2, NAND2x1, NOR2x1,
AOI21x1, OAI21x1, AO22x1 and DFFHQNx1, 264 cells in all (about 1% of the
placed cells). The kit has no mux cell, so AO22x1 with one of the group's
inverters on its select serves as the 2-input mux. Every input is tied to
the group's tie cell and every output is left open. The flop is in no chain
and its clock pin is on the region's clock (hclk in the AHB corner), so that
a flop taken into use needs no clock wiring. Instances are named
spare_GROUP_KIND (for example spare_centre03_nand2) and the gates and tie
nets are dont_touch, so that repair, legalization and fill keep them. The
flop is not dont_touch, because the clock tree builder stops on a
dont_touch sink. `make check-spares` lists each spare with its cell and
location for ECO work.

12. Clocking
============

core_clk and hclk are asynchronous. Every crossing is a two-flop
synchronizer (sync_2ff) or data held stable under a request and acknowledge
whose request passes one. The core_clk tree is rooted at the south pin and
built of LVT cells. Port registers on the west and east edges are balanced
within 30 ps. The pipeline stages run on a clock gated by the registered
stall, and clock gates take scan_en as their test enable. The hclk tree
serves the north-west corner.

The SRAM clock pins are taken off the register net before the tree is built,
and their branch is built by hand once the register trees stand: a trunk
buffer, a buffer for each macro row and one for the tile macro in the
centre band, and a BUFx8 leaf beside each macro's clock pin (25 fF), locked
in place so that the pin channels' cells make room for it. The trunk takes
the register tree's net that brings the mean SRAM offset at FF nearest
50 ps (SRAMs clocked before the mean register arrival), which covers the
macros' 50 ps input hold and adds margin to the read path; hold repair
fixes the rest. The tree builder's own branch was four levels deep and
clocked the SRAMs no earlier than the registers. Even on the earliest net,
behind the core_clk input buffer, the offsets at FF reach only -3 to 37 ps,
the north row least because its clock pins lie at the top edge, 44 um up
the pin channels.

After the tree the scan chains are stitched again along it, each flop's
scan input from a flop on its own or a sibling clock leaf, so that shift
paths need no hold buffers across the tree.

The SDC of each mode limits transitions to 200 ps on data paths and 60 ps
on the clock trees (set_max_transition and its -clock_path form), binding
at SS. The tree builder aims at the clock limit and every repair builds to
the data limit. The clock ports carry the BUFx2 drive of the port budgets,
which cannot drive the wire to the tree roots within 60 ps, so each clock
pin has a BUFx12f input buffer beside it. Repeaters are placed on the wire
from the core_clk input buffer to the SRAM trunk in the centre band.

13. Power
=========

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps on a
5.4 um pitch that also reach the macros' M4 supply pins, M7 straps on a
10.8 um pitch, and an M8 and M9 mesh of 1.6 um straps on an 8 um pitch. The
SoC feeds the block from flip-chip bumps on a 40 um pitch for each rail, the
VDD and VSS arrays offset by 20 um, with rows of bumps over both macro rows.
Each bump is modelled as the M9 straps of its rail under a 16 um pad, and
these points are the power sources of the static drop analysis. This feed is
the integration assumption of the block. Static drop is at most 3% per rail,
with each SRAM at 3 mW. The first pitch of 20 um on M8 and M9 dropped 3.2% on
VDD and 4.5% on VSS, most of it sideways along the straps from a bump to the
south row, so the mesh was made denser.

14. Test
========

Every flop is a scan flop (SDFH, whose output is inverted, so chains invert).
There are 16 chains, 14 on core_clk of at most 450 flops each and 2 on hclk,
stitched by placement. The first placement has about 6,190 core_clk flops,
so the 400 flops a chain of the first estimate cannot hold with the fixed
scan ports, and a chain of 450 flops shifts in 4.5 us at 100 MHz. No chain
crosses domains, and none ends on a synchronizer's first stage. Shift runs at
100 MHz with scan_en = 1 and test_mode = 1, in which the raw reset pins
replace the synchronized resets.

15. Size
========

LT_MODES is the sizing parameter (3 planned, 2 accepted). The first
synthesis gave 22,023 cells with LT_MODES = 3 and 19,029 with 2, and the
placed counts were 22,844 and 19,854. Both lie far below the 47,000 of the
first estimate, and three modes lie nearest to it, so LT_MODES is 3. The
mixture logic came out at about 10,000 cells against the estimate's 26,000.

The planned size is therefore 25,500 placed cells, the count of the routed
freeze netlist (25,488 in the sign-off run of commit a0d934a), and the cell
ceiling is twice that, 51,000. No logic was added or cut to move the count
toward the first estimate of 47,000.

16. RTL freeze
==============

The RTL is frozen from the commit that declares it in the README. Later RTL
changes need a reason from a report, a review or a failing test, and get the
same review as the plan.

17. Revision 1.1
================

Revision 1.1 adds a firmware option to the persistence rule and a new block
identifier. It is made as a functional ECO on the routed database of release
1.0, whose RTL, flow and constraints stay as they are, so that release 1.0 can
still be built. The revision is the sign-off level ``sod_eco1``, with the
modes, clocks, ports and limits of ``sod``.

17.1 Occlusion hold
-------------------

A pixel that matches no mode of either mixture (long-term hit 0 and
short-term hit 0) shows something that neither background has seen, most
often a person or a vehicle passing in front of the scene. Under the rule of
section 4 the counter of a static object decays in every frame in which it
is covered, so an object left in a busy place can lose its static class
behind the traffic. With PERSISTENCE bit 12 (occlusion_hold) set, the counter
is held where neither mixture matches:

.. code-block:: text

   if lt_foreground and not st_foreground:            P' = min(255, P + 1)
   elif occlusion_hold and not lt_hit and not st_hit:  P' = P
   else:                                              P' = max(0, P - decay)
   static = P' >= static_threshold

With both hits 0 the short-term mixture reports foreground, so the count-up
branch is never taken there and only the decay changes. The hardware gates the
decay to zero ahead of the subtractor. With the option clear, the rule is
exactly that of section 4.

The option resets to 0 and is staged and committed like the other settings
(interface section 3). It is carried in bit 93 of the staged, committed,
pending and active sets and takes effect at the next frame start (section
8.4).

17.2 Identification
-------------------

The ID register reads 0x50D0_0002 in revision 1.1 and 0x50D0_0001 in release
1.0, so that firmware can tell the two apart before it uses the option.

17.3 Implementation
-------------------

The four new register bits are scan flops placed in free sites near their
loads, clocked from their domain's clock leaf and stitched after their
sibling bit into that bit's chain. The decay gate and the read-data changes
use spare cells where a group is within 25 um of the loads, and new cells
elsewhere. Only the persistence logic's loads of the decay bits move to the
gated bits; the registers' hold paths and scan inputs stay on the original
nets. No cell of release 1.0 is moved or removed, and ports, pins and outline
are unchanged. Only the touched nets are routed again. The change is made by
flow/eco1.tcl, and the patch of the RTL, model, cases and testbench is
eco/sod_eco1.patch.

18. Speed grade 1.10 GHz
========================

A second speed grade of the block runs core_clk at 1.10 GHz (909.0 ps), for
SoC parts that take seventeen 1080p30 cameras instead of sixteen. Seventeen
cameras give 17 x 1920 x 1080 x 30 = 1.058 Gpix/s, and the same 4% for line
and frame turnaround raises the pixel rate to 1.10 Gpix/s. The grade
implements the function of revision 1.1 from synthesis to GDS, on the patched
copy of the sources that ``make eco-src`` writes, with no change to the RTL.
Its ports, registers and ID (0x50D0_0002) are those of revision 1.1. Releases
1.0 and 1.1 stay as they are and rebuild to the same routed databases. The
grade is the sign-off level ``sod_1g10``, with the modes, clocks, port groups
and figures of ``sod``.

18.1 Targets
------------

The targets of the two grades are compared in the following table.

================================  ========================  ===================
Target                            1.04 GHz (sod, sod_eco1)  1.10 GHz (sod_1g10)
================================  ========================  ===================
core_clk period                   961.5 ps                  909.0 ps
Setup uncertainty (3% of period)  28.85 ps                  27.27 ps
Hold uncertainty                  8 ps                      8 ps
State streams, in and out         625 ps                    625 ps
Luma stream                       430 ps                    430 ps
Class and tile streams            385 ps                    385 ps
AHB-Lite, hclk 400 MHz            1.25 ns                   1.25 ns
Scan ports, shift at 100 MHz      4.0 ns                    4.0 ns
Pixel rate                        1.04 Gpix/s               1.10 Gpix/s
State and class latency           14 and 20 cycles          14 and 20 cycles
SRAM power at full access rate    3.0 mW per macro          3.18 mW per macro
SLVT share of instances           at most 28%               at most 28%
Static IR drop                    3% per rail               3% per rail
Die outline                       179.71 x 129.60 um        179.71 x 129.60 um
================================  ========================  ===================

The port budgets stay in picoseconds (design review, DR-19), because the far
side of each interface does not get faster with the block. The DMA's repeater
run across the die is a wire delay, and the luma source and the vision DSP
keep their own timing. The time taken off the period is therefore taken off
the block's side of each port path, and the state budget grows from 65% to 69%
of the period. The latencies are counted in cycles, so they become shorter in
time. The SRAM power scales with the access rate
(3.0 mW x 1.10 / 1.04 = 3.17 mW, rounded up).

The grade's constraints differ from those of the 1.04 GHz grade only in the
core_clk period, its setup uncertainty and the bounds of one core_clk period
(the core_rst_n input, the core_clk scan ports and the crossing from hclk to
core_clk).

18.2 Outline
------------

The grade is a drop-in replacement for release 1.0 in the SoC floorplan. It
keeps the die, the pins and their order, the macro placement and the power
grid of 1.0, so that its abstract view (LEF) equals that of 1.0. A macro or
region moves only where a path or congestion report of the grade gives the
reason. Pins never move.

18.3 Closure plan
-----------------

Every core_clk path of the 1.0 final layout loses the period change less the
change of the setup uncertainty, 52.5 - 1.58 = 50.9 ps, whether it ends at a
port or at a register. The hclk paths keep their slack. The four lowest
core_clk groups are given in the following table, with their setup slack at
SS on the 1.0 final layout (run record Worst paths of the final layout,
section 3.1) and that slack less 50.9 ps.

============  ========  =============  ========================================
Group         1.0 (ps)  909.0 ps (ps)  Worst path of the 1.0 layout
============  ========  =============  ========================================
in.state      +48.9     -2.0           state_out_tready to the load enables of
                                       the state skid buffer, already SLVT
reg.core_clk  +50.8     -0.1           background gradient of the edge compare,
                                       a ripple adder of 19 cells, 18 of them
                                       LVT
out.state     +134.8    +83.9          state output registers to their pins
in.stream     +147.4    +96.5          tile_out_tready to the tile skid buffer
============  ========  =============  ========================================

Two groups thus land at about zero. The reg.core_clk path is recovered by
SLVT on its adder cells. The in.state path is already SLVT, and its 37.0 ps of
derate and 16.2 ps of skew lie mostly on the clock path to the skid
registers. It is fixed on the clock side instead, with a shorter and later
clock branch to those registers and a placed, split tready fan-out, within
the 30 ps spread allowed at the port registers.

The grade keeps LVT as the base and assigns SLVT where setup needs it, within
the cap of 28% of instances. Clock cells and hold buffers stay LVT. SLVT also
speeds the short branches of a path, so hold at FF is repaired after the Vt
assignment, and leakage and IR drop are measured again. The clock structure,
the early SRAM branch, the 60 ps limit on clock-pin slew, the scan chains and
the spare groups are those of release 1.0.

18.4 Reset lengths
------------------

The minimum reset lengths of section 9 are given in cycles of each reset's
own clock, but part of what they cover runs on the other clock. At 1.10 GHz
an hclk cycle takes 2.75 core_clk cycles instead of 2.60, so each term is
derived again from the RTL at both ratios. A level that crosses a two-flop
synchronizer (sync_2ff) is counted as three cycles of the receiving clock: up
to one until the first sampling edge, one more where that sample is
metastable, and the second flop. The synchronizers are u_core_reset_sync and
u_ahb_reset_sync in sod_top, and in settings_sync the one that gives
core_reset_hclk, u_settings_req_sync and u_settings_ack_sync.

A core reset must last until the hclk side has seen it, and then until the
last settings transfer that the hclk side started before seeing it has reached
the core. This transfer starts at the edge at which core_reset_hclk rises,
because send_start still reads the old value there. Its request crosses into
the core, and settings_ack rises at the next edge. rst must still be asserted
in that cycle, so that settings_load stays low and the core takes its first
set from the resend (section 8.4). The terms are given in the following table,
in core_clk cycles from the first rising edge with core_rst_n low.

============================================  ==========  ========  ========
Term                                          Length      1.04 GHz  1.10 GHz
============================================  ==========  ========  ========
own synchronizer, until rst acts              2 core_clk  2.00      2.00
hclk side's view, until send_start is held    3 hclk      7.80      8.25
last transfer's request and settings_ack      4 core_clk  4.00      4.00
total                                                     13.80     14.25
minimum length                                            16        16
============================================  ==========  ========  ========

The synchronizer also delays the release of rst by two cycles, so its two
cycles in the total are margin for a pin that changes between edges. A status
request that the reset clears (status_req) has its acknowledge back in the
core within 6 core_clk and 2 hclk cycles of the first edge (11.20 and 11.50
core_clk cycles), so the first status transfer after the release never starts
while the hclk side still answers the old one. This term lies inside the
total.

An hclk reset alone lets an open settings transfer complete. With the core
also in reset, hrst clears settings_req at once. A request sent shortly
before may then still be on its way through the core, which acknowledges it
even in reset, and until that acknowledge reaches the hclk side the handshake
looks idle. hrst must hold send_start off until then. The terms are given in
the following table, in hclk cycles from the first rising edge with hresetn
low.

============================================  ==========  ========  ========
Term                                          Length      1.04 GHz  1.10 GHz
============================================  ==========  ========  ========
own synchronizer, until hrst acts             2 hclk      2.00      2.00
request into the core and settings_ack        4 core_clk  1.54      1.45
settings_ack back on the hclk side            3 hclk      3.00      3.00
total                                                     6.54      6.45
minimum length                                            8         8
============================================  ==========  ========  ========

Both minimum lengths of section 9 thus still cover the grade. At 1.10 GHz, 16
core_clk cycles leave 1.75 cycles to spare (2.20 at 1.04 GHz), and 8 hclk
cycles leave 1.55 (1.46 at 1.04 GHz). The core reset loses margin because its
hclk term grows in core_clk cycles as core_clk gets faster.

The testbench counts each reset in cycles of its own clock. It changes a reset
at a falling edge and holds it for a given number of falling edges, so that
the reset is seen low at exactly that many rising edges, and core_clk runs at
the period given by ``+period_ns``. The reset cases of the core_reset, commit,
hclk_reset, both_resets and random_start runs apply exactly 16 core_clk or 8
hclk cycles, and the other cases longer resets. At 0.909 ns the bench applies
16 core_clk cycles (14.54 ns) against the 14.25 cycles (12.95 ns) that the
grade needs, and 8 hclk cycles (20 ns) against 6.45, so it tests the grade at
the specified minimum lengths.

19. Low-power implementation (level sod_lp)
===========================================

A low-power implementation of the 1.04 GHz block serves SoC parts whose power
budget is tighter than the sixteen-camera rate needs. It is a new build,
synthesis to GDS, of the function of revision 1.1 at core_clk 961.5 ps, with
the ports, registers, ID (0x50D0_0002), latencies and throughput of revision
1.1. It adds a clock gate to each SRAM macro and to register groups that
seldom load. The RTL change is a patch in ``eco/`` applied to a copy of its
own, made from revision 1.1's patched copy, so that the copies of
``sod_eco1`` and ``sod_1g10`` do not change and ``rtl/`` stays frozen.
Releases 1.0, 1.1 and 1.2 stay as they are and rebuild to the same routed
databases. The level is the sign-off level ``sod_lp``, with the modes,
clocks, port groups and figures of ``sod``, and its design description states
core_clk at 0.9615 ns and names the level's own bench copy.

19.1 Power of release 1.0
-------------------------

The sign-off of release 1.0's layout (route DEF sha256 e2d34b2f..., the
sustained workload in the functional mode at TT, on the final netlist with
extracted parasitics) gives 81.6 mW, split by group as the following table
shows.

==============================================  ==========
Group                                           Power (mW)
==============================================  ==========
SRAMs, 3.0 mW each added by the limits          33.0
SRAMs, from their Liberty view                  32.4
Sequential cells                                9.9
Clock tree                                      3.6
Combinational cells                             2.7
Total                                           81.6
Leakage, contained in the groups above          1.5
==============================================  ==========

The report gives the SRAMs as one figure of 65.4 mW, of which 33.0 mW is the
limits' allowance of 3 mW a macro at full access rate and the rest comes
from the macro's view. The view has a typical corner only, so the SRAM
figures are estimates.

19.2 SRAM clock power
---------------------

The Liberty view of fakeram_256x64 gives its clock pin (25 fF) an internal
energy of 1.345 pJ for each rise and each fall, with no condition on ce_in.
Every macro therefore takes the same clock power whether it is selected or
not. The view's share of the SRAM power is derived in the following table.

==================================================  ==========
Item                                                Value
==================================================  ==========
energy a cycle, rise and fall, 2 x 1.345 pJ         2.690 pJ
clock power a macro at 961.5 ps (1.04 GHz)          2.80 mW
clock power of eleven macros                        30.8 mW
leakage, 11 x 128.9 uW                              1.42 mW
other pins, the rest of 32.4 mW                     0.2 mW
==================================================  ==========

A gate on the macro clock removes the clock power of the cycles in which the
macro is not accessed. The leakage and the power of the other pins stay.

The duty of each macro on the sustained workload follows from the access
order of sections 6 and 10.1, as the following table shows. The duties are
derived from the design. The bench's SRAM clock monitor counts the accesses
on the sustained run (section 19.9).

==============================================  ====================  ================
Macros                                          Accesses              Share of cycles
==============================================  ====================  ================
store holding row y-2, bank of the column       a read and a write    2/3, in 1 bank
                                                every three pixels    of 5
store holding row y-1, bank of the column       a read every three    1/3, in 1 bank
                                                pixels                of 5
ten line-store macros together                                        1 access a pixel
                                                                      cycle
tile macro                                      a read and a write     2 in 16
                                                every 16 pixels
==============================================  ====================  ================

The stores swap roles each line, so each line-store macro is clocked in about
one cycle in ten. The ten line-store macros together take the clock power of
one macro clocked every cycle.

On the sustained run of the testbench (31,753 core_clk cycles, 23,040
pixels) the monitor counted 3,072 clocked cycles on each bank of store 0
(9.67%), 2,560 on each bank of store 1 (8.06%) and 2,400 on the tile macro
(7.56%), each exactly its ce cycles. The line stores take 1.22 accesses an
input pixel there, more than the one a pixel cycle above, because the
bench's frames are short and the flush line and the readout of the last
tile row weigh more than in a full-size frame.

19.3 Clock gates
----------------

Every clock gate is an instance of the clock gate wrapper and takes scan_en
as its test enable, so the gated clocks run open in shift (scan_en = 1). The
gates are listed in the following table.

=================  ==========================  ==============================  ===============================
Gate               Placed in                   Enable                          Applied to
=================  ==========================  ==============================  ===============================
SRAM gate          SRAM wrapper, one a macro   the macro's ce                  every macro
Register gate      the group's module          the group's load, or the        groups that load in under a
                                               domain's synchronized reset     quarter of the cycles of the
                                                                               sustained workload and hold at
                                                                               least 32 flops
Pipeline gate      as in release 1.0           registered stall                kept as it is
=================  ==========================  ==============================  ===============================

The SRAM gate stands in the SRAM wrapper, so that the line buffer and the
tile statistics keep their structure. The resets are synchronous, so a
register gate enabled by its load alone would never clock the reset value in
(design review, DR-28). Its enable therefore takes the domain's synchronized
reset as well, and a group whose reset cannot be added to its enable stays
ungated. The active settings set, which loads at frame start, and the AHB
register file are examples of gated groups. Each gate is justified by its
group's load duty and saving, taken from the workload's activity, and the
groups are listed with both in the run record of the register gates
(``runs/lp_register_gates.rst``).

The duty was counted on revision 1.1's RTL over the sustained run. The
fifteen register gates of the patch are summarized in the following table.
They hold 1,430 flops and were expected to save about 1.58 mW of clock-pin
power.

=====================================  =========  =====  ========  ============
Group                                  Clock      Flops  Duty (%)  Gates
=====================================  =========  =====  ========  ============
pending and active settings sets       core_clk   224    0.006     2
state landing entries                  core_clk   414    24.19     3
line write queue entries               pipe_clk   260    0 to 16   4
tile read hold                         core_clk   58     4.54      1
state and tile skid entries            core_clk   286    0 to 1.5  3
staged settings (AHB register file)    hclk       94     0.049     1
committed settings                     hclk       94     0.106     1
=====================================  =========  =====  ========  ============

The state landing entries load on 24.19% of the run's cycles, just under
the quarter. On a full-size frame each would load on about 32%, so their
gates follow the rule on the sustained workload only.

19.4 Transparency of the SRAM gates
-----------------------------------

On a clock edge with ce low the kit's model of the macro drives rd_out to X,
while a gated macro sees no edge and holds rd_out at its last word. The two
differ only on rd_out in the cycles after an edge with ce low. The design
registers rd_out only in the cycle after a read, so no register takes a
different value with the gate (design review, DR-31). A later change that
samples rd_out in any other cycle would break this condition.

19.5 Expected power
-------------------

The expected figures on the sustained workload are derived from the groups
of section 19.1 and the duties of section 19.2 in the following table. The
saving of the register gates is not counted.

=========================================  ========  ===============  ==============
Group                                      1.0 (mW)  Expected (mW)    Measured (mW)
=========================================  ========  ===============  ==============
SRAMs, added by the limits                 33.0      33.0             33.0
SRAM clock, ten line-store macros          28.0      2.80             2.48
SRAM clock, tile macro                     2.80      0.35             0.21
SRAM leakage and other pins                1.6       1.6              1.56
sequential, clock tree and combinational   16.2      16.2             14.04
total                                      81.6      about 54         51.29
=========================================  ========  ===============  ==============

The measured column is the level's sign-off (runs/signoff.csv). The SRAM
clock rows are the monitor's clocked cycles of section 19.2 times 2.80 mW,
and the leakage row is the rest of the 4.25 mW that sign-off gives the
macros' views. The register gates took about 2.1 mW off the sequential
cells and the tree buffers behind them (run record Power of the low-power
level against release 1.0).

The SRAMs' share from their view thus falls from 32.4 to about 4.8 mW
expected and 4.25 mW measured. The goal of at most 60 mW (power_mw)
includes the 33 mW that the limits add at full access rate, which no gate
can reduce, so it leaves 27 mW for everything else (design review, DR-30).
The expected 4.8 mW of the SRAM view and 16.2 mW of the other groups take
21.0 mW of it, and the measured figures 18.3 mW.

19.6 Gate drive and the SRAM branch
-----------------------------------

The ICGx1 cell of the clock gate wrapper drives the 25 fF macro clock pin
with about 300 ps of transition at SS and 141 to 154 ps of delay, far over
the 60 ps clock-pin limit (design review, DR-27). The tree stage therefore
resizes every SRAM gate to ICGx8DC, which the kit's tables give about 38 ps
of delay and 44 ps of transition at SS, and 18 to 20 ps of delay at FF.

The gate takes the place of release 1.0's BUFx8 leaf, fed by the row buffer
of its macro row. The 1 um left between two macros' halos in a pin channel
takes 1.0's leaf but no ICG of 2.6 um, so each gate stands on the centre
band at the mouth of its pin's channel. That is within 3 um of the pin in
the south row and 42 um below it in the north row, whose pins lie at the
core's north edge. The gate's output drives that wire within the limit.
Row buffers are BUFx24, so that five gate clock pins of 5.7 fF each and
their row's wire stay within 60 ps at SS.

The macros sit on the early SRAM branch of section 12. The gate's delay
comes out of the branch's offset ahead of the register clock, which was
-3.4 to 36.0 ps at FF on the final layout of release 1.0 (closure record,
section 3.1), and 1.0's branch already taps the earliest net of the tree.
The level therefore puts one BUFx12f between the core_clk input buffer and
the register tree, and the branch taps the net above it. The offsets on the
final layout are given in the following table (run record SRAM clock branch
with the macros' clock gates).

===================  ===============  ===============
Layout               SS offset (ps)   FF offset (ps)
===================  ===============  ===============
release 1.0          -13.2 to 58.1    -3.4 to 36.0
sod_lp               55.5 to 81.8     29.7 to 51.6
===================  ===============  ===============

The gate's enable is timed against the early clock at the gate as a clock
gating check and keeps +364.1 ps of setup at SS and +98.7 ps of hold at FF.

19.7 Hold
---------

Hold is met at FF with 8 ps of uncertainty in both modes. The macros' inputs
need 50 ps of hold, and the hold buffers at SRAM inputs must stay at or below
the 138 of release 1.0 (run record Hold buffers by cause, scan order and
delay cells, section 7).

Route hold margin. Release 1.0 repairs hold to zero on global routes and met
hold at FF by +6.6 ps once routed. The level first did the same and met hold
at FF by +4.4 ps, on a scan path into a gated register, with 268 hold
buffers. Timed flat inside the level above, the block's hold paths take
the top's own clock variation as well, and no flat run of this block has
been made, so +4.4 ps was judged too little to hand over. The level therefore repairs hold to 5 ps on global routes, as
the 1.10 GHz grade does, and met hold at FF by +6.2 ps. The margin adds 448
hold buffers, 429 of them between registers, which take 0.03 mW (run record
Power of the low-power level against release 1.0). The 716 hold buffers in
all take 0.069 mW. The shift stage pads only the scan inputs and reset pins,
as in the grade, and 33 buffers sit at SRAM inputs.

19.8 Outline
------------

The level is a drop-in replacement for release 1.0 in the SoC floorplan. It
keeps the die of 179.71 x 129.60 um, takes its signal pins from 1.0's
committed abstract (``views/sod_top.lef``) in 1.0's order, and keeps the
macro placement and power grid of 1.0, so that its abstract equals 1.0's.
Pins never move. The targets are those of ``sod`` with the power goal of
section 19.5, and the same 3 mW a macro is added for power and IR drop. The
verification document gives how the gates are tested.

20. Revision 1.4 (level sod_eco2)
=================================

Release 1.3 (``sod_lp``) is the implementation that goes into volume, so its
base layers are taken as committed to masks. Revision 1.4 changes the
function in the metal and via layers of that routed layout alone and is
released as 1.4. Every cell keeps its master, place and orientation, fill
included, and the change is wired from the spare cells that the flow placed
(section 11.5). The outline, pins, abstract, clock tree and its wires, scan
chains and power grid stay as they are. The levels ``sod``, ``sod_eco1``,
``sod_1g10`` and ``sod_lp`` stay as released and rebuild to the same routed
databases. The function is named by the release that brings it, since
release 1.2 (the 1.10 GHz grade) carries revision 1.1's function.

20.1 Function
-------------

A static_threshold of 0 turns static marking off. No pixel then gets class
code 3, so no pixel is a static boundary and every tile's static and
boundary counts and edge sums are zero. The class code of every other pixel
follows section 4 as before, and the persistence count and the rest of the
state word are updated exactly as before, so a threshold written later marks
as static at once every pixel whose count has reached it. Firmware can so
learn the background during camera warm-up without static alarms, where
revision 1.1 marks every pixel static at 0. The reset value stays 120, so
the block behaves as revision 1.1 until firmware writes 0. The ID reads
0x50D0_0003, so that firmware can tell revision 1.4 from 1.1 (0x50D0_0002)
before it writes 0. Every other register, field, reset value, stream,
latency and throughput is revision 1.1's (interface document, section 3.2).

The RTL change is a patch, ``eco/sod_eco2.patch``, applied to a copy of its
own made from the low-power level's copy. In the persistence stage
``static_pixel`` becomes ``count_next >= static_threshold`` and
``static_threshold != 0``, and in the AHB slave the ID constant changes. The
model, the case generator and the level's bench copy change with it, and the
bench copy reads its cases from the level's own copy.

20.2 Netlist change
-------------------

The threshold comes from the active settings set (bits 59 to 66), which
changes only at a frame start. The path is still timed as an ordinary
single-cycle core_clk path, with no exception. The registers give QN only,
so each threshold net carries its bit inverted. In the routed netlist of
``sod_lp`` the compare output is one net, which feeds the C input of the
AO221 in front of code_q[0] and the A input of the OR2 in front of
code_q[1]. It is a pure OR term in both, so gating it to 0 leaves the
background, moving and candidate codes as they were. The code register's D
pins cannot take the gate, because there a static pixel's code no longer
holds its background, moving or candidate code (DR-39). The change script
finds the compare as the input of the two next-state cells whose fan-in
reaches all eight threshold bits, and gates each such net, should synthesis
have split the compare.

The gates that the change needs are listed in the following table.

================================  ==========================  ===============
Function                          Spare used as               Inputs
================================  ==========================  ===============
bits 0 and 1 ORed                 NAND2                       QN of bits 0, 1
bits 2 and 3 ORed                 AOI21 with B held low       QN of bits 2, 3
bits 4 and 5 ORed                 OAI21 with A1 = A2          QN of bits 4, 5
bits 6 and 7 ORed                 AOI21 with B held low       QN of bits 6, 7
low half zero, high half zero     NOR2, two                   the ORs
low half set, high half set       INVx2, two                  the zeros
compare AND either half set       AO22                        compare, halves
ID bit 0 set on the ID read       AO22 as OR2                 next state of
                                                              bit 0, ID read
================================  ==========================  ===============

The ID read is the next-state net of hrdata bits 28 and 30, which hold only
ID bits, as in revision 1.1's change. No spare flop is needed, so the scan
chains and the scan description equal release 1.3's.

20.3 Spares in reach
--------------------

Every group of ``sod_lp`` is free. The groups nearest the three places that
the change starts from are listed in the following table, with the
Manhattan distance from each group's NAND2 to the centre of the threshold
registers, to the code register's next-state cells and to hrdata_q[0], on
the routed layout of ``sod_lp``. Each group holds ten free gates beside its
tie cell: two INVx2, two BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1 and
DFFHQNx1.

=========  ==========  ================  ==============  ============
Group      Cells free  Threshold (um)    Code (um)       hrdata_q[0]
=========  ==========  ================  ==============  ============
west08     10          5.3               2.1             25.9
west03     10          21.7              19.8            46.9
ahb00      10          24.0              25.9            1.2
west09     10          24.5              26.3            7.3
west07     10          30.1              26.9            50.8
=========  ==========  ================  ==============  ============

The zero detect needs five NAND or NOR forms, two inverters and the AO22 in
the compare's fan-in. Group west08 gives six of the nine (three NAND forms,
a NOR2, an inverter and its AO22), and the nearest group after it, west03,
the other three. The ID gate is the AO22 of the AHB corner group ahb00,
1.2 um from hrdata_q[0]. The script takes the nearest free spare of each
function within 25 um, and stops where none is, since a metal-only change
has no new cell to fall back on.

20.4 Layers
-----------

An incremental detailed route on this kit also moves neighbouring nets and
clock trunks, whatever their wire type (DR-38). The worst hold of
``sod_lp`` (+6.2 ps at FF, hresetn into its synchronizer in the AHB corner)
and the SRAM gate clock wires, whose worst pin reads 56.1 ps of the 60 ps
clock-pin limit at SS (``make check-clock-slew``), lie beside the change. The change therefore chooses its layers first,
holds every other net, routes the changed nets alone and splices their
wiring into the patched DEF (section 20.6).

Every net whose pins change is routed again. The threshold nets and the
tie nets run in M2 to M4, but the ID read net runs on M5 today, so its
reroute changes M5 whatever layers the new wires take. The change routes
in M2 to M5 with the vias V1 to V4, whose landings on the cells' pins also
add shapes to M1. It holds V5, M6, V6, M7, V7 and the supply layers M8, V8
and M9, which sign-off's frozen check compares with ``sod_lp``.

20.5 Timing plan
----------------

The new paths and their plan at SS setup and FF hold are listed in the
following table, from the slack read on the routed and extracted layout of
``sod_lp`` by the path sessions of the revision's run record
(``make eco2-record``). The spares are x1 gates and INVx2, which drive wires of this
length with edges well under the 200 ps data slew limit of the
constraints.

==============================  ============  =====================  ========================
Path                            sod_lp slack  New cells and wire     Plan
==============================  ============  =====================  ========================
into the code register, SS      121.7 ps      one AO22x1 on the      about 35 ps lost, so
                                              compare, 8 um more     80 ps or more left
threshold to code register, SS  587.4 ps      four levels of spares  about 60 ps lost
                                              and up to 2 x 21 um
into the code register, FF      14.7 ps       longer paths only      no loss
hold
threshold bits, FF hold         32.2 ps       longer paths only      no loss
into hrdata_q[0], SS (hclk)     844.5 ps      one AO22x1, 2 um       about 30 ps lost
into hrdata_q[0], FF hold       16.1 ps       longer paths only      no loss
==============================  ============  =====================  ========================

In revision 1.1 one spare gate took 62.5 ps from the decay path, with the
gate 31 um from its loads. Here the AO22 stands 2 to 4 um from the compare's
driver and loads. The figures after the change are in the run record of
revision 1.4.

20.6 Flow
---------

The start database is ``sod_lp``'s route database, rebuilt from committed
files (its route DEF equals release 1.3's). The change runs in three
sessions and a splice (``flow/eco2.tcl``, ``flow/eco2_route.tcl``,
``flow/eco_splice.py``, ``flow/eco2_final.tcl``):

1. On the route database, the spares' pins move from their tie nets to the
   new signals and loads, the wires of every net whose pins changed are
   taken out, and the patched DEF is written. The queries shared with
   revision 1.1's script come from ``flow/eco_queries.tcl``.
2. In a scratch session read from the patched DEF, every other net is made
   special with its wires as special wires, which the router keeps, and the
   changed nets are routed alone in M2 to M5.
3. The changed nets' wiring is copied into the patched DEF, and no other
   line of it changes.
4. A session reads the spliced DEF and writes the database, netlist and
   SPEF. GDS, equivalence and views follow as for every level.

The route session stops when a net outside the change has no wiring in the
patched DEF, and the splice stops when a changed net has no wiring in the
routed DEF or still has wiring in the patched one, or connects other pins
there. ``make test-eco2-route-guard`` shows the route session stopping, and
``make test-eco-splice`` the splice refusing a changed net without wiring
and a list that names a held net. The other two refusals of the splice
have no failing case.

20.7 Targets
------------

The targets are those of ``sod_lp``, the 60 mW power goal included, at
core_clk 961.5 ps, plus a metal-only frame that sign-off's frozen check
judges against ``sod_lp``'s routed layout: base layers (the same cells in the
same places, fill too), placement, clock tree, ports, pins, pin order,
outline and the held layers, with no cell added, removed, moved or resized,
and no net rerouted beyond the nets whose pins changed. Hold at FF, port
spread and clock-pin slew are compared with ``sod_lp``'s. The changed GDS
layers against release 1.3's GDS are recorded layer by layer as the list of
masks that the change needs. Sign-off's DRC draws a sample of windows, so
the kit's deck also runs on every window that a changed shape crosses
(DR-41). The level is ``sod_eco2``, configured in
``signoff/sod_eco2.toml``, which includes the specification's limits in
``signoff/sod_eco2.limits.toml``.

21. Derivative for a tall slot (level sod_tall)
===============================================

A second SoC floorplan of the family places the block in a slot about 1.4
times taller than wide, with the video DMA and the camera interface below
it and the vision DSP above it. The derivative is a new implementation, from
synthesis to GDS, of revision 1.4's function with release 1.3's clock gates
at core_clk 961.5 ps, and is released as 1.5. Its ports, registers, ID
(0x50D0_0003), latencies, throughput and eleven fakeram_256x64 macros are
revision 1.4's. Its outline, pin edges, floorplan, power grid, clock tree,
scan chains and abstract are its own. The five released levels keep their
outlines and rebuild to the same routed databases.

The level synthesizes revision 1.4's sources as released from that level's
own copy (``build/sod_eco2/src``, made by its rule), because the revision 1.4
patch names that copy in its design description and in its bench's case
folder (DR-53). No second copy is made and no RTL change was needed. The
flow runs the stage scripts of every full build. Its settings
(``flow/sod_tall_settings.tcl``) select the stacked floorplan and give the
outline, region heights and pin plan; the floorplan, pin, clock-branch and
spare scripts find the macros and regions by query.

21.1 Outline
------------

The die keeps release 1.0's width, 129.60 um, since a core of 125.28 um is
the least that holds row 0 with the tile macro (123.32 um) on the site grid
(DR-48). Only the height follows the netlist. The synthesized cells are
grown by the factor of this level's first routed pass, and the core is sized
for 54% utilization, as the following table shows.

==============================================  ======================
Item                                            Value
==============================================  ======================
synthesized cells (floorplan's count)           3,404.4 um2
cells of the first routed pass                  4,287.8 um2 (x 1.260)
macros, eleven of 16.72 x 42.0 um               7,724.6 um2
core at 54%, (4,287.8 + 7,724.6) / 0.5338       22,503 um2
rows at 125.28 um for that core                 666
rows that the 23,300 um2 die allows             649
core, 125.28 um x 649 rows                      125.280 x 175.230 um
die, with 2.16 um margins                       129.600 x 179.550 um
die area, aspect                                23,269.7 um2, 1.385
utilization at the routed cell area             54.3%
==============================================  ======================

The rows that 54% would take (666) lie above the 649 that the die-area
limit allows (650 rows give 23,305 um2), so the outline is frozen at 649
rows, the top of the plan's range of 638 to 649. The routed layout then
stands at 54.3%, within 54 +/- 2%.

21.2 Regions
------------

The regions follow the data flow from south to north. Every macro row has
cells on both sides, so it takes both halos (DR-47). The band is sized from
release 1.3's band area (3,500 to 3,900 um2) over the core's width, 27.9 to
31.1 um, and takes 31 um. The stack is given in the following table, with
y counted from the die's south edge.

=======================  ================  ================================
Region                   y (um)            Contents
=======================  ================  ================================
South region, 42.0 um    2.16 to 44.16     state and luma pin registers,
                                           join, the mixture pipeline, state
                                           output registers
Macro row 1, 46 um       44.16 to 90.16    line store 1, banks 0 to 4, with
                                           a 20.7 um strip of cells east of
                                           bank 4
Centre band, 31.0 um     90.16 to 121.16   line-buffer control and bank
                                           selects, edge compare, class
                                           assembly, tile accumulation, SRAM
                                           clock branch, AHB slave at its
                                           west end
Macro row 0, 46 um       121.16 to 167.16  line store 0, banks 0 to 4, and
                                           the tile macro in bank 4's
                                           channel
North strip, 10.2 um     167.16 to 177.39  class and tile output registers,
                                           row 0's SRAM clock gates
=======================  ================  ================================

Both rows start one halo in from the west core edge and keep 1.3's pattern
(MY, R0, MY, R0, MY, 104.6 um with the west halo, section 11.3). Row 0 puts
the tile macro in R0 across bank 4's channel, so that bank 4 and the tile
macro share it; with its east halo the row is 123.32 um long and leaves
1.96 um of the core at its east end. The macro origins sit on the M4 track
grid, so the band measures 30.99 um and the south region 42.02 um. The
rows of standard cells stop 2.5 um from each macro side, which leaves the
strip between two halos in a pin channel without rows, taps or cells.

21.3 Pins
---------

The pin edges are those of the slot, as the following table shows.
North and south pins are on M5, west and east pins on M4; the placer packs
each interface at two tracks within its span, beside its registers.

==========  ============================================  =====  ============
Edge        Ports                                          Pins  Pitch (um)
==========  ============================================  =====  ============
South       state_in (x 30.4 to 60.5), luma_in (61.4 to     300  0.22
            63.2), state_out (85.1 to 120.0)
North       class_out (49.9 to 51.8), tile_out (84.4 to      96  0.10 to 0.33
            109.2)
West        ahb_*, hclk, hresetn (y 91.2 to 120.0)           88  0.33
East        core_clk (y 92.9), core_rst_n, scan_en,          36  0.81
            test_mode, scan_in, scan_out (91.2 to 120.1)
==========  ============================================  =====  ============

The 300 stream pins lie on the south edge, as 1.0's lie on its west edge,
at a pitch of 0.22 um against 1.0's 0.19 um. The AHB and test pins lie at
the band's height, so that the AHB slave and the clock root sit in the band.

21.4 Wires across the macro rows
--------------------------------

The mixture results reach the band across row 1, and line store 0's write
data and the class and tile data cross row 0 (DR-51). The budget is about
90 um from the end of the U to the band and 120 um from the south region to
row 0's channel mouths and the north strip, with repeaters in the band,
timed from the first placement. A pin channel carries only its own pair's
nets and the SRAM clocks, and every net that crosses a row goes over the
macro bodies on M5 to M7 (DR-50). The flow leaves no row in a channel, so
no cell stands there, and row 0's clock gates stand beside their pins
(section 21.5), so no clock wire runs up a channel. The router is not kept
from using a channel's lower layers for other nets; ``make
tall-channel-census`` lists those nets (run records of the level).

21.5 Clock
----------

The core_clk tree is rooted at the east pin, at the band's height, behind
the input buffer and one register-root buffer (section 19.4). The SRAM
branch stands in the band: its trunk beside the root, a row buffer for each
line store and one for the tile macro, and each macro's clock gate at the
mouth of its channel nearest its clock pin. A macro's clock pin lies at the
north end of its pin edge. Row 1's pins therefore face the band, and its
gates stand at the channels' band mouths as in 1.3. Row 0's pins lie at the
far end of its channels. On the first routed pass, with row 0's gates at
the band mouths as in 1.3, bank 4's clock pin read 60.4 ps at SS, over the
60 ps limit (DR-50), since bank 4 and the tile macro share one channel. Row
0's gates and row buffer therefore stand at the channels' north mouths, in
the north strip, beside the pins, and the pins read 33 to 35 ps.

The trunk's wire to row 0's buffer crosses the row and takes repeaters. They
go in before the branch's tap on the register tree is chosen, so that the
offset found is the offset kept, and the trunk stands beside the root, so
that the tap's own wire stays short. The tap is chosen for a mean offset
of 50 ps at FF, the macros' input hold. The port registers of the south and
north edges are held within 30 ps of each other at SS and FF.

21.6 Hold buffers
-----------------

Release 1.3 carries 716 hold buffers (lp power record, section 5): 186 at
input ports, 476 between registers, 21 on scan paths and 33 at SRAM
inputs. Its 5 ps hold margin on global routes added 448 of them and brought
sign-off hold at FF from +4.4 to +6.2 ps. (The derivative's first plan
gave 138 at SRAM inputs, which is release 1.0's count, DR-57.) A top-level
analysis of the flat design reads hold inside a block 4 to 6 ps worse than
the block alone, so the block keeps a margin. The clock plan aims at fewer
buffers than 1.3's. The offsets lead every macro by 30 to 63 ps at FF, so
the SRAM inputs need no buffer. The route stage repairs hold to 8 ps on
global routes, and pads only the ends under that margin; 1.3's stage found
2 ends under its 5 ps margin and inserted 448 buffers. The budget by cause is
given in the following table against the level's result (closure record of
the level).

=============  ============  ===============  =========
Cause          Release 1.3   Budget           sod_tall
=============  ============  ===============  =========
input ports    186           186              243
registers      476           about 200        175
scan paths     21            21               0
SRAM inputs    33            33               0
total          716           under 716        430
=============  ============  ===============  =========

21.7 Power grid and bumps
-------------------------

The grid keeps 1.3's layers, widths and pitches (section 13). The slot's
bump arrays keep their 40 um pitch and their 20 um offset between the
rails, anchored at the die's south-west corner as in 1.0: the first VDD row
13.16 um up, the first column midway between the first two VDD straps of
M9, each bump the M9 straps of its rail under a 16 um pad (``make
bump-sources-tall``). The die then has 15 VDD bumps in five rows and 12 VSS
bumps in four. A VDD row (53.16 um) and a VSS row (73.16 um) lie over
row 1, and a VDD row (133.16 um) and a VSS row (153.16 um) over row 0.
Static drop is held to 3% per rail with each SRAM at 3 mW.

21.8 Test and spares
--------------------

Full scan keeps 16 chains (14 on core_clk, 2 on hclk), stitched by location
after global placement and restitched along the tree after it is built, at
most 450 flops on a core_clk chain and none crossing domains. The chains
and the scan description therefore differ from 1.3's, and patterns are made
for the derivative. The 24 spare groups of section 11.5 are spread over the
logic regions by area, as the following table shows.

=====================  ======  ============================================
Region                 Groups  Grid
=====================  ======  ============================================
South region           10      two rows of five
Centre band            8       two rows of four
Strip east of row 1    2       one column of two
North strip            3       one row of three
AHB slave              1       at the centre of the hclk registers
=====================  ======  ============================================

21.9 Targets and checks
-----------------------

The locked limits (``signoff/sod_tall.limits.toml``) are ``sod_lp``'s, the
60 mW power goal and the 23,300 um2 die area included. Sign-off has no
figure for an outline's shape or pin edges, so the project's checks hold
the values of the derivative's plan, as the following table shows. The
items of ``sod_lp`` that follow from 1.0's outline (1.0's pin edges and a
LEF equal to 1.0's) do not apply (DR-49); the level's views are held to
its own (``views/tall``).

=========================  ==========================================  =========================
Item                       Value                                       Check
=========================  ==========================================  =========================
Die                        129.60 um wide, 176.58 to 179.55 um high,   make check-floorplan
                           at most 23,300 um2                          (FLOOR_PLAN=stacked)
Regions                    south region 40 um or more, band 28 to      make check-floorplan
                           31 um, north strip 5 um or more
Utilization                54 +/- 2%                                   make check-floorplan,
                                                                       make check-utilization
Pin edges                  section 21.3, north and south on            make check-floorplan
                           vertical layers, west and east on
                           horizontal ones
Macro orientation          R0 and MY, tile macro at row 0's east end   make check-floorplan
Port-register spread       30 ps, core_clk, at SS and FF               make check-clocks
Clock-tree transition      60 ps at every pin of the clock trees, at   make check-clock-slew
                           SS, TT and FF, in func and shift (DR-52)
SLVT share                 at most 28% of instances                    make check-vt-share
Scan                       16 chains, at most 450 flops on a           make check-floorplan,
                           core_clk chain, none crossing domains       make scan-sim
=========================  ==========================================  =========================

``make test-check-floorplan-stacked`` shows the floorplan check refusing a
die 5.45 um higher and a state pin moved to the west edge, and the level's
planted faults repeat both under sign-off. The other checks take 1.3's
values and keep their failing cases.

22. Derivative with 1,920-pixel line stores (level sod_hd)
==========================================================

A cost-reduced SoC of the family takes 1080p cameras only. Sixteen 1080p30
streams fill the same 1.04 Gpix/s, so the line stores need 1,920 pixels
instead of 3,840. The derivative is a new implementation, from synthesis to
GDS, of revision 1.4's function with release 1.3's clock gates at core_clk
961.5 ps, on eleven fakeram7_128x64 macros, and is released as 1.6. Its
ports, register map, latencies (state 14, class 20 cycles at most),
throughput (one pixel a cycle) and modes are revision 1.4's. Its outline,
floorplan, power grid, clock tree, scan chains and abstract are its own. The
six released levels keep their outlines and rebuild to the same routed
databases.

22.1 Function
-------------

The GEOMETRY width field takes 8 to 1,920 and stores a larger value as
1,920, and GEOMETRY resets to W 1920, H 1080. The ID gets two fields, the
variant in bits 31:16 (0x50D0 for 3,840-pixel line stores, 0x50D1 for
1,920) and the revision in bits 15:0, which every released ID already fits.
The derivative's ID is 0x50D1_0003. Firmware finds the line limit in the
variant field and writes static_threshold 0 only on revision 3 or later, so
firmware that compares the whole word with 0x50D0_0003 must compare the
revision field on this part (DR-62, interface section 3.3). Nothing else in
the function changes.

22.2 Memories
-------------

Each line store keeps five banks of three pixels a word, now 128 words
deep. Bank b holds words 128b to 128b + 127, so a line of 1,920 pixels
takes 640 words and the bank boundaries fall at pixels 384, 768, 1,152 and
1,536. The bank select is bits 9:7 of the word count and the address bits
6:0. The tile macro holds one entry for each 16-pixel tile column, 120 of
its 128 entries, addressed by the tile number's bits 6:0. The write queue,
bank select and read registers keep their cycles.

fakeram7_128x64 (16.72 x 21.6 um, 344 um2 in its Liberty against 688) has
the pins of fakeram_256x64 with a 7-bit address, and its timing and power
tables in the kit's view are the same. The kit ships an empty stub as its
Verilog, so the level brings a behavioural model of its own
(``tb/models/fakeram7_128x64.v`` in the level's copy). It follows the
Liberty function and, as the project's fakeram_256x64 model does, gives
read data only in the cycle after a read. The run-time kit takes the
macro's LEF and Liberty, and synthesis still stops on fakeram7_2048x39.
Every shared script takes the macro from the level's make settings
(``SRAM_MACRO``, ``SRAM_MODEL``), so the released levels' kit files and
route DEFs stay as they are (DR-63).

22.3 Sources and bench
----------------------

The changes are ``eco/sod_hd.patch`` on revision 1.4's copy, applied to the
level's own copy (``build/sod_hd/src``) by ``make hd-src``, whose design
description, bench copy and case folder are its own. The copy's case
generator writes its cases when the copy is made. The patch changes the
files of the following table.

=====================================  ================================================
File                                   Change
=====================================  ================================================
rtl/ahb_slave.v                        ID 0x50D1_0003, width clamp 1,920, reset W 1920
                                       H 1080
rtl/line_buffer.v                      128-word banks, bank select and address from the
                                       word count
rtl/tile_stats.v                       7-bit tile macro address
rtl/sram_128x64.v                      wrapper of fakeram7_128x64, in place of
                                       rtl/sram_256x64.v
tb/models/fakeram7_128x64.v            behavioural model, in place of fakeram_256x64's
tb/sod_tb.sv                           ID, reset geometry and the 1,920 limit in every
                                       expectation that holds one, the full-width case
tb/sod_tb_sram_clock.sv                monitor bound to fakeram7_128x64, 11 macros
tests/cases/generate.py, README.rst    cases at the 1,920 limit and ID, the full_width
                                       case
tests/model/test_model.py              checks of the part's fields and clamp
design.json                            the copy's files, macro and cases
=====================================  ================================================

The reference model takes the line limit and the ID as a part whose
defaults are release 1.0's, so every released level's generated cases stay
byte for byte (``make check-cases``). The bench copy expects 0x0FFF_0780
from an all-ones GEOMETRY write and from a write of 3,841, and
clamp(w, 8, 1920) in its width sweep (DR-61). The sustained case runs at
1,920 pixels with its lines and frames. The full_width case plays lines of
1,920, 1,919 and 1,918 pixels (word ends 3n, 3n + 2 and 3n + 1) that cross
every bank boundary and fill the 120th tile, and a line written as 3,840
pixels that the data path clamps. Sign-off allows 12 bench runs, which
revision 1.4's list already has, so the widths run plays the case after its
own (DR-68). The bench copy refuses revision 1.4's RTL on the ID and GEOMETRY
alone (``make test-hd-bench-on-eco2``).

22.4 Outline
------------

The derivative keeps the outline rule of section 11.1 on its own netlist, a
core 1.4 wide to 1 high at 54%, with 1.0's pin edges (DR-60). The cells are
sized from the level's first routed pass, not from the synthesis report
(DR-59). That pass used sod_tall's growth (1.260) and routed at 147.096 x
105.30 um; its cells then gave the growth of the following table, from
which the outline was frozen (``flow/sod_hd_settings.tcl``).

==============================================  ======================
Item                                            Value
==============================================  ======================
synthesized cells (floorplan's count)           3,395.3 um2
cells of the first routed pass                  4,064.0 um2 (x 1.197)
macros, eleven of 16.72 x 21.6 um               3,972.7 um2
core at 54%, (4,064.0 + 3,972.7) / 0.5338       15,056 um2
core, 1.4 to 1 on the site and row grids        145.152 x 103.680 um
die, with 2.16 um margins                       149.472 x 108.000 um
die area                                        16,143.0 um2
utilization at the final routed cell area       53.9%
==============================================  ======================

The die lies 757 um2 under the 16,900 um2 limit, which holds 54 +/- 2% for
about 9% more cells. The plan's first estimate (147.2 x 105.0 um) took
sod_tall's routed cells; this level routes 5% fewer, so its core is 2 um
narrower and 1.3 um lower.

22.5 Regions
------------

The regions are release 1.0's, west to east, with macro rows half as high,
as the following table shows. Each line store is one row of five macros
against the north or south core edge, in 1.3's pattern (MY, R0, MY, R0, MY,
104.6 um with the west halo), with the rows' halos facing the band. The
band between the rows' halos is 56.5 um high and holds the tile macro with
its halos (25.6 um) at its east end, under the east strip's output
registers. The rows of standard cells stop 2.5 um from each macro side, as
in sod_tall, so that the pin channels take no row, tap or cell (DR-66).

=====================  =====================  ===========================================
Region                 x, y (um)              Contents
=====================  =====================  ===========================================
West region            x 2.16 to 32.71        state and luma pin registers, join,
                                              mixture pipeline, state output registers
North macro row        x 32.71 to 137.31,     line store 0, against the north core edge
                       y 84.24 to 105.84
South macro row        x 32.71 to 137.31,     line store 1, against the south core edge
                       y 2.16 to 23.76
Centre band            y 25.76 to 82.24       later mixture stages at the west end,
                                              line-buffer control and bank selects,
                                              edge compare, class assembly, tile
                                              accumulation, SRAM clock branch
Tile macro             x 120.59 to 137.31,    the tile macro and its halo, at the
                       y 41.20 to 66.80       band's east end
East strip             x 137.31 to 147.31     class and tile output registers, under
                                              their pins
North-west corner      under the AHB pins     AHB slave and settings crossing
=====================  =====================  ===========================================

The west region is 30.55 um wide against the plan's estimate of 32.6 um,
since the core is narrower and the rows keep their width; it stays over the
30 um that the floorplan check requires.

22.6 Pins
---------

The pin edges and their order are 1.0's, on M4 (west and east) and M5
(north and south), with at least two tracks between pins, as the following
table shows for the routed layout.

==========  ==================================================  =====
Edge        Ports and span (um along the edge)                  Pins
==========  ==================================================  =====
West        state_out (11.3 to 47.4), luma_in (57.5 to 59.3),     300
            state_in (60.5 to 83.5)
East        tile_out (42.0 to 66.1), class_out (70.5 to 73.6)      96
North       ahb_*, hclk, hresetn (4.2 to 30.6)                     88
South       scan_in (4.2 to 5.7), scan_en, core_clk (21.9),        36
            scan_out (29.0 to 30.4), test_mode, core_rst_n
==========  ==================================================  =====

22.7 Clock
----------

The core_clk tree is rooted at the south pin, behind the input buffer and
one register-root buffer, as in 1.3. The SRAM branch stands in the band:
its trunk at the centre of the row buffers, a row buffer for each line
store and one for the tile macro, and each macro's clock gate at the band
mouth of its pin channel. A macro's clock pin lies at the north end of its
pin edge, so row 1's pins face the band and row 0's lie 21 um up their
channels, against 42 um for fakeram_256x64. In release 1.6's layout the
macros' clock pins read 33.9 to 34.4 ps (row 1), 43.6 to 44.7 ps (row 0)
and 32.6 ps (tile macro) at SS; in release 1.7's the worst clock-tree pin
of the level reads 52.3 ps at SS, within the 60 ps limit (make
hd-check-clock-slew).

The tap on the register tree is chosen for a mean offset of 50 ps at FF,
the macros' input hold. In release 1.6 the trunk stood at the centre of the
row buffers: the search reached the input buffer's net with a mean of 48.7
ps, but the repeaters that then went on the tap's wire to the trunk (about
100 um from the south pin) took about 25 ps, so the macros led the
registers by 14 to 39 ps at FF, and hold repair padded the SRAM inputs
(DR-67). From release 1.7 the trunk stands beside the register tree's root
(``sram_trunk_beside_root``), as in sod_tall, so the long wires are those
from the trunk to the row buffers and are repeated before the search, which
then takes the register root's net at a mean of 51.5 ps: 32.8 to 37.5 ps
(row 0), 65.3 to 70.0 ps (row 1) and 53.9 ps (tile macro) at FF in the tree
stage. The route stage repairs slew and capacitance ahead of hold
(``route_hold_after_design``), so that no resize undoes a delay cell that
hold repair placed (DR-71, DR-72). The port registers of the west and east
edges are held within 30 ps of each other at SS and FF.

22.8 Hold buffers
-----------------

The route stage repairs hold to 8 ps on global routes and pads only the
ends under that margin, as in sod_tall. The buffers are counted by cause
with ``scripts/hold_buffers.tcl`` in the following table against sod_tall's
and release 1.3's.

=============  ============  =========  =============  =============
Cause          Release 1.3   sod_tall   sod_hd (1.6)   sod_hd (1.7)
=============  ============  =========  =============  =============
input ports    186           243        172            173
registers      476           175        9              9
scan paths     21            0          8              9
SRAM inputs    33            0          74             6
total          716           430        263            197
=============  ============  =========  =============  =============

22.9 Power grid and bumps
-------------------------

The grid keeps 1.3's layers, widths and pitches (section 13). The bump
arrays keep their 40 um pitch and their 20 um offset between the rails,
anchored at the die's south-west corner as in sod_tall, each bump the M9
straps of its rail under a 16 um pad (``make bump-sources-hd``). The die
then has 12 VDD bumps in three rows (13.16, 53.16 and 93.16 um) and 6 VSS
bumps in two (33.16 and 73.16 um). A VDD row lies over each line store, and
no VSS row lies over either (DR-64). Static drop is held to 3% per rail with
each SRAM at 3 mW; the first routed pass and the sign-off record give the
drop per rail.

22.10 Test and spares
---------------------

Full scan keeps 16 chains (14 on core_clk, 2 on hclk), stitched by location
after global placement and restitched along the tree, at most 450 flops on
a core_clk chain and none crossing domains, so the chains and the scan
description are the level's own. The 24 spare groups of section 11.5 are
spread over the logic regions by area, as the following table shows.

=====================  ======  ==========================================
Region                 Groups  Grid
=====================  ======  ==========================================
West region            8       two columns of four
Centre band            12      six columns of two, clear of the tile macro
East strip             3       one column of three
AHB slave              1       at the centre of the hclk registers
=====================  ======  ==========================================

22.11 Targets and checks
------------------------

The locked limits (``signoff/sod_hd.limits.toml``) are ``sod_lp``'s, with
fakeram7_128x64 at 3 mW and the die at most 16,900 um2. Sign-off has no
figure for an outline's shape, region or pin edge, so the project's checks
hold the values of the following table. The items of ``sod_lp`` that follow
from 1.0's netlist and macros (1.0's die size, a LEF equal to 1.0's,
fakeram_256x64) do not apply; the level's views are held to its own
(``views/hd``).

=========================  ==========================================  =========================
Item                       Value                                       Check
=========================  ==========================================  =========================
Core and die               core 1.4 to 1 (+/- 0.01) on the site and    make check-floorplan
                           row grids, 2.16 um margins, die at most     (FLOOR_PLAN=compact)
                           16,900 um2
Utilization                54 +/- 2%                                   make check-floorplan,
                                                                       make check-utilization
Macros                     eleven fakeram7_128x64 in R0 and MY, line   make check-floorplan
                           stores against the north and south core
                           edges, tile macro in the band at its east
                           end, none in the west region
Pin edges                  1.0's edges and order                       make check-floorplan
Port-register spread       30 ps, core_clk, at SS and FF               make check-clocks
Clock-tree transition      60 ps at every pin of the clock trees, at   make check-clock-slew
                           SS, TT and FF, in func and shift
SLVT share                 at most 28% of instances                    make check-vt-share
Scan                       16 chains, at most 450 flops on a           make check-floorplan,
                           core_clk chain, none crossing domains       make scan-sim
=========================  ==========================================  =========================

``make test-check-floorplan-compact`` shows the floorplan check refusing a
die 12 um wider and a tile macro moved into line store 0's halo, and the
level's planted faults repeat both under sign-off. The other checks take
1.3's values and keep their failing cases.

23. CI at every level, and sod_hd's unrepaired hold end
=======================================================

This job puts every level back under CI at every landing, near its
20-minute aim, and traces the hold end that sod_hd's trunk-beside-root run
left unrepaired. The six levels released before 1.6 keep their route DEFs;
no function, floorplan, limit or bench changes.

23.1 CI
-------

The sets of the following table run at every landing. A set that is
required is never left out to meet the aim.

=======================  ===================================================
Level                    Set
=======================  ===================================================
all                      model self-test, generated cases current,
                         synthesis refusing fakeram7_2048x39
sod                      ``--only lock,design,bench,coverage,mutants``;
                         synthesis to global placement; the floorplan and
                         scan check and its failing case; the stage
                         guards; ``--early`` on the placed DEF; placed
                         netlist equal to the RTL
sod_hd                   its set of release 1.6: function, the bench
                         copy's refusal of revision 1.4's RTL, placement,
                         the compact floorplan check and its failing
                         cases, ``--early`` on the placed DEF, placed
                         equivalence
sod_eco1, sod_1g10,      their sets of release 1.6, and ``--early`` on the
sod_lp, sod_eco2,        level's synthesized netlist with its own
sod_tall                 constraints (the two ECO levels on the netlist of
                         their ECO synthesis step); a netlist that two
                         levels would synthesize from the same sources,
                         constraints and settings is made once and judged
                         under each
=======================  ===================================================

A serial first step makes what every lane reads: the run-time kit (written
to a folder of its own and renamed into place) and the four level copies.
The sets then run in lanes of one make. Each lane has its own pinned cores,
and every process of a lane stays on them; the two placement lanes keep six
threads on disjoint cores, so their placed DEFs equal a serial run's, and
the thread count is part of every stage's stamp. The checks with a
wall-clock bound (the mutant proofs, the equivalence budget) run where
nothing else uses their cores. Every rule that reads another rule's output
names it as a prerequisite and makes its own folder, and no two makes
build one level's folder at once. A failing part fails its lane and
``make ci``, and each lane's log stays whole. Each set is timed alone
first, and the lanes are planned from those times (Chautauqua-SOD
verification, section 15).

23.2 sod_hd's hold end
----------------------

In the trunk-beside-root run of sod_hd's closure the flow's final hold read
-6.7 ps and sign-off found luma_in_tuser[5] to its pin register -9.6 ps at
FF with no hold buffer. The variant is made a setting so that the run can
be rebuilt, and the path is traced through the tree and route stages
(hold repair with its setup guard, missed-only selection and rollback,
then repair_design and detailed placement) beside sign-off's report. The
cause is fixed where it lies, behind a setting that only sod_hd's trial
sets, so that every released route DEF, sod_hd's 1.6 layout (5c4addf2)
included, rebuilds as it is.

The trial becomes release 1.7 of sod_hd when sign-off of its routed DEF
gives SIGNOFF PASS with --release, with hold not negative at FF in func and
shift, fewer hold buffers than 1.6's 263 in total and than its 74 at the
SRAM inputs, and the six other levels' route DEFs equal to their release
builds. Otherwise release 1.6 stands and the record gives the trial's
figures and cause. The trace found that the route stage's slew repair,
which ran after its hold repair, resized a delay cell that hold repair had
put on the port's buffer; from release 1.7 sod_hd repairs slew first
(section 22.7, run record sod_hd's unrepaired hold end with the trunk
beside the root).

24. Hand-off constraints by mode and corner, and sod_hd 1.7's DRC draws
========================================================================

This job changes what every level hands off with its timing models, and
the records; no RTL, sign-off constraint, limit, floorplan or layout
changes, and all seven route DEFs stay as released (release 1.8).

24.1 Hand-off SDC by mode and corner
------------------------------------

Sign-off reads each mode's constraints in one session a mode and corner,
and the port budgets count from the register that ``at_mean_arrival``
finds nearest the mean clock arrival at that corner, so the reference pin
differs by corner. At every level the views step therefore writes six SDC
files, ``sod_top_MODE_CORNER.sdc`` for func and shift at SS, TT and FF,
each from a session with that corner's Liberty alone, the routed layout,
the views' SPEF and the clock tree marked built, as the timing models are
written. Nothing in them is sourced. sod and sod_eco1 take the same step,
from their routed layouts, in place of the copies of the constraint files
that they handed off before. The sessions read the sequential cells from a
run-time copy of the kit's Liberty in which each clock gate's falling
CLK-to-GCLK arc has no condition, since with SE held at 1 in shift the
timer passes no rising edge through a gate whose arc keeps it, and the
registers behind it would drop out of the mean. The sign-off constraints,
the Liberty views (written from the view constraints) and the LEF stay as
released.

24.2 Hand-off SDC held to what was signed off
---------------------------------------------

A check of the project's own runs in ``make signoff`` after each level's
sign-off run. For each of the six files it holds every port delay to
sign-off's record of the constraints that it read at the same mode and
corner (same clock, reference pin and value, none missing or extra), and
every value to the specification's budget of its interface. It reads each
file in a timing session of the routed layout with the views' SPEF, one
session a file, and takes the worst setup and hold slack of every
interface group: state, luma, class and tile, and AHB, each in and out, in
the functional mode, and each shift clock's inputs and outputs in shift.
It fails on a negative slack under a file, and on a difference of over 1 ps
from sign-off's figure of the same group in either direction. It fails as
a check that cannot run on a missing file or record, a group with fewer
ports than its interface, a routed net that the SPEF leaves unannotated, a
short table, or any warning or error of a session. It is shown failing on
the SS file read at FF, on state_in's maximum delay at 725 ps, on another
level's SPEF and on a misspelt group.

24.3 sod_hd 1.7's DRC draws
---------------------------

The six extra DRC draws of sod_hd (seeds 11, 12, 13, 14, 101 and 202) run
again on release 1.7's route DEF, each with its own output folder on
pinned cores, and the record lists the windows drawn and the grid windows
that no draw reached. The table of release 1.6's draws stays as 1.6's.

24.4 Release 1.8
----------------

Release 1.8 is the views and records of this job: ``make signoff`` from a
clean checkout gives SIGNOFF PASS with --release at the seven levels, all
seven route DEFs equal their release builds, and the check of section 24.2
passes at every level, mode and corner. The release record gives the
sha256 of each built LEF and Liberty file beside the committed one and of
each route DEF beside its release value.

25. Mends of the frozen RTL
===========================

The RTL in ``rtl/`` and the testbench in ``tb/`` are frozen. A mend of the
RTL is a patch in ``eco/`` (``eco/tile_write_hold.patch``, section 6, and
``eco/dither_frame_order.patch``, section 3.1), and every level builds from
a copy of the sources with the mends applied.
Release 1.0's level reads ``build/sod/src``, whose design description names
the copy's RTL and the frozen bench and cases. Revision 1.1's copy is made
from it with the frozen design description, which revision 1.1's patch
expects, and the later copies follow from that one as before. The patches
of revisions 1.1 and 1.4 bring case files written by the model before the
mends, so those copies write every case again with their own generator.

A mend that reaches the netlist changes every layout, so every level is laid
out again from its copy, and revisions 1.1 and 1.4 are made again as changes
on the new layouts of 1.0 and 1.3. Each level takes its signal pins from its
released abstract (``views/sod_top.lef``, ``views/tall/sod_top.lef``,
``views/hd/sod_top.lef``), so that no LEF changes, and its own hand-off
views, route DEF and scan chains are new. The widths case of the testbench
holds frames that the RTL without each mend fails (``make
test-widths-without-tile-mend`` and ``make
test-widths-without-dither-mend``), and frames that the dither of release
1.10 and the frame term 159 n fail (``make test-widths-on-reversed-dither``
and ``make test-widths-on-frame-step-159``). Release 1.9 is the
mend of section 6 at every level, release 1.10 adds a mend of section 3.1,
and release 1.11 gives section 3.1 its present frame term.
