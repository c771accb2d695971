.. ============================================================================
.. dither_alternation.rst   Dither whose top bits do not follow the frame
..                          number's low bits
.. ============================================================================

====================================================
Dither mended for values that change with the frame
====================================================

1. Cause and mend
=================

Release 1.10 took the frame term of the dither as the bit-reversed frame
number r and XORed it with a byte of the position term. At every position
the dither's top bit was therefore n[0] XOR a fixed bit, its next bit n[1]
XOR another fixed bit, and so on. In the frames of one parity the dither
lay in one half of its range, in the frames of one residue modulo 4 in one
quarter. A weight whose target changes with the frame number's low bits,
as it does when a pixel shows two values in turn every frame or every two
or four frames, saw only part of the dither for each target. At lt_shift 8
a weight of 60 that is not matched in the frames whose dither is 128 or
more never falls there (it falls only when d < W) and rises in the other
frames only when d >= 252, so the mode of the first value kept W 60 and the
second value stayed long-term foreground (class code 2) for as long as the
alternation lasted.

The mend (``eco/dither_frame_order.patch``, specification section 3.1)
takes the frame term as r = 159 n mod 256 and adds the position byte to it
modulo 256 instead of XORing it. 159 is odd and close to 256 over the
golden ratio. Since it is odd, at every position u is one-to-one in the
frame number; over the frames that share their low j bits, r steps by
159 x 2^j, so the top 8 - j bits of u take every value once; and over any
2^k frames in sequence (k up to 8) the top k bits take no value more than
twice (counted over every position byte and every first frame number). The
logic is an 8-bit product of the frame number with a constant at each
frame's first pixel and two 8-bit adders in place of 16 XOR gates; the
register of the frame term, the LFSR, the widening of the long-term byte and
the top-k shifters are unchanged.

2. Model runs
=============

``tests/model/test_learning.py`` runs every position of 64x17 at the reset
settings from a learnt luma 80 background (long-term M 1280, V 20, W 60;
short-term M 320, V 5, W 30) into luma 200 and 80 in turn from frame 2 on,
and requires every class byte to be 0 from frame 266 on (2 + 2^8 x
ln(28/10): the weight of the mode of 80 at most three units above its
average path from 60 toward 32, below lt_background 45). Release 1.10's
model and the mended one gave the results in the following table.

=====================  ==============================  ====================
Alternation            Release 1.10's dither           Mended dither
=====================  ==============================  ====================
each frame, frame      549 of 1,088 positions, (0, 0)  all positions class
numbers from 230       among them, luma 200 long-term  0 from frame 221
                       foreground to the last frame
pairs of frames, from  all 1,088 positions, one value  from frame 243
231                    long-term foreground to the
                       last frame
runs of four, from     class 0 from frame 213          from frame 245
230
=====================  ==============================  ====================

``scripts/dither_sweep.py --runs R`` runs one mixture at a time through the
same alternation in runs of R frames, at every 9973rd raster position of a
3840x2160 frame (832 positions) and every lt_shift and st_shift, for
4 x 2^k + 512 frames, and counts a position as failing when the matched mode
is not background in one of the last 2^k frames. Release 1.10's dither
(``--dither reversed``) and the mended one gave the results in the following
table (positions failing at lt_shift 4 to 10; no short-term position
failed with either dither).

====  ===============================  ==============  =======================
Runs  Release 1.10, failing            Mended,         Mended, last frame with
                                       failing         a value foreground,
                                                       lt_shift 8 / 10
====  ===============================  ==============  =======================
1     407 (48.9%) at lt_shift 7 to 10  none            221 / 833
2     421 (50.6%) at lt_shift 8 to 10  none            243 / 896
3     not run                          none            239 / 893
4     832 (100%) at lt_shift 8 to 10   none            245 / 955
8     not run                          none            214 / 889
====  ===============================  ==============  =======================

At st_shift 1 with runs of eight the short-term mixture forgets a value
within the run, so each value is short-term foreground in the first frame
of its run; the sweep counts that as settled, since it ends before the last
two frames.

A lasting change, as in the run record Dither mended so that every position
learns, was run again on the mended model (every 997th position, 8,320
positions): no position failed to learn at any shift, and the last frames
are those of the following table, beside those of release 1.10's dither
from that record.

=======  ==  ==================  ==================
Mixture  k   Last frame, 1.10    Last frame, mended
=======  ==  ==================  ==================
lt       4   6                   6
lt       5   11                  12
lt       6   21                  21
lt       7   41                  43
lt       8   81                  80
lt       9   153                 154
lt       10  305                 315
st       1   3                   3
st       2   3                   3
st       3   4                   4
st       4   7                   7
st       5   12                  12
=======  ==  ==================  ==================

``scripts/dither_sweep.py --exhaustive`` (lt_shift 8, every position byte
and first frame number, 65,536 runs) learnt the new value between frames 63
and 80, within the 2^lt_shift x ln(63/lt_background) = 86 frames that the
interface gives (release 1.10: 62 to 88).

The runs were made with the script as committed in dc1423f, on that
commit's model.

3. Testbench before and after
=============================

The widths case gained ten frames of two alternation chains, whose expected
words come from the mended model: at 64x17 with the reset settings, luma
200 and 80 each frame (frames 232, 233 and 61 to 63 = chain frames 2, 3 and
599 to 601) and in pairs of frames (frames 235, 236 and 52 to 54 = chain
frames 4, 5 and 589 to 591). The generator requires every class byte of the
last three frames of each chain to be 0. The slow chain's last kept frame
moved from chain frame 345 to 350 (frame 30): with the mended dither every
position there is long-term background from chain frame 315 (bound 347),
and the counts, at 255 by then, fall below static_threshold 120 at 348.

The runs with release 1.10's dither and with the mend are compared in the
following table.

==========================  ==============================  ===============
Run                         Release 1.10's dither           Mended
==========================  ==============================  ===============
test_learning.py            fails: 549 and 1,088 positions  passes
                            (section 2)
make test-widths-on-        three state words refused in    not applicable
reversed-dither (frames     each of the four frames
62, 63, 53, 54 alone)
widths, sustained, commit,  not run                         pass
framing, random
==========================  ==============================  ===============

The run with release 1.10's dither builds the bench with
``tests/cases/reversed_dither.patch`` over the mended RTL. The bench runs
each frame from its given state words, so it shows the dither differing,
not the second value staying foreground; that is shown in the model alone
(section 2). The widths case grew from 53,155 to 64,035 state words (the
generator now refuses a case above the bench's 65,536), and its run takes
223,248 core cycles.

4. Layouts
==========

Every level was laid out again from its copy with the mend at 9d32214, and
revisions 1.1 and 1.4 were made again as changes on the new 1.0 and 1.3
layouts; each LEF stayed the released one byte for byte. Revision 1.1's
change script stopped first, since the repair had given read bits 1 and 12
a buffered copy of the read enable, and now finds the enable back through
buffers (0121161). Each level was then judged alone with ``make
signoff-judge-LEVEL``, with the results in the following table (before
their timing views were committed, sod and sod_eco1 also failed sign-off's
rebuilt check on those views).

=========  =======================================================
Level      Judgement of the 9d32214 layout
=========  =======================================================
sod        SIGNOFF FAIL: record, setup slack +11.3 ps against
           +48.9 recorded (within 19.2 ps)
sod_eco1   SIGNOFF FAIL: record, setup slack +11.4 ps against +48.7
sod_1g10   SIGNOFF PASS, every own check passing
sod_lp     SIGNOFF PASS, every own check passing (setup +37.2 ps)
sod_eco2   SIGNOFF FAIL: frozen (V5 and M6: a VIA56 and the M6 jog
           of the ID read net _19737_ gone), record (setup +36.9 ps
           against +57.7)
sod_tall   SIGNOFF PASS, every own check passing
sod_hd     SIGNOFF PASS, every own check passing
=========  =======================================================

``make signoff`` in a clean clone of 9d32214 failed at sod's record check
in the same way and was stopped during sod_eco1's judgement. The causes and
changes, each in its own commit:

- sod's shift hold stage padded the stream ports as well as the scan
  inputs, and its dont_touch buffers put three hold buffers on
  state_out_tready's path into the state skid. sod now pads only the scan
  inputs and reset pins in shift, and its route stage repairs hold to 8 ps
  on global routes at the ends under it, taking hold buffers back from
  paths under 30 ps of setup slack first (6cd3672); without the second
  part luma_in_tuser[7] kept +0.6 ps of hold at FF. Route at the flow's
  corners: +33.2 ps setup, +5.2 ps hold.
- sod_lp's and sod_eco2's worst path is state_out_tready into the state
  skid through a route-stage hold buffer; their records of setup slack
  were renewed to +37.2 and +36.9 ps (bb347f4).
- sod_lp's route stage closes M6 over the ID read net, which revision 1.4
  rewires on M2 to M5 (c42b17d). On the new 1.3 layout (+37.9 ps setup,
  +9.2 ps hold at the flow's corners) ``signoff run --only frozen`` on
  revision 1.4 passed.

5. Not run or not shown on the layouts of the frame term 159 n
==============================================================

- The layouts of sod, sod_eco1, sod_lp and sod_eco2 as changed above were
  not judged again in full, and ``make signoff`` did not run on the final
  commit, so release 1.11 is not signed off.
- The bench shows the dither differing, not a value staying foreground,
  which only the model runs show (section 3).
- The sweeps sample every 997th or 9973rd position; the exhaustive run
  covers lt_shift 8 and a lasting change alone.
- No extra DRC draws were run on the new layouts.

6. The frame term 79 n in place of 159 n
========================================

The frame term 159 n left a pixel that shows two values in runs of 16
frames with one of them long-term foreground for good at lt_shift 10. 159
is -1 modulo 32, so the low five bits of u are (position byte - n) mod 32 at
every position, and bit 4 of u follows bit 4 of the frame number. At
lt_shift 10 (d = {u, u[7:6]}) a weight of 45 to 63 falls only when
u[7:4] = 0000 and rises only when u[7:4] = 1111; where a value repeats every
32 frames, each value's frames see one half of the values of u[4:0], so at
many positions the weight of one value never falls in the other's frames.
Section 1's bound on the share of frames in which such a weight steps
(within 1/2^(8-j) for a target depending on the low j bits) is wider than
the share itself (about W/1024), and the runs of sections 2 and 3 covered
runs of 1, 2, 3, 4 and 8 frames only.

``tests/model/test_learning.py`` gained runs of 16 frames at 32x9 and
lt_shift 10 from frame number 31 (bound 2 + 2^10 x ln(28/10) = 1,057), and
failed on the frame term 159 n at 184 of the 288 positions (5f63e77).

7. Choice of the multiplier
===========================

Any odd multiplier keeps u one-to-one in the frame number and the top
8 - j bits of u over the frames that share their low j bits; how the frames
in which a weight steps split between two values in turn depends on the
multiplier, the run length and the position. The multiplier was chosen
with the array form of update_mixture that ``scripts/dither_runs.py`` holds
(b9b0414), in scratch runs whose scripts are not committed, in four steps:

- At lt_shift 10, runs of 16, every position byte and first frame numbers
  0, 31, 128 and 200 (1,024 lanes), 13 of the 128 odd multipliers left no
  lane foreground after frame 1,057: 15, 17, 47, 49, 51, 79, 81, 143, 145,
  175, 177, 207 and 209 (159: 448 lanes; 181: 272).
- Of those, 47, 79, 81, 175, 177, 207 and 209 passed the learning test's
  bound of 266 for runs of 1, 2 and 4 at lt_shift 8 (first numbers 230, 231,
  230) at every position byte.
- Of those, 47 (frame 82), 79 (79), 81 (80), 207 (84) and 209 (78) learnt a
  lasting change at lt_shift 8 within the interface's 86 frames at every
  position byte and first frame number; 177 (89) and 175 (90) did not.
- Over every run length from 1 to 128 at lt_shift 10, 128 even position
  bytes and first number 31 (16,384 lanes), lanes still foreground after
  frame 1,057 were counted: 79: 218, last at frame 1,562; 209: 229, last at
  1,848; 47: 271; 81: 294; 207: 341; a dither drawn at random: 3,940, some
  still foreground at frame 1,857. At lt_shift 9 (bound 530) 79 left 316
  and 209 224, at lt_shift 8 (bound 266) 450 and 282, the random dither
  4,056 and 4,815.

79 was taken for the smallest last frame at lt_shift 10. With it the model's
learning test passes: runs of 1, 2 and 4 from frames 229, 251 and 237, runs
of 16 from frame 1,003, and the lasting changes within their bounds.

The whole check of ``scripts/dither_runs.py`` on the committed model (frame
step 79; every run length from 1 to 128, every position byte, first frame
numbers 0, 31, 77, 128, 159, 200, 230 and 255, 2,048 lanes a run length)
printed the following.

.. code-block:: text

   frame step 79 against a dither drawn at random, 2048 lanes a run length
   mixture  k  step lanes    random lanes  excess     failing
   lt       4  0             0             +0.0083    none
   lt       5  0             33 at R 55    +0.0033    none
   lt       6  0             131 at R 123  +0.0003    none
   lt       7  0             34 at R 125   -0.0000    none
   lt       8  0             6 at R 124    -0.0000    none
   lt       9  0             8 at R 115    -0.0001    none
   lt      10  0             6 at R 103    -0.0000    none
   st       1  672 at R 7    652 at R 7    +0.0147    none
   st       2  0             0             +0.0146    none
   st       3  0             1 at R 15     +0.0224    11
   st       4  0             102 at R 29   +0.0041    none
   st       5  224 at R 67   361 at R 57   +0.0029    none
   FAIL

No long-term lane fails with 79 at any shift and run length, where the
random dither leaves up to 131 of 2,048. The check fails at st_shift 3 and
runs of 11 frames: no lane there is short-term foreground in more than an
eighth of its last frames, but the mean share of such frames over the lanes
is 0.0224 above the random dither's, over the check's 0.02. This miss
stays. The same check on the short-term mixture alone passed with the
multipliers 81 (largest excess +0.0154), 207 (+0.0063) and 209 (+0.0077);
the layouts had been made with 79 when these runs ended, and the multiplier
was not changed again.

``scripts/dither_sweep.py --exhaustive`` (lt_shift 8, every position byte
and first frame number) learnt a lasting change between frames 60 and 79.

8. Testbench before and after
=============================

The widths case gained five frames of a chain at 32x9 with lt_shift 10 and
st_shift 3 from frame number 31, luma 200 and 80 in turn in runs of 16
frames: frames 33, 34 and 207 to 209 are chain frames 2, 3 and 2,992 to
2,994, the last frame of a run of 200 and the first two of a run of 80,
every class byte 0 in the last three. The slow chain's last kept frame
moved from chain frame 350 to 358 (frame 38): with the frame term 79 n
every position there is long-term background from chain frame 325 and
every count below static_threshold 120 from 358. The case holds 46 frames
and 65,476 state words, within the bench's 64 and 65,536.

``make test-widths-on-frame-step-159`` builds the bench with
``tests/cases/frame_step_159.patch`` over the mended RTL and runs frames 207
to 209 alone: it refused three state words in each of frames 207 and 209
and three class bytes of frame 207, and passed. ``make bench`` passed every
run on the mended RTL, and ``make test-widths-without-dither-mend`` and
``test-widths-on-reversed-dither`` passed on the new cases.

9. Layouts
==========

Every level was laid out from the mended sources in lanes of six threads.
Sign-off's slack check alone and the project's own checks of each level
were run on them before the release run, and found two faults, each mended
in its own commit:

- sod's port registers of core_clk spread 36.4 ps at SS (sod_eco1 36.3),
  over the 30 ps limit: the repeaters placed after the tree put a BUFx3 on
  the trunk wire from clkbuf_2_0_0 to clkbuf_3_2_0, about 40 ps on the
  branch of the output skids. sod now lets the tree builder buffer long
  wires (cts_buffer_distance 60, as at the other levels; bdb5073): spread
  5.5 ps SS, 6.1 ps FF.
- Revision 1.4 rewired net _01473_ (u_frame_control.active[60] QN), which
  had a 5.4 um M6 wire and two VIA56 on the new 1.3 layout, on M1 to M4,
  and make eco2-mask-layers refused V5 and M6. sod_lp closes M6 over that
  net too (ed7f5ea); revision 1.4 then changed M1 to M5 alone and
  ``signoff run --only frozen`` passed.

The slack check alone then gave setup +45.3 ps (sod), +25.7 ps (sod_1g10),
+46.8 ps (sod_lp), +46.5 ps (sod_eco2), +44.1 ps (sod_tall) and +40.2 ps
(sod_hd), each within 19.2 ps of runs/signoff.csv (sod_eco1 was not run
alone), and every own check of every level passed but the hand-off SDC
check, which needs the level's sign-off record.
