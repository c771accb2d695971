.. ============================================================================
.. dither_mend.rst          Dither that reaches every value at every position
.. ============================================================================

===============================================
Dither mended so that every position learns
===============================================

1. Cause and mend
=================

Release 1.0 loaded the dither LFSR with {n, ~n} at the first pixel of each
frame, n being the 8-bit frame number, and stepped it once a pixel. The
LFSR is linear, so the dither at raster position p was an affine function
of n alone. Where that map loses rank in the bits that a mixture uses, some
dither values never occur at p for any frame number. A field within 2^k of
its target then never moves there. At positions 1079 and 1080 of a 64x17
frame the low eight bits of the dither stay between 64 and 191 for all 256
frame numbers, so at lt_shift 8 the old mode's weight of 60 never fell and
the new mode's weight of 4 never rose. A learned luma 80 background never
gave way to a lasting luma 200, the count climbed to 255 and the pixel was
marked static for good.

The mend (``eco/dither_frame_order.patch``, specification section 3.1)
takes the frame term apart from the position term. The LFSR is loaded with
16'hACE1 at every frame, so it gives a position term s_p only. Each mixture
XORs a byte of it with the bit-reversed frame number, which is one-to-one
in the frame number at every position, and keeps the top k bits. The
long-term byte is widened to ten bits by repeating its top two bits, so at
lt_shift 9 and 10 the dither still reaches 0 and 2^k - 1. Over 2^k
consecutive frame numbers (k up to 8) every position sees every dither
value once, so each shifted field moves at 1/2^k of its distance per frame
on average. The logic adds an 8-bit register for the reversed frame
number, 16 XOR gates and two small shifters on the shift settings. The
same dither serves every mean, variance and weight update of both
mixtures, and nothing else in the block uses it.

2. Model runs
=============

``scripts/dither_sweep.py`` runs a learned luma 80 background (long-term
M 1280, V 20, W 60; short-term M 320, V 5, W 30) into a lasting luma 200
from frame 2 on, through the reference model's mixture update, at every
997th raster position of a 3840x2160 frame (8,320 positions), for every
lt_shift and st_shift. Positions that had not learnt the new value within
4 x 2^k x ln(Wmax/B) + 512 frames are counted as never learning. The
dither of release 1.0 (``--dither frozen``) and the mended one are compared
in the following table.

=======  ==  ======================  ======================  ===========
Mixture  k   Never learnt, frozen    Never learnt, mended    Last frame,
                                                             mended
=======  ==  ======================  ======================  ===========
lt       4   0                       0                       6
lt       5   0                       0                       11
lt       6   8 (0.10%)               0                       21
lt       7   22 (0.26%)              0                       41
lt       8   49 (0.59%)              0                       81
lt       9   99 (1.19%)              0                       153
lt       10  215 (2.58%)             0                       305
st       1   0                       0                       3
st       2   0                       0                       3
st       3   0                       0                       4
st       4   0                       0                       7
st       5   7 (0.08%)               0                       12
=======  ==  ======================  ======================  ===========

``scripts/dither_sweep.py --exhaustive`` ran the long-term mixture at
lt_shift 8 for every position byte s_p[7:0] and every first frame number
(65,536 runs). Every run took the new value as background between frames
62 and 88, that is 60 to 86 frames after the change, within the
2^lt_shift x ln(63/lt_background) = 86 frames that the interface gives.

The three runs were made with the script as committed, on 526b4fc's model
(``--dither frozen``, ``--dither model`` and ``--exhaustive``), and a
scratch copy of the same loop on release 1.0's model gave the same frozen
column.

3. Testbench before and after
=============================

The widths case gained fourteen frames of two learning chains (frames 64
to 67, 130, 136, 141, 145, 187, 39 and 165 at 64x17 with the reset
settings, frames 194, 146 and 25 at 64x54 with lt_shift 10 and st_shift
5), whose expected words come from the model, and the model gained
tests/model/test_learning.py (verification, section 18). The runs without
and with the mend are compared in the following table.

==========================  ==============================  ===============
Run                         Without the dither mend         With it
==========================  ==============================  ===============
test_learning.py            fails at 0, 22, 23, 468, 1079   passes
                            and 1080 (long-term) and 3433
                            (short-term), 7 of 10
make test-widths-without-   refused in every one of the     not applicable
dither-mend (64x17 chain    eleven frames, 49 errors
frames alone)
widths (whole case)         refused from frame 1 on         passes
other eleven runs           not run                         pass
==========================  ==============================  ===============

Without the mend the runs were made on a copy of rtl/ with the tile mend
alone, on the cases as 526b4fc wrote them; with it, on the copy with both
mends and the fourteen new frames, before the layouts. The case
grew from 30,820 to 53,155 state words; the widths run went from 110,139
to 185,971 core cycles, bubbles from 89,959 to 154,424 and backpressure
from 120,713 to 246,439.

4. Layouts
==========

Every level was laid out again from its copy with the mend, and revisions
1.1 and 1.4 were made again as changes on the new 1.0 and 1.3 layouts.
Each level kept its released LEF byte for byte. The sign-off figures of the
new layouts are compared with release 1.9's in the following table (setup
at SS, hold at FF as the lower of func and shift, power at TT on the
sustained workload).

=========  ===================  ===================  ==============
Level      Setup, 1.9 to 1.10   Hold, 1.9 to 1.10    Power (mW)
=========  ===================  ===================  ==============
sod        +32.4 to +36.1 ps    +7.3 to +7.3 ps      81.6 to 81.6
sod_eco1   +32.4 to +35.6 ps    +7.3 to +7.3 ps      81.6 to 81.6
sod_1g10   +21.9 to +20.9 ps    +8.4 to +6.6 ps      86.4 to 86.5
sod_lp     +51.9 to +40.8 ps    +7.3 to +7.2 ps      51.2 to 51.4
sod_eco2   +51.9 to +40.8 ps    +7.3 to +7.2 ps      51.2 to 51.4
sod_tall   +55.0 to +40.7 ps    +7.5 to +5.7 ps      51.6 to 51.6
sod_hd     +45.9 to +39.0 ps    +7.0 to +7.2 ps      51.1 to 51.2
=========  ===================  ===================  ==============

Three runs failed on the way, each mended in a commit of its own.

- Revision 1.4's change stage stopped in ``flow/eco_prl.py``, which refused
  a changed M4 wire of eco_threshold_high_set that ran 28 nm beside net1352
  as too short to lengthen::

      eco_prl: eco_threshold_high_set on M4 at 78300: eco_threshold_high_set runs 28 nm beside net1352, which is too short to lengthen to

  The held wire ends inside the changed one, so the room is the held
  wire's whole length, not the length from the run's start. The script now
  moves the changed wire's low end back 20 nm (DR-83), and make
  eco2-drc-windows found no new marker on the result.
- Sign-off of sod_hd's first layout failed on shift hold at one end::

      fail hold/shift/FF: -0.003505 ns (at least 0), scan_in[3] to u_frame_control.active[24]$_DFFE_PP_/SI

  The shift hold stage had left every end at +15.6 ps or more on global
  routes, and the input delay counts from a reference pin whose clock
  arrives 24.7 ps before the flop's. The level's margin for its scan
  inputs and reset pins went from 5 to 30 ps (24 buffers, 18 before), and
  its slack check passed on the next layout.
- Sign-off's record check failed at sod_1g10 on the wire length alone
  (167,758 um against 164,331 recorded, 2.09%); the routing check ran
  again with --record.

``make signoff`` in a clean clone of d67270e (release 1.10), with an empty
HOME, then gave SIGNOFF PASS with the release bars at all seven levels with
these figures, every own check passing, and all seven route DEFs and
committed views equal to the built ones, in 179 minutes 50 seconds (release
notes, section 2).

5. Not run or not shown
=======================

- The bench shows the dither differing, not positions 1079 and 1080
  staying static, which only the model runs show (section 3).
- The sweep samples every 997th position; the exhaustive run covers
  lt_shift 8 alone.
- No extra DRC draws were run on the new layouts.
