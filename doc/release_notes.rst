.. ============================================================================
.. release_notes.rst        Contents and status of releases 1.0 to 1.11
.. ============================================================================

============================
Chautauqua-SOD release notes
============================

1. Release 1.11 (dither frame term)
===================================

Release 1.11 mends the dither of both mixtures again at every level. In
release 1.10 the frame term was the bit-reversed frame number, XORed with
a byte of the position term, so at every position the dither's top bits
followed the frame number's low bits: in the frames of one parity the
dither lay in one half of its range. A weight whose target changes with
the frame number, as it does when a pixel shows two values in turn, saw
only part of the dither for each target and did not move. At 64x17 with the
reset settings, a pixel alternating between luma 200 and 80 each frame kept
200 long-term foreground (class code 2) at 549 of the 1,088 positions for
as long as the alternation lasted, and in pairs of frames at all of them.
The frame term is now 79 n mod 256, and each mixture adds its byte of the
position term to it modulo 256 before keeping the top k bits
(specification section 3.1, DR-84, DR-85). With luma 200 and 80 in turn in
runs of any length from 1 to 128 frames, at every lt_shift, no position
byte keeps a value long-term foreground, and a lasting change is learnt at
lt_shift 8 by frame 79 at every position. In the short-term mixture the
share of foreground frames is within 0.015 of a dither drawn at random in
each frame but at st_shift 3 and runs of 11 frames, 0.022 above it. The mend is the new content of
``eco/dither_frame_order.patch``; the reference model and its cases follow
it.

Every level was laid out again from its copy, and revisions 1.1 and 1.4
were made again as changes on the new 1.0 and 1.3 layouts. Each level
keeps its released pins and LEF byte for byte. The ports, registers, IDs,
latencies and throughput are unchanged, so firmware cannot tell a mended
part by its ID. The class bytes, tile words and state words of every frame
differ from those of release 1.10, since the dither differs at every pixel.

The widths case of the testbench gained fifteen frames of three
alternation chains, each frame and in pairs of frames at 64x17 and in runs
of 16 frames at 32x9 and lt_shift 10, whose expected words come from the
mended model; ``make test-widths-on-reversed-dither`` and
``test-widths-on-frame-step-159`` build the bench with release 1.10's dither
and with the frame term 159 n and require those frames to be refused, and
the model's learning test runs every position of the alternations
(verification section 18). The model runs of the mend are in the run record
Dither mended for values that change with the frame.

What the SoC sees of the release is listed in the following table.

======================  ==================================================
Seen by                 Release 1.11
======================  ==================================================
State words, class      the dither of specification 3.1 at every pixel, so
bytes, tile words       every position learns a lasting change, and both
                        values of a pixel that shows them in turn in runs
                        of 1 to 128 frames, at the rate that lt_shift and
                        st_shift set
Ports, registers, ID,   unchanged at every level
latency, throughput
LEF                     unchanged at every level
Liberty, netlist,       those of the new layouts; the scan chains and scan
SPEF, GDS, SDC, scan    description of every level are new
description
Firmware                unchanged; the rates hold while the frame numbers
                        in tuser count up by one
======================  ==================================================

``make signoff`` in a clean clone of ed7f5ea, with an empty HOME, gave
SIGNOFF PASS with the release bars at all seven levels, with every own
check and the hand-off SDC check passing and every route DEF and committed
view equal to the built one (run record Release 1.11: built views and route
DEFs), in 209 minutes 14 seconds.

2. Release 1.10 (dither)
========================

Release 1.10 mends the dither of both mixtures at every level. Release 1.0
loaded the dither LFSR with the frame number at each frame's first pixel,
so the dither at a raster position was an affine function of the frame
number, and at some positions some dither values never occurred. A field
within 2^k of its target never moved there, so at those positions a
lasting change of the scene was never learnt, and the pixel was marked
static for as long as the change lasted (0.59% of positions at lt_shift 8,
2.58% at 10; 0.08% of the short-term mixture's at st_shift 5, which were
never marked static). The LFSR now starts from 16'hACE1 at every frame and
gives a position term, and each mixture XORs a byte of it with the
bit-reversed frame number and keeps the top k bits (specification section
3.1, DR-82). At every position each shifted field moves at its rate on
average over frames numbered in sequence, where its target does not change
with the frame number (release 1.11 mends the case where it does). The
mend is
``eco/dither_frame_order.patch`` beside the tile mend, and every copy of
the sources takes it. The reference model and its cases follow it; the
copies of revisions 1.1 and 1.4 write their cases again with their own
generator, since their patches bring case files written before the mends.

Every level was laid out again from its copy, and revisions 1.1 and 1.4
were made again as changes on the new 1.0 and 1.3 layouts. Each level
keeps its released pins and LEF byte for byte. The ports, registers, IDs,
latencies and throughput are unchanged, so firmware cannot tell a mended
part by its ID. The class bytes, tile words and state words of every frame
differ from those of release 1.9, since the dither differs at every pixel.

The widths case of the testbench gained fourteen frames of two learning
chains, which the RTL without the mend fails (``make
test-widths-without-dither-mend``, verification section 18), and the model
gained a test that every position learns a lasting change
(``tests/model/test_learning.py``). The model runs of the mend are in the
run record Dither mended so that every position learns.

What the SoC sees of the release is listed in the following table.

======================  ==================================================
Seen by                 Release 1.10
======================  ==================================================
State words, class      the dither of specification 3.1 at every pixel, so
bytes, tile words       every position learns a lasting change at the rate
                        that lt_shift and st_shift set
Ports, registers, ID,   unchanged at every level
latency, throughput
LEF                     unchanged at every level
Liberty, netlist,       those of the new layouts; the scan chains and scan
SPEF, GDS, SDC, scan    description of every level are new
description
Firmware                unchanged; the rates hold while the frame numbers
                        in tuser count up by one
======================  ==================================================

The new layouts are compared with release 1.9's in the following table
(sign-off slack at SS for setup and at FF for hold, the lower of func and
shift, power at TT on the sustained workload).

=========  ===================  ===================  ==============  ===============  ============
Level      Setup, 1.9 to 1.10   Hold, 1.9 to 1.10    Power (mW)      Placed cells     Route DEF
=========  ===================  ===================  ==============  ===============  ============
sod        +32.4 to +36.1 ps    +7.3 to +7.3 ps      81.6 to 81.6    25,005 to        eecb84ce...
                                                                     24,855
sod_eco1   +32.4 to +35.6 ps    +7.3 to +7.3 ps      81.6 to 81.6    13 added (17)    a9629e76...
sod_1g10   +21.9 to +20.9 ps    +8.4 to +6.6 ps      86.4 to 86.5    25,507 to        be13b271...
                                                                     25,625
sod_lp     +51.9 to +40.8 ps    +7.3 to +7.2 ps      51.2 to 51.4    25,598 to        4db9d2ce...
                                                                     25,649
sod_eco2   +51.9 to +40.8 ps    +7.3 to +7.2 ps      51.2 to 51.4    none added       1984a9d1...
sod_tall   +55.0 to +40.7 ps    +7.5 to +5.7 ps      51.6 to 51.6    25,738 to        a07c7c4c...
                                                                     25,805
sod_hd     +45.9 to +39.0 ps    +7.0 to +7.2 ps      51.1 to 51.2    24,737 to        9cc7bd02...
                                                                     24,933
=========  ===================  ===================  ==============  ===============  ============

The layouts needed these changes, each in its own commit. Revision 1.4's
change ran a changed M4 wire 28 nm beside a held wire that ends inside it,
and ``flow/eco_prl.py`` refused it as too short to lengthen, which stopped
the stage; the script now lengthens the changed wire's low end back along
the whole of the held wire (20 nm here, DR-83). sod_hd's scan inputs and
reset pins are padded to 30 ps of shift hold on global routes, 5 before,
since sign-off found scan_in[3] to u_frame_control.active[24] at -3.5 ps
at FF on the first layout. Sign-off's record of the wire length was renewed
at sod_1g10, which routes 2.09% more wire than before; every other recorded
figure lies within 2%. Revision 1.1 adds 13 cells and reroutes 70 nets
through 10 spares (run record Revision 1.1 change on the 1.0 layout), and
revision 1.4 rewires 24 nets through 10 spares (run record Revision 1.4
change on the sod_lp layout). No script or patch of an earlier change
became unneeded: each ran on the new layouts.

Release 1.10 is commit d67270e. Before it, each level was judged alone on
its layout with ``make signoff-judge-LEVEL`` (sign-off with the release
bars, the level's own checks and the hand-off SDC check). ``sod_eco1``,
``sod_eco2``, ``sod_tall`` and ``sod_hd`` gave SIGNOFF PASS and passed every
own check. ``sod`` and ``sod_lp`` were judged before their timing views were
committed and failed only sign-off's rebuilt check on those views;
``sod_1g10`` failed only the record check on the wire length, which was then
renewed.

``make signoff`` in a clean clone of d67270e, with an empty HOME, gave
SIGNOFF PASS with the release bars at all seven levels, every own check
passing, the hand-off SDC check passing at every level, mode and corner
(84 rows, none below +6.6 ps), its failing cases and those of its
helpers failing as they must, and all seven route DEFs and all 28
committed LEF and Liberty views equal to the built ones byte for byte
(run record Release 1.10: built views and route DEFs), in 179 minutes 50
seconds.

3. Release 1.9 (tile macro write-back)
======================================

Release 1.9 mends the tile statistics at every level. The tile macro has a
single port, and a token (a group end or a readout entry) takes it in the
cycle after the group ends, while the merged sums of the group before are
written back three cycles after that group's own end. The last group of a
class row holds W mod 16 pixels, so at widths 16n+3, and at 16n+2 after a
one-cycle pause before the row's last pixel, a read fell in the cycle of
the previous write-back, and the frozen RTL dropped that write. The row's
sums in the last full tile column were lost, and the tile word sent for it
carried what the entry held before. The mend holds such a write in ram_data
and held_tile and makes it in the next cycle, which the spacing of group
ends and the readout pass leave free (specification section 6, DR-79). The
line stores already queue their writes behind reads (DR-80).

The RTL in ``rtl/`` is frozen, so the mend is ``eco/tile_write_hold.patch``.
Every level builds from a copy of the sources with it applied: release
1.0's level from ``build/sod/src``, revision 1.1's copy from that one, and
the later copies from those, as before. Every level was laid out again from
its copy. Revisions 1.1 and 1.4 stay changes on the routed layouts of 1.0
and 1.3, now the mended ones, and 1.4 is still wired in metal alone. Each
level takes its signal pins from its released abstract, so every LEF is the
released one byte for byte. The ports, registers, IDs, latencies and
throughput are unchanged, so firmware cannot tell a mended part from an
earlier one by its ID.

The widths case of the testbench gained frames 10 to 17 (18, 19, 34 and 35
pixels wide, every pixel static), which the frozen RTL fails (``make
test-widths-on-frozen``, verification section 17).

What the SoC sees of the release is listed in the following table.

======================  ==================================================
Seen by                 Release 1.9
======================  ==================================================
Tile words              at widths 16n+2 and 16n+3 every class row adds its
                        sums to every tile column; other widths as before
Ports, registers, ID,   unchanged at every level
latency, throughput
LEF                     unchanged at every level
Liberty, netlist,       those of the new layouts; the scan chains and scan
SPEF, GDS, SDC, scan    description of every level are new
description
Firmware                unchanged
======================  ==================================================

The new layouts are compared with release 1.8's in the following table
(sign-off slack at SS for setup and at FF for hold, the lower of func and
shift, power at TT on the sustained workload).

=========  ===================  ===================  ==============  ===============  ============
Level      Setup, 1.8 to 1.9    Hold, 1.8 to 1.9     Power (mW)      Placed cells     Route DEF
=========  ===================  ===================  ==============  ===============  ============
sod        +48.9 to +32.4 ps    +6.6 to +7.3 ps      81.6 to 81.6    24,777 to        1a8676fe...
                                                                     25,005
sod_eco1   +48.7 to +32.4 ps    +6.6 to +7.3 ps      81.6 to 81.6    17 added (11)    cb98ae8e...
sod_1g10   +25.1 to +21.9 ps    +8.0 to +8.4 ps      86.3 to 86.4    25,534 to        01ca3b4a...
                                                                     25,507
sod_lp     +57.4 to +51.9 ps    +6.2 to +7.3 ps      51.3 to 51.2    25,348 to        1708aeb8...
                                                                     25,598
sod_eco2   +57.7 to +51.9 ps    +6.2 to +7.3 ps      51.3 to 51.2    none added       49eb91bb...
sod_tall   +37.0 to +55.0 ps    +7.4 to +7.5 ps      51.5 to 51.6    25,488 to        f03c3007...
                                                                     25,738
sod_hd     +41.6 to +45.9 ps    +0.5 to +7.0 ps      51.0 to 51.1    24,819 to        dc4d8153...
                                                                     24,737
=========  ===================  ===================  ==============  ===============  ============

The layouts needed these changes of the flow, each in its own commit: sod,
sod_tall and sod_hd take their pins from their committed LEF
(``pins_from``), since placed by region the mended netlist moved sod's pins
by up to 0.6 um; sod keeps its port buffers out of setup repair, which took
those of ahb_hwdata[0] and [2] into its trees; revision 1.1's change script
finds a staging register through inverters and the read enable from read
bits 0, 1 and 12, since synthesis folded inverters differently; and its
equivalence netlist clears dont_touch on the scan_out nets that it drops.
Revision 1.1 now adds 17 cells, 11 before, because each new bit copies an
AO32 and two inverters where 1.0's layout had one OAI22 (run record
Revision 1.1 change on the 1.0 layout). Revision 1.4 rewires 23 nets
through 10 spares (run record Revision 1.4 change on the sod_lp
layout). Sign-off's record of the wire length was renewed at sod and
sod_eco1, which route 2.3% less wire than before; every other recorded
figure lies within 2%.

Release 1.9 is commit 615029e. ``make signoff`` in a clean clone of it, with
an empty HOME, gave SIGNOFF PASS with the release bars at ``sod``,
``sod_eco1``, ``sod_1g10``, ``sod_lp``, ``sod_eco2``, ``sod_tall`` and
``sod_hd``, and every own check passed but one: ``make eco2-drc-windows``
on ``sod_eco2`` found 2 markers of rule M4.S.5 in window x03_y09 (at x 33.06
to 33.08 um, y 96.84 to 96.86 um) that the mended 1.3 layout does not have,
left by the metal change's routing, so ``make signoff`` failed (exit 2, in
179 minutes 16 seconds). The hand-off SDC check passed at every level, mode
and corner (84 rows, every figure within 0.01 ps of sign-off's, none below
+7.0 ps), its failing cases and those of its helpers failed as they must,
and all seven route DEFs and all 28 committed LEF and Liberty views equal
the built ones byte for byte (run record Release 1.9: built views and route
DEFs). A first run on b16538c was
stopped during sod's sign-off, once the side-by-side judgements had shown
the wire length of sod and sod_eco1 outside sign-off's record, and a second
on 9351782 after sod passed, once sod_tall's fault case was seen to fail in
its build.

The two markers come from a changed M4 wire of net _01476_ that ends 16 nm
past held net1198's on the adjacent track, a parallel run under the deck's
44 nm (M4.S.5), which the router's LEF does not know. Commit 2d7197b runs
``flow/eco_prl.py`` after the splice, which lengthens such an end along its
own track to 48 nm of run (DR-81); it lengthened that wire by 32 nm.
``sod_eco2`` was laid out again on 2d7197b and judged alone with ``make
signoff-judge-sod_eco2``: SIGNOFF PASS with the release bars, every own
check passing, ``make eco2-drc-windows`` with no new marker in the 6 windows
that changed shapes cross, and the same figures. Its route DEF is 49eb91bb...,
and its timing views differ from the release run's by 0.01 ps in nine
values. ``make signoff`` did not run whole on that commit.

Every open item of release 1.8 stays (section 4) but sod_hd's thin shift
hold, now +7.0 ps, and those of section 18. The scripts and records of
earlier layouts (the hold trace of sod_hd, runs/hd_hold_trace.rst, and the
first-route and closure records of each level) describe layouts built at
their own commits; at 1.9 the same make targets build from the mended
sources and give other DEFs.

4. Release 1.8 (hand-off constraints by mode and corner)
========================================================

Release 1.8 is a hand-off change at all seven levels: no layout, RTL,
sign-off constraint, limit, floorplan or bench changed, and every route DEF,
LEF and Liberty view is as released (specification section 24). The views
of every level now carry six SDC files, func and shift at SS, TT and FF,
each written by the timer from the level's routed layout in a session of
that corner alone, so that every port delay names the reference register
that sign-off finds at that corner; nothing in them is sourced. They
replace the copies of ``sod_func.sdc``, ``sod_shift.sdc`` and
``sod_common.sdc`` that releases 1.0 and 1.1 handed off, which sourced the
sign-off installation's helper, and the one file a mode of releases 1.2 to
1.7, written with the three corners loaded together. A check of the
project's own holds each file to sign-off's record of the constraints it
read at the same mode and corner and to the budgets, and reads it on the
routed layout (integration notes, section 16).

Release 1.8 is commit 581b6ce. ``make signoff`` in a clean clone of it, with
an empty HOME, gave SIGNOFF PASS with the release bars at ``sod``,
``sod_eco1``, ``sod_1g10``, ``sod_lp``, ``sod_eco2``, ``sod_tall`` and
``sod_hd``, with every own check passing on the seven layouts, the hand-off
SDC check passing at every level, mode and corner, its four failing cases
on ``sod_eco1`` and the failing cases of its helpers each failing as they
must, and all seven route DEFs equal to their release builds (e2d34b2f...,
11f91214..., f7756557..., 2aeaf56f..., 6abf86ba..., 6b7afa9e... and
0d689188...), in 147 minutes 34 seconds. A first run on cdb0d8d was
stopped after sod's views step found no clock-gate Liberty copies for its
hand-off sessions: the make file that names them was read after the rule
that needs them, so the prerequisite was empty (sod's sign-off had
passed); 581b6ce reads it first. Later commits change the documents and
add ``make shift-unconstrained`` (integration notes, section 16.2), which
``make signoff`` does not run.

What the SoC sees of the release is listed in the following table; what is
not listed is release 1.7's (section 5) and, for the other levels, their
releases'.

======================  ==================================================
Seen by                 Release 1.8
======================  ==================================================
Hand-off SDC            six files a level, ``sod_top_MODE_CORNER.sdc``
                        for func and shift at SS, TT and FF (integration
                        notes, section 16.1), in place of the copies of the
                        constraint files (1.0, 1.1) or the one written
                        file a mode (1.2 to 1.7)
Shift-mode timing       the sequential Liberty with each clock gate's
                        falling CLK-to-GCLK arc without its condition, or
                        the gated registers go untimed with SE held at 1
                        (integration notes, section 16.2)
Layout, LEF, Liberty,   as released: the route DEFs and the built LEF and
netlist, SPEF, GDS,     Liberty views of every level are given with their
scan description        sha256 below
Firmware                unchanged
======================  ==================================================

The release record (``make release-record``, run record Release 1.8: built
views and route DEFs) gives the sha256 of each built LEF and Liberty view
beside the committed one and of each route DEF beside its release value;
all 28 views and all seven route DEFs are equal byte for byte. Sign-off's
rebuilt check, the bar, passed at every level.

The check's figures are given in the integration notes (section 16.3). No
group's worst slack under a hand-off file is negative, and no group's figure
differs from sign-off's by 0.01 ps or more at any level, mode or corner.
The thinnest margin is sod_hd's shift-mode hold at its core_clk inputs,
+0.5 ps at FF, as signed off.

Each level's views manifest (``sod_top.sha256``) loses the copies of the
constraint files (``sod`` and ``sod_eco1``) or the two files
``sod_top_func.sdc`` and ``sod_top_shift.sdc`` (the other levels) and gains
the six lines below, from the release run::

    sod:
        36f197ce43ea13f7f4d3628822944a1d411db79c67cf3bdc77876e598f496427  sod_top_func_FF.sdc
        39ac2fc188975502c18c070d842dc8ebd22273e510a300024a2d62d2683a3bc4  sod_top_func_SS.sdc
        0c5c958cf0af01e8653a037118194d5346fdf4b9560cabf8e501e345b26da064  sod_top_func_TT.sdc
        358cbea6aeadb2d0ad6f25e6aef3968f3d07bc62246b4125450431e7ce2e5232  sod_top_shift_FF.sdc
        1a678f61871b6253d5ab51d51a8abf267a1de16900c355e6e34b1dbdb972396f  sod_top_shift_SS.sdc
        08dedef723600fb35ecaef4b167fa07dc96bdd2a15f2803ed6762e13fa6976e0  sod_top_shift_TT.sdc
    sod_eco1:
        35229c4c09fc4c44df390544bb10c8399120874e2ec9b1355ce6b700dfee1c05  sod_top_func_FF.sdc
        3bc7b17a43f7e78c2446d288928846c91911bf12ce332ae8cf6b431f6e5034d2  sod_top_func_SS.sdc
        cb25d505eeb6dac58cc57429326470ec61df41f513fa7b9a27d423c9a40c6313  sod_top_func_TT.sdc
        0bd09ebf1fa6029bde158035f5be343c9741a49765519c345d67fa1747b2a384  sod_top_shift_FF.sdc
        aa4fd2e004c5bdf95659c8516c00073ed81fba1a28795b27c0825916b90df3cd  sod_top_shift_SS.sdc
        409246b4694f54ad1f453ff76ee3b03845ddb9d8125a8aaa23bab149ab12b804  sod_top_shift_TT.sdc
    sod_1g10:
        3f41e4d9cad602c1878af171426d5f62f0bf2a3c853d9ead72ee3827cd4580ef  sod_top_func_FF.sdc
        9211000ac3516e6019f3df7898cab708254ed234f333937997fbb7f51db873b9  sod_top_func_SS.sdc
        45b2ccd28771ea4d74caf959e1a320b1f0230d4556676f473ad14ee949bd65a2  sod_top_func_TT.sdc
        de58c6a5dd122bbed435be4128729b96ab985b0614ff1cefe91ab53ea79c66e3  sod_top_shift_FF.sdc
        ead2fca487c3353b466b0b3805e3cc9650334e9c53abcb30016a339457007978  sod_top_shift_SS.sdc
        18bdee0415283089afaba6c2f8d17974528e9101e24fed75c69de54b69880053  sod_top_shift_TT.sdc
    sod_lp:
        1b241f097c425871f2aa67fc9398e5d3b7bdacb02a86e6bb1a24937bbeef0b09  sod_top_func_FF.sdc
        957a116c34e3de99965ec266d78a1b80628872c4267fb70015f20462491a3c1f  sod_top_func_SS.sdc
        89ae5865bc4c356436e97e3763dc7ac0c68d2cc9e1c510b8595be779db23f056  sod_top_func_TT.sdc
        fc364584e9c7d0d4836dd0bfb4ba6b98127951f5a4bb54cb0ff6bbdbcedc4411  sod_top_shift_FF.sdc
        7de33d3516697baf3d1c4c2529862f21614882bf24ec5a407991088c30df1dac  sod_top_shift_SS.sdc
        74046804296221f3ea819978a200b466fb96b3af9d5bba5f8443dc371559ec7c  sod_top_shift_TT.sdc
    sod_eco2:
        a5b01d2a1ca73ba72a716d58bebfb30248b44c42659eb16d3464d3f6a96c3e8d  sod_top_func_FF.sdc
        6f98b8032b21ecec5e99e6b172465d8a5d51cbaa407943e29994b2e017bb93b8  sod_top_func_SS.sdc
        e9c1a44575d67db7eab470447fab0a85c4842506db866ba025a764c8cce771db  sod_top_func_TT.sdc
        5906ddfa2df75d9c34c131eb5dd3088b8d65fd3c8bc3cb9b8fe6c2df25adb683  sod_top_shift_FF.sdc
        4f19c95cecdcea4eb360cd79c4fe83808b164622e40081fc31c0e44934f35c67  sod_top_shift_SS.sdc
        bc58546b5d2f1213e3a0eaa8274b0d8c39af93281047ce45a75b61086d6590de  sod_top_shift_TT.sdc
    sod_tall:
        ba06204556f05a5c3bbdbf5cab737f899b32554523c4d2da24b2f0d3c8520919  sod_top_func_FF.sdc
        56f65f67ab0c3d84fc5abb42933761b3b62da9b0e54e201bb78df9f6b0248913  sod_top_func_SS.sdc
        48b84a57fe33119acb27ac33ea64cbee25694891b9c92f0517ea8a548aa5e140  sod_top_func_TT.sdc
        735a86e90414e960af7c89957391867d223f2c1af62d3d1cbd3d431a0b62f44a  sod_top_shift_FF.sdc
        df55fe15eb12c1aac581bc9b14d6d5bb6fb4ea4b288130d6090f7f51b7472b97  sod_top_shift_SS.sdc
        3ca1d4d47ffa21989b363c571ec3791974aa6fbb599f7e17e464f5bdc5299295  sod_top_shift_TT.sdc
    sod_hd:
        dab0a8326e548a37f7cdaf967655d5d7c8da972199ce547db06f1d8c97cac17a  sod_top_func_FF.sdc
        6a5f5986c6b5c240fff4fed3351f36bd691dcb0ba10e1e5ad842a42c589b1cfb  sod_top_func_SS.sdc
        a6cd231cdbbc399a3d9b9dd2c75a143ba9033e64b3622b22a3fdba4e082603c3  sod_top_func_TT.sdc
        6c8f3aec8a02b5b273ee52a5dc171b21b7e059133b97bd61981a694394cb287d  sod_top_shift_FF.sdc
        101e66038fb9e651891605a70a87d4ac3bc8abcad8d165348d5a3297a9b0682b  sod_top_shift_SS.sdc
        1bdd5783c7f3278819c14c08a3f5ea22f81366c97bf03728f6982f6424f75aa5  sod_top_shift_TT.sdc

Chautauqua-SOD design review, section 12, gives the findings of this job
(DR-74 to DR-78), Chautauqua-SOD verification, section 16, the check and
its failing cases, and the run record DRC windows drawn on the 1,920-pixel
layout, section 4, the six extra DRC draws on release 1.7's layout, all of
which passed.

The following items stay open on the release:

* The timing models still leave out exceptions given with -through or -to
  (integration notes, section 9.4).
* A top that times the shift mode with the kit's Liberty as it stands
  leaves the registers behind the clock gates untimed; the hand-off notes
  say which copies to read (integration notes, section 16.2).
* The extra DRC draws of sod_hd left 74 of the 165 grid windows of release
  1.7's layout unrun, the same windows as on 1.6's.
* Every open item of release 1.7 but its DRC draws stays (section 5), and
  those of section 18.

5. Release 1.7 (sod_hd with the SRAM trunk beside the root)
===========================================================

Release 1.7 is a new layout of the level ``sod_hd``, release 1.6's
function, ID (0x50D1_0003), outline, pins, LEF, macros, power grid and scan
chains, with the SRAM branch's trunk beside the register tree's root and
the route stage's slew and capacitance repair ahead of its hold repair
(specification section 23.2, run record sod_hd's unrepaired hold end with
the trunk beside the root). The SRAM clocks now lead the registers by
32.8 to 70.0 ps at FF (mean 51.5 ps against the 50 ps aimed at), and the
SRAM inputs take 6 hold buffers instead of 74. No RTL, constraint, limit,
floorplan or bench changed, and the six other levels keep their layouts.
The layout is built from the level's settings (``flow/sod_hd_settings.tcl``
sets ``sram_trunk_beside_root`` and ``route_hold_after_design``, whose
defaults keep every other level's flow as released).

Release 1.7 is commit 95fb1f8. ``make signoff`` in a clean clone of it,
with an empty HOME, gave SIGNOFF PASS with the release bars at ``sod``,
``sod_eco1``, ``sod_1g10``, ``sod_lp``, ``sod_eco2``, ``sod_tall`` and
``sod_hd``, with every own check passing on the seven layouts, the route
DEFs of 1.0 to 1.5 equal to their release builds (e2d34b2f..., 11f91214...,
f7756557..., 2aeaf56f..., 6abf86ba..., 6b7afa9e...) and that of
``sod_hd`` equal to its 1.7 record layout (0d689188...), in 144 minutes 38
seconds; the level's eleven planted faults were all caught. A first run on
e306461 was stopped after sod_lp's faults check failed on all nine faults
because the disk ran out of space while the check copied the project for
each fault (``No space left on device``); sod, sod_eco1 and sod_1g10 had
passed. Old build folders were removed and the run was started again on
95fb1f8, which adds only documents. Later commits change only the
documents.

What the SoC and its firmware see of the release is listed in the following
table; what is not listed is release 1.6's (section 6).

======================  ==================================================
Seen by                 Release 1.7
======================  ==================================================
Firmware                as release 1.6: the ID 0x50D1_0003 names the
                        function, which is 1.6's
Outline, pins, LEF      as release 1.6 (views/hd/sod_top.lef unchanged)
Timing models           new views/hd/sod_top_SS.lib, _TT.lib and _FF.lib
                        from the 1.7 layout, same pins and arcs
Clock insertion         core_clk 291.5 ps at SS and 169.3 ps at FF to the
                        mean register (1.6: 290.4 and 168.7 ps); hclk 168.6
                        and 96.9 ps (integration notes, section 15)
Scan                    the same 16 chains in the same order as release
                        1.6 (the scan description is equal)
Power and drop          50.99 mW on the sustained workload; static drop
                        0.85% (VDD) and 1.39% (VSS), as release 1.6
======================  ==================================================

The figures of the level's sign-off and own checks are listed in the
following table, against release 1.6's (run records of the level and the
``sod_hd`` rows of runs/signoff.csv).

==============================  ===========================  ==============  ==============
Figure                          Limit or aim                 Release 1.6     Release 1.7
==============================  ===========================  ==============  ==============
Route DEF (sha256)                                           5c4addf2...     0d689188...
Setup slack, func, SS           not negative at 961.5 ps     +40.6 ps        +41.6 ps
Hold slack, FF, func            not negative, 8 ps           +4.1 ps         +7.9 ps
                                uncertainty
Hold slack, FF, shift           not negative                 +4.1 ps         +0.5 ps
Hold buffers, total             fewer than 1.6's 263         263             197
Hold buffers at SRAM inputs     fewer than 1.6's 74          74              6
SRAM offset at FF (tree stage)  mean 50 ps                   14.1 to 38.8    32.8 to 70.0
                                                             ps              ps, mean 51.5
Power, sustained workload, TT   at most 60 mW                50.99 mW        50.99 mW
Utilization                     54 +/- 2%                    53.87%          53.84%
Clock-tree transition           60 ps at every pin           52.3 ps at SS   52.3 ps at SS
Port-register spread            30 ps                        6.7 ps SS, 4.4  6.1 ps SS, 4.4
                                                             ps FF           ps FF
SLVT share                      28%                          3.84%           3.77%
Static IR drop                  3% per rail                  0.85% VDD,      0.85% VDD,
                                                             1.39% VSS       1.39% VSS
Placed cells                    ceiling 51,000               24,885          24,819
Sign-off, release bars          SIGNOFF PASS                 PASS            PASS
==============================  ===========================  ==============  ==============

Chautauqua-SOD design review, section 11, gives the findings of this job
(DR-69 to DR-73), and Chautauqua-SOD verification, section 15, what CI now
runs at every level. The run record ``runs/hd_hold_trace.rst`` traces the
hold end, gives the fix and the layout's figures against 1.6's.

The following items stay open on the release:

* The shift mode's worst hold end, scan_in[8] to an SI pin, signs off at
  +0.5 ps at FF; it is not negative, but it is the level's thinnest margin
  (func: +7.9 ps).
* 9 nets of other cells run below M5 inside the four paired SRAM pin
  channels (DR-66).
* No VSS bump lies over a macro row on the SoC's grid (DR-64); VSS drops
  1.39% against 3%.
* The full_width case runs inside the widths run (DR-68).
* Sign-off's DRC draws 36 of the die's 165 windows a run; the extra draws
  of the run record DRC windows drawn on the 1,920-pixel layout were made
  on release 1.6's layout, and none on 1.7's.
* Every open item of release 1.6 but the SRAM offset stays (section 6),
  and those of section 18.

Release 1.6's layout (route DEF 5c4addf2) is built by ``make signoff`` at
its commit, 16a2991.

6. Release 1.6 (1,920-pixel line stores, sod_hd)
================================================

Release 1.6 is a derivative of the block for a cost-reduced SoC of the
family that takes 1080p cameras only, so that its line stores need 1,920
pixels (specification section 22). It is a new implementation, the level
``sod_hd``, from synthesis to GDS, of revision 1.4's function with release
1.3's clock gates, at core_clk 961.5 ps, on eleven fakeram7_128x64 macros
(128 words, half the area of fakeram_256x64). Its ports, register map,
latencies, throughput and modes are revision 1.4's. GEOMETRY takes widths
of 8 to 1,920 and resets to W 1920, H 1080, the ID is 0x50D1_0003, and its
outline (149.472 x 108.000 um, 1.0's pin edges), floorplan, power grid,
clock tree, scan chains and LEF are its own. The changes are the level's
patch on revision 1.4's copy (``eco/sod_hd.patch``); ``rtl/`` is unchanged.

Release 1.6 is commit 16a2991. ``make signoff`` in a clean clone of it gave
SIGNOFF PASS with the release bars at ``sod``, ``sod_eco1``, ``sod_1g10``,
``sod_lp``, ``sod_eco2``, ``sod_tall`` and ``sod_hd``, with every own check
passing on the seven layouts, the route DEFs of 1.0 to 1.5 equal to their
release builds and that of 1.6 equal to its record layout (5c4addf2...), in
145 minutes 33 seconds (run record Sign-off of the 1,920-pixel derivative,
section 2). An earlier run on dd9e581 gave the same verdicts and DEFs, but
two of revision 1.4's records did not start there, since its environment
lacked PYTHON_EXE; 16a2991 makes them stop with a message in that case.
The commits up to 86c73fb change only the documents, CI's list and the
plan that the rotated-macro case of CI checks; release 1.7 (section 5)
then gives the level a new layout, and 1.6's is built at 16a2991. What the
SoC and its firmware see of the release is listed in the following table.

======================  ==================================================
Seen by                 Release 1.6
======================  ==================================================
Firmware                ID 0x50D1_0003: variant 0x50D1 (1,920-pixel line
                        stores), revision 3; GEOMETRY width 8 to 1,920,
                        reset W 1920, H 1080, all ones reads 0x0FFF_0780;
                        static_threshold 0 turns static marking off as on
                        revision 1.4 (interface section 3.3). Firmware
                        that compares the whole ID with 0x50D0_0003 must
                        compare the revision field on this part.
Outline and pins        die 149.472 x 108.000 um (16,143 um2); release
                        1.0's edges and order: state and luma west, class
                        and tile east, AHB-Lite north, clock, reset and
                        test ports south (interface section 1.4); its own
                        LEF, views/hd/sod_top.lef
Macros                  eleven fakeram7_128x64 inside the block; the SoC's
                        simulations take the level's behavioural model
Clocks and budgets      as release 1.3; core_clk insertion 290.4 ps at SS
                        and 168.7 ps at FF
Timing models           views/hd/sod_top_SS.lib, _TT.lib and _FF.lib,
                        each written in a session of its own
Scan                    16 chains of the level's own order, so test
                        patterns are made for the derivative
Power and drop          50.99 mW on the sustained workload, 3 mW a macro
                        included; static drop 0.85% (VDD) and 1.39% (VSS)
                        with the bumps of the integration notes, section
                        15
======================  ==================================================

The figures of the level's sign-off and own checks are listed in the
following table, against release 1.5's (run records of the level and the
``sod_hd`` rows of runs/signoff.csv).

==============================  ===========================  ==============  ==============
Figure                          Limit or aim                 Release 1.5     Release 1.6
==============================  ===========================  ==============  ==============
Setup slack, func, SS           not negative at 961.5 ps     +37.0 ps        +40.6 ps
Hold slack, func and shift, FF  not negative, 8 ps           +7.4 ps         +4.1 ps
                                uncertainty
Power, sustained workload, TT   at most 60 mW                51.55 mW        50.99 mW
Die                             at most 16,900 um2 (1.6),    129.60 x        149.472 x
                                core 1.4 to 1 at 54%         179.55 um       108.000 um
Utilization                     54 +/- 2%                    54.28%          53.87%
Clock-tree transition           60 ps at every pin, SS, TT   49.8 ps at SS   52.3 ps at SS
                                and FF, func and shift
Port-register spread            30 ps                        10.3 ps SS,     6.7 ps SS,
                                                             5.6 ps FF       4.4 ps FF
SLVT share                      28%                          3.54%           3.84%
Static IR drop                  3% per rail                  0.63%           1.39% (VSS)
Hold buffers                    fewer than 1.3's 716         430             263
Pixel rate, latencies           1.04 Gpix/s, 14 and 20       1.040 Gpix/s,   1.040 Gpix/s,
                                cycles                       13 and 18       13 and 18
Sign-off, release bars          SIGNOFF PASS                 PASS            PASS
==============================  ===========================  ==============  ==============

Chautauqua-SOD verification, section 14, gives what was run on the level,
and Chautauqua-SOD design review, section 10, gives the findings (DR-59 to
DR-68). The run records ``runs/hd_first_placement.rst``,
``runs/hd_first_route.rst``, ``runs/hd_closure.rst``,
``runs/hd_signoff.rst`` and ``runs/hd_drc_draws.rst`` give the first
placement, the first routed pass, the closure, the sign-off and the extra
DRC draws, and ``runs/layout_hd.png`` shows the regions and macro rows.

The following items stay open on the release:

* The SRAM clocks lead the registers by 14 to 39 ps at FF against the 50 ps
  aimed at, so 74 of the 263 hold buffers sit at SRAM inputs; a trunk beside
  the root kept 51 ps but left an input port 9.6 ps short of hold, and was
  not kept (DR-67).
* 9 nets of other cells run below M5 inside the four paired SRAM pin
  channels (DR-66).
* No VSS bump lies over a macro row on the SoC's grid (DR-64); VSS drops
  1.39% against 3%.
* The full_width case runs inside the widths run, since sign-off allows
  twelve runs, and its lines of 1,919 and 1,918 pixels are not measured for
  one pixel a cycle (DR-68). The case fills 61,422 of the bench's 65,536
  stream entries.
* Sign-off's DRC draws 36 of the die's 165 windows a run; the extra draws
  left windows unrun (run record DRC windows drawn on the 1,920-pixel
  layout).
* Every open item of release 1.5 stays (section 7), and those of section 18.

7. Release 1.5 (derivative for a tall slot, sod_tall)
=====================================================

Release 1.5 is a derivative of the block for a second SoC floorplan, which
places it in a slot about 1.4 times taller than wide, with the video DMA and
the camera interface below it and the vision DSP above it (specification
section 21). It is a new implementation, the level ``sod_tall``, from
synthesis to GDS, of revision 1.4's function with release 1.3's clock
gates, at core_clk 961.5 ps, read from revision 1.4's own copy of the
sources. Its ports, registers, ID (0x50D0_0003), latencies, throughput and
eleven fakeram_256x64 macros are revision 1.4's, and its outline (129.60 x
179.55 um), pin edges, floorplan, power grid, clock tree, scan chains and
LEF are its own. No RTL was changed.

Release 1.5 is commit d85449b. ``make signoff`` in a clean clone of it gave
SIGNOFF PASS with the release bars at ``sod``, ``sod_eco1``, ``sod_1g10``,
``sod_lp``, ``sod_eco2`` and ``sod_tall``, with every own check passing on
the six layouts, the route DEFs of 1.0 to 1.4 equal to their release builds
and that of 1.5 equal to its record layout (6b7afa9e...), in 104 minutes 7
seconds (run record Sign-off of the tall-slot layout). Later commits change
only CI's list, the DRC window count and the documents. What the SoC sees
of the release is listed in the following table.

======================  ==================================================
Seen by                 Release 1.5
======================  ==================================================
Firmware                as revision 1.4: ID 0x50D0_0003, static_threshold
                        0 turns static marking off (interface section 3.2)
Outline and pins        die 129.60 x 179.55 um; state and luma pins on
                        the south edge, class and tile on the north,
                        AHB-Lite on the west and clock, reset and test pins
                        on the east (interface section 1.3); its own LEF,
                        views/tall/sod_top.lef
Clocks and budgets      as release 1.3; core_clk insertion 311.9 ps at SS
                        and 181.7 ps at FF
Timing models           views/tall/sod_top_SS.lib, _TT.lib and _FF.lib,
                        each written in a session of its own
Scan                    16 chains of the level's own order, so test
                        patterns are made for the derivative
Power and drop          51.55 mW on the sustained workload, 3 mW a macro
                        included; static drop 0.63% with the bumps of the
                        integration notes, section 14
======================  ==================================================

The figures of the level's sign-off and own checks are listed in the
following table, against release 1.3's (run records of the level and the
``sod_tall`` rows of runs/signoff.csv).

==============================  ===========================  ==============  ==============
Figure                          Limit or aim                 Release 1.3     Release 1.5
==============================  ===========================  ==============  ==============
Setup slack, func, SS           not negative at 961.5 ps     +57.4 ps        +37.0 ps
Hold slack, func and shift, FF  not negative, 8 ps           +6.2 ps         +7.4 ps
                                uncertainty
Power, sustained workload, TT   at most 60 mW                51.29 mW        51.55 mW
Die                             129.60 um wide, 176.58 to    179.71 x        129.60 x
                                179.55 um high, 23,300 um2   129.60 um       179.55 um
Utilization                     54 +/- 2%                    54.37%          54.28%
Clock-tree transition           60 ps at every pin, SS, TT   56.1 ps at SS   49.8 ps at SS
                                and FF, func and shift       (clock pins)
Port-register spread            30 ps                        7.1 ps SS,      10.3 ps SS,
                                                             4.2 ps FF       5.6 ps FF
SLVT share                      28%                          4.43%           3.54%
Static IR drop                  3% per rail                  0.63%           0.63%
Hold buffers                    fewer than 1.3's             716             430
Pixel rate, latencies           1.04 Gpix/s, 14 and 20       1.040 Gpix/s,   1.040 Gpix/s,
                                cycles                       13 and 18       13 and 18
Sign-off, release bars          SIGNOFF PASS                 PASS            PASS
==============================  ===========================  ==============  ==============

Chautauqua-SOD verification, section 13, gives what was run on the level,
and Chautauqua-SOD design review, section 9, gives the findings (DR-47 to
DR-58). The run records ``runs/tall_first_placement.rst``,
``runs/tall_first_route.rst``, ``runs/tall_closure.rst``,
``runs/tall_signoff.rst`` and ``runs/tall_drc_draws.rst`` give the first
placement, the first routed pass, the closure, the sign-off and the extra
DRC draws, and ``runs/layout_tall.png`` shows the regions and macro rows.

The following items stay open on the release:

* 22 nets of other cells run on M3 and M4 inside three of the five pin
  channels, mostly bank 4's read data on their way to the band, where the
  plan allows only the pair's nets and the SRAM clocks (DR-50, DR-56). No
  SRAM clock runs up a channel of row 0.
* Every open item of release 1.4 stays (section 8), and those of section 18.

The runs behind each level's figures are listed in the following table.

==========  =================================================================
Level       Runs
==========  =================================================================
sod         ``make signoff`` on commit dbbc87b (release 1.0) and the ``sod``
            rows of runs/signoff.csv; the project checks of that run gave
            the spread, clock-pin transition, SLVT share and utilization
sod_eco1    ``make signoff`` in a clean clone of commit 3a5bc62 (release
            1.1) and the ``sod_eco1`` rows; the clock-pin and SLVT checks
            passed, and their figures were not recorded
sod_1g10    ``make signoff`` in a clean clone of commit 7611ba1 (release
            1.2), on the layout of d677654, and the ``sod_1g10`` rows
sod_lp      the sign-off run that wrote the ``sod_lp`` rows, on the layout of
            commit 8add6d6 (route DEF sha256 2aeaf56f...), with the level's
            own checks; ``make signoff`` on 8a09854 (release 1.3)
sod_eco2    the sign-off run that wrote the ``sod_eco2`` rows, on the layout
            of commit b45889c (6abf86ba...), with the level's own checks and
            records; ``make signoff`` on 867b35f (release 1.4)
sod_tall    the sign-off run that wrote the ``sod_tall`` rows
            (``build/signoff/tall_record``), on the layout of commit
            a4d262c's flow (6b7afa9e...), with the level's own checks and
            records; ``make signoff`` on d85449b (release 1.5)
==========  =================================================================

8. Release 1.4 (revision 1.4, sod_eco2)
=======================================

Release 1.4 brings revision 1.4 (specification section 20): a
static_threshold of 0 turns static marking off, and the ID reads
0x50D0_0003. It is made in the metal layers alone of release 1.3's routed
layout, the level ``sod_eco2``. Every cell of release 1.3, the fill
included, keeps its master, place and orientation, and the change is wired
from ten spare cells of groups west08, west03 and ahb00: a zero detect of the
threshold that gates the compare output in front of the code register, and
an AO22 that sets ID bit 0 on the ID read. The 24 nets whose pins changed
were routed alone in M2 to M5 while every other net was held, and their
wiring was spliced into release 1.3's DEF. The RTL change is
``eco/sod_eco2.patch``, applied to a copy of its own made from release
1.3's copy.

Release 1.4 is commit 867b35f. ``make signoff`` in a clean clone of it
gave SIGNOFF PASS with the release bars at ``sod``, ``sod_eco1``,
``sod_1g10``, ``sod_lp`` and ``sod_eco2``, with every own check passing on
the five layouts, and the route DEFs of 1.0, 1.1, 1.2 and 1.3 equal to their
release builds and that of 1.4 equal to its record layout, in 68 minutes 53
seconds (run record Release sign-off of revision 1.4). A first release run
on commit 6e36ef2, before the splice and route guards and the shared
equivalence rule, gave the same verdicts and route DEFs. What the SoC sees of the revision is listed
in the following table.

======================  ==================================================
Seen by                 Revision 1.4
======================  ==================================================
Firmware                ID 0x50D0_0003; PERSISTENCE.static_threshold 0
                        turns static marking off; every other register as
                        revision 1.1 (interface section 3.2)
Masks                   the GDS layers M1 to M5 and V1 to V4 change; V5 to
                        M9 and every device and cell layer are release
                        1.3's. The new M1 shapes lie within drawn M1, so
                        the M1 XOR area is zero
SoC pins and outline    unchanged; the LEF equals views/sod_top.lef
Clocks and budgets      as release 1.3
Timing models           views/eco2/sod_top_SS.lib, _TT.lib and _FF.lib,
                        each written in a session of its own
Scan                    release 1.3's 16 chains and order; its test
                        patterns stand (the scan description equals
                        release 1.3's)
Power and drop          51.29 mW on the sustained workload, 3 mW a macro
                        included; static drop 0.63%
======================  ==================================================

The figures of the level's sign-off and own checks are listed in the
following table, against release 1.3's (run record Revision 1.4 change on
the sod_lp layout, and the ``sod_eco2`` rows of runs/signoff.csv).

==============================  ===========================  ==============  ==============
Figure                          Limit or aim                 Release 1.3     Revision 1.4
==============================  ===========================  ==============  ==============
Setup slack, func, SS           not negative at 961.5 ps     +57.4 ps        +57.7 ps
Setup into the code register    not negative                 +121.7 ps       +83.9 ps
Hold slack, func and shift, FF  not negative, 8 ps           +6.2 ps         +6.2 ps
                                uncertainty
Power, sustained workload, TT   at most 60 mW                51.29 mW        51.29 mW
Clock-pin transition            60 ps at every corner        56.1 ps at SS   56.1 ps at SS
Port-register spread            30 ps                        7.1 ps SS,      7.1 ps SS,
                                                             4.2 ps FF       4.2 ps FF
SLVT share, utilization         28%, 54 +/- 2%               4.43%, 54.37%   4.43%, 54.37%
Cells added, removed, moved,    0 each                       (start)         0, 0, 0, 0
resized
Nets rerouted                   the 24 whose pins changed    (start)         24
Held layers V5 to M9            unchanged                    (start)         unchanged
DRC on changed windows          no marker that the same      (start)         11 windows, none
                                window of 1.3 lacks
Abstract                        equal to views/sod_top.lef   equal           equal
Pixel rate, latencies           1.04 Gpix/s, 14 and 20       1.040 Gpix/s,   1.040 Gpix/s,
                                cycles                       13 and 18       13 and 18
Sign-off, release bars          SIGNOFF PASS                 PASS            PASS
==============================  ===========================  ==============  ==============

Chautauqua-SOD verification, section 12, gives how the change is tested
(the threshold case, the bench copy refusing release 1.3's RTL, the clock
gate monitor with its scan_en windows, and three mutants on the new logic),
and Chautauqua-SOD design review, section 8, gives the findings (DR-38 to
DR-46). The run records ``runs/eco2_change.rst``, ``runs/eco2_first_runs.rst`` and
``runs/eco2_signoff.rst`` give the change, its first runs and the release
run.

The following items stay open on the revision:

* The kit's deck gives no marker for a 200 nm M3 stub 10 nm beside a
  changed wire (DR-45), so the window check shows no such spacing fault;
  its failing case is a minimum-area fault.
* The clock gate monitor kills the inverted test enable that sign-off's
  mutants check leaves as a survivor, but the check cannot count it, since
  the monitor is outside the bench list. The scan_en windows do not exercise
  the pipeline gate's test enable (DR-46).
* The threshold case runs at LT_MODES = 3 only, and no four-state run of
  the bench copy was made.
* Every open item of release 1.3 stays.

9. Release 1.3 (low-power implementation, sod_lp)
=================================================

Release 1.3 adds a low-power implementation of revision 1.1, the level
``sod_lp``, for SoC parts whose power budget is tighter than the
sixteen-camera rate needs (specification section 19). It is a new build,
synthesis to GDS, of revision 1.1's function at core_clk 961.5 ps, from a
copy of its own: revision 1.1's patched copy of the sources with
``eco/sod_lp.patch`` applied on top. The patch puts a clock gate on each
SRAM macro's clock, enabled by that macro's ce, and fifteen clock gates on
the register groups that load on under a quarter of the cycles of the
sustained workload and hold at least 32 flops (1,430 flops). Every gate
takes scan_en as its test enable, so the SRAM clocks are gated in the
functional mode and run open in shift (scan_en = 1).

Release 1.3 is commit 8a09854. ``make signoff`` in a clean clone of it gave
SIGNOFF PASS with the release bars at ``sod``, ``sod_eco1``, ``sod_1g10``
and ``sod_lp``, with every own check passing on the four layouts, and the
route DEFs of 1.0, 1.1 and 1.2 equal to their release builds, in 58 min
11 s (run record Final sign-off of the low-power level). What the SoC
sees of the level is listed in the following table.

======================  ==================================================
Seen by                 Low-power implementation
======================  ==================================================
Firmware                as revision 1.1: ID 0x50D0_0002, PERSISTENCE bit
                        12 occlusion_hold
SoC pins and outline    unchanged: same ports, pins, pin order, die,
                        macro placement and grid; the LEF equals
                        views/sod_top.lef
Clocks and budgets      as release 1.0: core_clk 961.5 ps, hclk 2.5 ns,
                        shift 10 ns, the same port budgets
SRAM clocks             gated by ce in the functional mode, open in shift
Timing models           views/lp/sod_top_SS.lib, _TT.lib and _FF.lib,
                        each written in a session of its own
Scan                    16 chains of the level's own order; test patterns
                        must be made for it
Power and drop          51.29 mW on the sustained workload, 3 mW a macro
                        included; static drop 0.63%
======================  ==================================================

The figures of the level's sign-off (the run that wrote its rows of
runs/signoff.csv, on the layout of commit 8add6d6, which the release build
gives again) and of its own checks are listed in the following table.

==============================  ============================  ======================
Figure                          Limit or aim                  Measured
==============================  ============================  ======================
Setup slack, func, SS           not negative at 961.5 ps      +57.4 ps
Hold slack, func and shift, FF  not negative, 8 ps            +6.2 ps
                                uncertainty
Power, sustained workload, TT   at most 60 mW                 51.29 mW (1.0: 81.59)
SRAM power from the view        about 4.8 mW (expected)       4.25 mW
Register gates, saving          about 1.58 mW (expected)      2.08 mW (sequential
                                                              cells, tree buffers)
Hold buffers at SRAM inputs     at most 138 (1.0's count)     33 (716 in all)
Clock-pin transition            60 ps at every corner         56.1 ps at SS
Port-register spread            30 ps                         7.1 ps SS, 4.2 ps FF
SLVT share, utilization         28%, 54 +/- 2%                4.43%, 54.37%
Static IR drop                  3% per rail                   0.63%
Pixel rate, latencies           1.04 Gpix/s, 14 and 20        1.040 Gpix/s, 13 and
                                cycles                        18
Placed cells                    at most 51,000                25,348
Abstract                        equal to views/sod_top.lef    equal
SRAM clock monitor              no fault in any run           pulses equal ce cycles
                                                              on all 11 macros
Revision 1.1 RTL against the    equal, each gate as a load    equal (make
level's RTL                     enable                        lp-rtl-proof)
Coverage, mutants               90%; 85% and 70%              100% and 99.8%; 93.3%
                                                              and 90%
Sign-off, release bars          SIGNOFF PASS                  PASS
==============================  ============================  ======================

The level's build took the gates into the SRAM clock branch of release 1.0.
Each macro gate replaces 1.0's leaf buffer, sized to ICGx8DC and placed at
the mouth of its pin's channel, with BUFx24 row buffers, and one buffer
ahead of the register tree lets the branch tap early enough for the gate's
delay. Hold is repaired to 5 ps on global routes. The run records
``runs/lp_first_route.rst``, ``runs/lp_sram_branch.rst``,
``runs/lp_register_gates.rst`` and ``runs/lp_power.rst`` give each step.
Chautauqua-SOD verification, section 11, gives how the gates are tested,
and Chautauqua-SOD design review, section 7, gives the findings that shaped
them (DR-27 to DR-37).

The following items stay open on the level:

* Four mutants survive, among them the test enable of a register gate,
  which no functional run exercises (verification section 11).
* The SRAM clock monitor runs in the level's own bench build, since the
  sign-off bench may not reach inside the design, and it does not exercise
  the gates' test enables.
* The state landing entries are gated at a duty of 24.19% on the bench's
  short frames, and load on about 32% of a full-size frame's cycles.
* The SRAM view has a typical corner only, so the SRAM power, offsets and
  hold are estimates. DRC ran on 47 of the die's 234 windows.
* Leakage was not reduced by a change of threshold flavour after routing.

10. Release 1.2
===============

Release 1.2 adds the 1.10 GHz speed grade, the level ``sod_1g10``, for SoC
parts that take seventeen 1080p30 cameras (specification section 18). It is
a new build, synthesis to GDS, of revision 1.1's function, with revision
1.1's ports, registers and ID (0x50D0_0002). It drops into 1.0's place with
the same die, pins, pin order, macro placement and power grid, and an
abstract equal to 1.0's. The port budgets stay in ps, as the far sides of
the interfaces do not speed up with the block. Releases 1.0 and 1.1 are
unchanged and are still built by the same commands, to the same route DEFs.

.. figure:: ../runs/layout_1g10.png

   Routed layout of the 1.10 GHz grade, 179.7 x 129.6 um

The release is commit 7611ba1. A clean ``make signoff`` on it rebuilt
releases 1.0 and 1.1 and the grade, ran the sign-off command with the
release bars on each level and every project check on each layout in 35
minutes 9 seconds, and gave SIGNOFF PASS at all three levels (sod 31 checks
passed, sod_eco1 32 with frozen judged, sod_1g10 31, lock passing at each).
The route DEFs of 1.0 and 1.1 equal their release builds (sha256
e2d34b2f... and 11f91214...), and the grade's equals that of the work-tree
build of d677654 (f7756557...). The two builds' views agree but for the
GDS, whose writer dates its records. Later commits change only documents and
a CI test. The changes that firmware and the SoC see are listed in the
following table.

======================  ==================================================
Seen by                 1.10 GHz grade
======================  ==================================================
Firmware                as revision 1.1: ID 0x50D0_0002, PERSISTENCE bit
                        12 occlusion_hold
SoC pins and outline    unchanged: same ports, pins, pin order, die, macro
                        placement, grid and LEF (equal to
                        views/sod_top.lef)
Clocks and budgets      core_clk 909.0 ps with 27.27 ps of setup
                        uncertainty; hclk, shift and the port budgets in
                        ps as for 1.0
Timing models           views/1g10, written from the grade's layout;
                        setup +25.1 ps and hold +8.0 ps inside the block
SDC of the views        written from the routed layout, with every
                        reference pin named and nothing sourced
Scan                    6,297 scan flops in chains of 431, 430 and 133
                        flops, other orders than 1.0's and 1.1's, so
                        test patterns are the grade's own
Power                   86.3 mW on the sustained workload, static drop
                        1.15%
======================  ==================================================

The grade's targets and results are listed in the following table. The
figures come from the release run unless the source names another.

=======================  ========================  ======================================  ====================
Target                   Limit                     Measured (sod_1g10)                     Source
=======================  ========================  ======================================  ====================
core_clk period          909.0 ps                  setup +25.1 ps at SS (TT +83.7,         sign-off slack
                                                   FF +118.7)
Setup uncertainty        27.27 ps                  in the SDC                              sign-off sdc
Hold, func and shift     8 ps uncertainty          +8.0 ps at FF (1.0: +6.6)               sign-off slack
Port budgets             as 1.0                    in the SDC; in.state +25.1 ps,          sign-off slack, run
                                                   in.stream +119.1 ps at SS               records
Port-register spread     30 ps                     core_clk 6.6 ps SS, 4.1 ps FF; hclk     check-clocks
                                                   2.2 and 2.0 ps
Clock-pin transition     60 ps                     49.6 ps SS, 35.5 ps TT, 32.4 ps FF,     check-clock-slew
                                                   both modes
Pixel rate               1.10 Gpix/s               1.100 Gpix/s, 1 pixel a cycle           bench sustained,
                                                                                           sign-off goals
Latency, state, class    14 and 20 cycles          13 and 18 cycles                        bench sustained
SLVT share               28%                       6.0% (1.0: 3.47%)                       check-vt-share
Utilization              54 +/- 2%                 54.44%                                  check-utilization
Outline                  179.71 x 129.60 um        the same; LEF equal to                  sign-off goals,
                                                   views/sod_top.lef                       rebuilt
Spare cells              about 1%                  264 in 24 groups, 1.03%                 check-spares
Static IR drop           3% per rail               1.15% (8.1 mV)                          sign-off ir
Power                    3.18 mW a macro added     86.3 mW (1.0: 81.6 mW), SRAMs 69.2 mW   sign-off power
                                                   (estimate)
Cells                    ceiling 51,000            25,534 placed, 21,850 after synthesis   sign-off placement,
                                                                                           size
DRC, LVS, routing        clean                     0 markers judged, LVS clean, 0 router   sign-off drc, lvs,
                                                   violations                              routing
Function                 revision 1.1's            bench 12/12 and gatesim at 0.909 ns,    sign-off bench,
                                                   netlist equal to the patched RTL        gatesim, equiv
Coverage, mutants        90%; 85% and 70%          100% lines, 99.8% branches; 100% and    sign-off coverage,
                                                   90%                                     mutants
Scan, reset              each chain shifts; no X   16 chains, 0 mismatches; none unknown   scan-sim,
                         after reset               at 0.909 ns                             reset-xcheck
=======================  ========================  ======================================  ====================

Synthesis at 909.0 ps with LVT first and SLVT where the period needs it
rebuilt the deep register paths, so that the gradient path that the plan put
at zero ended at +58.0 ps with nine of its 22 cells in SLVT, and the worst
register path is a mean update at +36.5 ps (run record Threshold assignment
of the 1.10 GHz grade). The first route gave +12.1 ps on the state input
path, as the plan expected for its clock side (run record First placement of
the 1.10 GHz grade). Its cause on this layout lay in hold padding. The shift
hold stage padded every port path at a 20 ps margin, and two of its buffers
sat on the state_out_tready fan-out. The grade pads only the scan inputs and
reset pins in shift, lets functional hold repair pad only paths that keep
20 ps of setup, takes back tree-stage hold buffers that the global routes no
longer need, and repairs hold to 5 ps on global routes. Two forms of a later
clock for the skid registers, the plan's clock-side fix, were tried and lost
slack, because the shortest tready paths end on the same registers (run
record State input path of the 1.10 GHz grade).

Building the grade also found that the pin placer had moved 447 of 520 pins
for the grade's netlist (the grade now takes them from 1.0's abstract), that
setup repair had taken two AHB port buffers into a rebuffered tree, and that
repeaters placed after the tree had raised its skew to 38 ps. Each has its
fix in the grade's settings, ``flow/sod_1g10_settings.tcl``, and a row in the
design review (DR-22 to DR-26). Release 1.0's values of every setting are the
defaults in ``flow/stage.tcl``. The grade's constraints and design
description are written by ``scripts/grade_files.py`` from the 1.04 GHz
ones.

The grade's views (``make grade-views``, under ``build/sod_1g10/views``) are
those of 1.0 and 1.1, with timing models at SS, TT and FF committed in
``views/1g10/`` and SDC files of each mode written from the routed layout,
which name every reference pin and source nothing.

Open for 1.2: the plan's clock-side fix of the state input path is not in
the grade (tried twice, see its run record), and the path keeps its 15 ps of
skew and 35 ps of derate. Hold at FF rests on the typical-only SRAM view for
SRAM paths. The shift hold stage of releases 1.0 and 1.1 still pads their
functional ports, which is left as released. Every open item of releases 1.1
and 1.0 stays open.

11. Release 1.1
===============

Release 1.1 is revision 1.1 of the block, the level ``sod_eco1``, made as a
functional ECO on the routed database of release 1.0. It adds the firmware
option occlusion_hold (PERSISTENCE bit 12), which holds the persistence count
of a pixel that matches no mode of either mixture, and changes the ID to
0x50D0_0002 (specification section 17). Release 1.0 is unchanged and is still
built by the same commands.

The release is commit 3a5bc62. A clean ``make signoff`` on it rebuilt release
1.0 and then the revision: the patched copy of the sources
(``eco/sod_eco1.patch`` on the 1.0 RTL, model, cases and testbench), its
synthesis, the change stage on the 1.0 routed database, the GDS, the
equivalence of the revision's netlist with the patched RTL and the views. It
ran the sign-off command with the release bars on both levels and every
project check on both layouts in 18 minutes 44 seconds, and gave SIGNOFF
PASS at both levels (sod 30 checks passed, sod_eco1 31 with the frozen check
judged; lock not applicable in the clone, which lies outside the folder that
holds the locked limits, and passing in the work tree). The same run on
commit a68076f gave the same verdicts and figures. The revision's route DEF
equals that of the change stage's earlier runs (sha256 11f91214...), and
release 1.0's equals the release build's (e2d34b2f...). The changes that
firmware and the SoC see are listed in the following table.

======================  ==================================================
Seen by                 Change in 1.1
======================  ==================================================
Firmware                ID reads 0x50D0_0002. PERSISTENCE bit 12 is
                        occlusion_hold (RW, reset 0), staged and
                        committed like the other settings and in force
                        from the next frame start. Release 1.0 reads the
                        bit as 0 and ignores it.
SoC pins and outline    unchanged: same ports, pins, pin order, die and
                        LEF (views/rev1.1/sod_top.lef equals 1.0's)
Timing models           views/rev1.1, written from the revision's layout;
                        setup +48.7 ps and hold +6.6 ps inside the block
                        as in 1.0
Scan                    6,297 scan flops: chain 3 holds 433 flops, chains
                        14 and 15 hold 133 each and now invert; test
                        patterns must be made again
Power                   81.6 mW on the sustained workload, static drop
                        1.09%, as in 1.0
======================  ==================================================

.. figure:: ../runs/layout_eco1.png

   Revision 1.1 on the 1.0 layout: new cells in red, spares used in blue

The change stage (``flow/eco1.tcl``, ``make eco``) finds every cell and net
by name pattern and connectivity. The four new register bits are scan flops
that copy the next-state cells of their sibling bit 92 (decay_q[3] for the
staging register), placed in fill near their loads, clocked from the
sibling's clock leaf and stitched after it in its chain (chain 3 now holds
433 flops, chains 14 and 15 hold 133). Only the persistence logic's loads of
the decay bits move to the gated bits. The decay gate, the hit test and the
ID bits take ten spare gates from four groups, and the read-back of bit 12
and the copied next-state cells are new cells. The change adds four scan
flops and seven gates, and moves or removes no cell of release 1.0. The
touched nets were routed again in place. The run record Revision 1.1 change
on the 1.0 layout lists each cell, spare and rerouted net and the slack of
the touched paths before and after. ``make eco-src`` applies the patch to a
copy under ``build/sod_eco1/src``.

The revision's targets and results are listed in the following table. The
figures come from the release run unless the source names another.

============================  ========================  ===================================  ====================
Target                        Limit                     Measured (1.1)                       Source
============================  ========================  ===================================  ====================
core_clk period               961.5 ps (1.04 GHz)       setup +48.7 ps at SS (1.0: +48.9)    sign-off slack
Hold, func and shift          not negative; 1.0's       +6.6 ps at FF                        sign-off slack
                              +6.6 ps kept
Persistence path              met                       +198.6 ps at SS (1.0: +261.1),       run record,
                                                        option bit to class code +85.0 ps    section 4
Option and ID paths, hold     met                       +16.6 ps (option bits), +39.8 ps     run record,
                                                        (ID bits) at FF                      section 4
Port-register spread          30 ps                     core_clk 3.5 ps SS, 5.4 ps FF; hclk  check-clocks, run
                                                        2.6 ps SS, 2.2 ps FF                 record section 5
Cells moved, removed          0 (goal)                  0, 0                                 sign-off frozen,
                                                                                             goals
Cells added                   recorded                  11 (4 flops, 7 gates) and 10 spares  sign-off frozen, run
                                                        used                                 record
Nets rerouted                 recorded                  69: 21 new, 38 touched, 10           sign-off frozen, run
                                                        neighbours moved                     record
Ports, pins, pin order,       unchanged                 unchanged, the four new flops        sign-off frozen
outline, clock tree                                     excepted from the clock tree
Equivalence                   revision netlist equal    proved, refused against the 1.0 RTL  eco-equivalence,
                              to the patched RTL                                             test-eco-equivalence
Occlusion case                holds at option 1,        passes on 1.1, fails on 1.0          registers run,
                              decays at 0                                                    test-occlusion-on-1.0
Throughput, latencies         1 pixel a cycle, 14 and   1.0, 13, 18                          bench sustained
                              20 cycles
Coverage                      90% lines and branches    100% lines (778), 99.8% branches     sign-off coverage
                                                        (457 of 458)
Mutants                       85% of 30, 70% of 20 in   100%, 90%                            sign-off mutants
                              control
Utilization, die              54 +/- 2%, 23,300 um2     54.21%, 23,291 um2                   check-utilization,
                                                                                             sign-off goals
Static IR drop                3% per rail               1.09%                                sign-off ir
DRC, LVS, routing             clean                     clean, 0 router violations           sign-off drc, lvs,
                                                                                             routing
Scan                          16 chains, each shifts    16 chains, 0 mismatches              scan-sim
Power                                                   81.6 mW                              sign-off power
============================  ========================  ===================================  ====================

The views of the revision (``make views-eco1``, under
``build/sod_eco1/views``) are committed in ``views/rev1.1/`` beside those of
1.0, and the LEF equals 1.0's. Two builds of the revision (the work tree and
the clean clone) gave the same manifest but for the GDS, whose writer dates
its records.

Open for 1.1: the two control mutants of 1.0 still survive. The option path
from the active set to the decay gate runs about 31 um to the spare group
and is the lowest of the touched paths (+85.0 ps at SS). The scan chains
changed length, so test patterns must be made again. Every open item of
release 1.0 (section 18) stays open.

12. Release 1.0
===============

Release 1.0 closes Chautauqua-SOD, the static-object detector pixel pipeline
of the transit-surveillance SoC, on ASAP7 at 1.04 GHz. The block is the level
``sod`` with top module ``sod_top``, one flat level with eleven
fakeram_256x64 macros. Its two line stores are rebanked onto ten of these
macros from the withdrawn 2048x39 macro, with the latency and throughput of
the original banking, and the eleventh holds the tile statistics.

.. figure:: ../runs/layout.png

   Routed layout of release 1.0, 179.7 x 129.6 um

The two rows of five line-store banks lie against the north and south edges,
the tile macro stands in its own column at the east end, and the mixture
pipeline fills the west region.

The release is commit dbbc87b. A clean ``make signoff`` on it rebuilt the
level from synthesis to GDS and views, judged it with the release bars of
the sign-off command (``--release``) and gave SIGNOFF PASS (31 checks passed;
frozen, antenna and levels not applicable) with all checks of the project
passing. Its route DEF equals that of the closure sign-off runs try6 and
record2, whose figures it repeats (only the simulation time differs), so the
figures of this document hold for the release. The fields of both are given
in the following table.

=====================  ===================================  ===================================
Field                  Closure sign-off                     Release run
=====================  ===================================  ===================================
Commit                 layout of the flow of 06c2473        dbbc87b
Sign-off verdict       try6: SIGNOFF PASS, 31 checks        SIGNOFF PASS, 31 checks passed,
                       passed, 3 not applicable;            frozen, antenna and levels not
                       record2: SIGNOFF PASS, 30 passed,    applicable
                       the record written
Release bars           not applied, so the 2 faults that    applied; all 9 faults caught
                       are planted only at a release were
                       not run
Sign-off version       1.6d                                 1.6d
Project checks         utilization, SLVT share,             all passed: floorplan and scan
                       port-register spread, clock-pin      plan, utilization, SLVT share,
                       slew and spare cells passed          port-register spread, clock-pin
                                                            slew, spare cells, scan shift,
                                                            reset X
Views manifest         written by ``make views`` on this    written in the release build; the
                       layout; the committed abstract and   committed abstract and Liberty
                       Liberty files equal it (record2)     files equal it (rebuilt check)
=====================  ===================================  ===================================

The hand-off views (``make views``, under ``build/sod/views``) are the
abstract LEF with the M8 and M9 supply pins, timing models at SS, TT and FF
written one corner a session from constraints without port drive and load,
the netlist with and without physical cells, SPEF, DEF, GDS, the SDC of each
mode, a scan description and a SHA-256 manifest. The LEF and the three
models are committed in ``views/``, and the sign-off's rebuilt check holds
them to the build. The models leave out exceptions given with ``-to`` (the
scan_out bounds and the clock-crossing bounds), and the SDC copies source
the sign-off installation's ``sdc.tcl`` for the budget reference. The integration
notes give what the top must do about both, and the closure record puts the
three known risks on record with figures of the final layout.

13. Contents
============

The release contains the parts listed in the following table. Build results
(netlists, databases, GDS, parasitics, views and logs) are made under
``build/`` and are not part of the repository.

==================  ======================  ==================================
Part                Location                Content
==================  ======================  ==================================
RTL                 rtl/                    19 hand-written Verilog modules,
                                            one module per file, with
                                            wrappers for the SRAM, the clock
                                            gate and the synchronizer; frozen
Mends and           eco/                    patches that each level applies
revisions                                   to its copy of the sources: the
                                            mends of the frozen RTL and the
                                            changes of the later revisions
Reference model     model/, tests/          model of the specification, its
                                            self-test and the generated test
                                            cases
Testbench           tb/                     self-checking top-level
                                            testbench with twelve runs
Constraints         constraints/            functional mode, shift mode and
                                            the common file that both read
Flow                flow/, tools/,          kit derivation, synthesis,
                    Makefile                floorplan and pins, power grid,
                                            scan, spare cells, placement,
                                            clock trees with the SRAM branch
                                            and the scan reorder, routing,
                                            GDS merge and views
Hand-off views      views/                  abstract LEF and the SS, TT and
                                            FF timing models of the final
                                            layout
Sign-off            signoff/, design.json   configuration of the level, its
                                            locked limits and the planted
                                            faults file
Project checks      scripts/, tests/        floorplan and scan plan,
                                            utilization, SLVT share, clock
                                            report, clock-pin slew, spare
                                            cells, hold buffers by cause,
                                            scan shift, scan description,
                                            bump feed, closure records, and
                                            the faulty inputs that each check
                                            must refuse
CI                  .ci/                    entry point of continuous
                                            integration, ``make ci``
Documents           doc/, runs/, README     specification, interface, design
                                            review, verification, integration
                                            notes, closure record, these
                                            notes, and a record of each run
                                            that decided something
==================  ======================  ==================================

The documents are Chautauqua-SOD block specification, Chautauqua-SOD
interface, Chautauqua-SOD design review, Chautauqua-SOD verification,
Chautauqua-SOD integration notes, Chautauqua-SOD closure record and these
notes. The tools that run each step and their versions are given in
Chautauqua-SOD tools, under ``tools/``.

14. Rebuilding
==============

A rebuild needs the installed tools named in Chautauqua-SOD tools, the
sign-off command, OpenROAD and KLayout, Verilator, Tcl and Python 3. The
ASAP7 platform of OpenROAD-flow-scripts is found under ``$FLOW_HOME``, from
which the build derives its own kit in ``build/kit`` without the withdrawn
macro. The layout stages run six threads on cores 0 to 5 by default, and
FLOW_CPUS and FLOW_THREADS on the make command line change that. At that
thread count the flow is deterministic, and two rebuilds of the final layout
gave the same routed DEF.

The make targets of a rebuild are listed in the following table.

======================  ======================================================
Command                 Result
======================  ======================================================
``make``                kit, synthesis, every layout stage, the GDS and the
                        views, in ``build/sod``
``make signoff``        removes ``build/sod``, rebuilds it up to the GDS and
                        the views, runs the whole sign-off with the release
                        bars into ``build/signoff/sod``, then the floorplan,
                        layout, scan shift and reset checks, and does the
                        same for each later level in its own folder. It
                        fails if any of them fails.
``make check-layout``   utilization, SLVT share, clock report, clock-pin slew
                        and spare cells of the routed layout
``make views``          the hand-off views of the routed layout, in
                        ``build/sod/views``
``make ci``             the checks of continuous integration
``make bench``          the twelve testbench runs
======================  ======================================================

``make signoff`` builds the views itself, so a release needs no further
build step. A clean build of commit 9f1ee9c to the GDS took 9.5 minutes on
six pinned threads (run record Whole sign-off of the frozen RTL).

15. Changes since the sign-off of a0d934a
=========================================

The whole sign-off of commit a0d934a gave SIGNOFF PASS with 29 checks. The
commits since then change no RTL. The main ones are listed in the following
table, with a row for the commits that follow up to the release.

=========  ===================================================================
Commit     Change
=========  ===================================================================
b672399    README and run record of the sign-off of a0d934a
11eb4e1    limits with a cell ceiling of 51,000 and a die area goal of
           23,300 um2, and the faults file included in the configuration
4386d85    transition limits of 200 ps on data paths and 60 ps on clock paths
fdcf2bb    24 spare-cell groups of 11 cells, tied low and kept
1321507    outline kept at the freeze, whatever later synthesis runs give
5255176    test nets repaired in every stage, clock input buffers, and the
           clock-pin slew check in each mode at SS, TT and FF
e1db458    hand-off timing models, and an abstract with supply pins on M8
           and M9
37ca643    scan description traced from the routed layout
0a3a715    SHA-256 manifest of the hand-off views
eb1bf3a    specification of the spare cells, the transition limits, the
           clock input buffers and the planned size of 25,500 placed cells
d8b82b1    count of hold buffers by cause
99d528e    scan chains stitched again along the clock tree, SRAM clock
           branch built by hand, delay cells freed for hold repair
9bb43ad    SRAM branch leaves locked beside each macro clock pin
6c0596a    shift-mode port hold repaired on global routes
d8bc64a    test nets checked and repaired on global routes in the shift stage
e45b128    ``make signoff`` builds the views and runs with the release bars
06c2473    route stage repairs hold to zero, without padding
2fff0e1    hand-off views of the final layout
dbbc87b    figures recorded from the final layout; release commit
=========  ===================================================================

16. Closed
==========

The work closed for this release is listed in the following table.

=====================  =======================================================
Item                   Evidence
=====================  =======================================================
Specification          Chautauqua-SOD block specification and Chautauqua-SOD
                       interface, from which the testbench and the model were
                       written
Review findings        29 findings (DR-1 to DR-12 and R-1 to R-17), each with
                       its fix and a covering test or run (Chautauqua-SOD
                       design review)
RTL                    frozen from commit 9f1ee9c, with one change since for a
                       failing test (commit 8e0a147, R-10)
Testbench              twelve runs pass in Verilator and in the four-state
                       simulator (Chautauqua-SOD verification, section 6).
                       In run try6 they pass on the RTL and on the
                       synthesized and final netlists.
Whole sign-off         SIGNOFF PASS on the final layout in runs try6 (31
                       checks) and record2 (30 checks and the record)
Targets                met in run try6 (its goals, slack, clocks, electrical
                       and ir checks)
Project checks         utilization, SLVT share, port-register spread,
                       clock-pin slew and spare cells pass on the final
                       layout. Each has a test target that shows it refusing
                       a faulty input, and the faults check of run try6
                       planted seven faults, each of which was refused.
Clock-pin transitions  ``make check-clock-slew`` reads every pin of the clock
                       trees in both modes at SS, TT and FF. The worst is
                       49.7 ps at SS against 60 ps.
Test nets              every stage that repairs slew lifts the case analysis
                       of scan_en and test_mode first, and the route stage
                       finds no miss on their trees (run record scan_en and
                       test_mode trees at every stage)
Hold buffers           386 (29.7 um2, 1.6% of 24,777 cells), under the
                       plan's budget of about 800 (run record Hold buffers by
                       cause, scan order and delay cells, section 7)
Hand-off views         built by ``make views`` from the final layout, with
                       their manifest. The committed abstract and timing
                       models passed the sign-off check of rebuilt views in
                       run record2.
Withdrawn macro        synthesis stops with an error naming fakeram7_2048x39
                       (``make test-withdrawn-macro``, in CI)
Equivalence            the placed netlist is proved equal to the RTL in CI
=====================  =======================================================

The hold buffers of the final layout are counted by cause and by the stage
that added them in the following table (``scripts/hold_buffers.tcl``).

===========================  =======  =====  =====  =====  =====
Cause                        Buffers  place  tree   shift  route
===========================  =======  =====  =====  =====  =====
input port to register           199      2    166     31      0
SI, driver on a far leaf           1      0      1      0      0
SRAM input                       138      2    136      0      0
register to register              48      0     45      3      0
total                            386      4    348     34      0
===========================  =======  =====  =====  =====  =====

17. Figures
===========

The main figures of the final layout are listed in the following table,
with the run or check that gave each and a column for the release run.
Figures of run try6 were the same in run record2. Slews are given against
the limits of the constraints.

===============================  ===================  =================  ==============
Figure                           Final layout         Source             Release run
===============================  ===================  =================  ==============
Setup slack, func, SS            +48.9 ps             try6               same
Hold slack, func, FF             +6.6 ps (estimate,   try6               same
                                 SRAM input)
Hold slack, shift, FF            +6.6 ps (estimate,   try6               same
                                 SRAM input)
core_clk insertion, SS           278.1 ps             try6               same
core_clk insertion, TT           202.2 ps             try6               same
core_clk insertion, FF           159.4 ps             try6               same
hclk insertion, SS               133.0 ps             try6               same
Port-register spread, core_clk   4.4 ps at SS,        check-clocks       3.5 ps at SS,
                                 4.6 ps at FF                            5.4 ps at FF
Worst data transition, SS        147.4 ps (200 ps)    try6               same
Worst clock-pin transition       49.7 ps at SS        check-clock-slew   same
                                 (60 ps)
Placed cells                     24,777               try6               same
Spare cells                      264 in 24 groups     check-spares       same
Hold buffers                     386                  hold count         same
Utilization                      54.20%               check-utilization  same
SLVT share                       3.47%                check-vt-share     same
Power at TT                      81.6 mW              try6               same
SRAM power (estimate)            65.4 mW              try6               same
Static drop, VDD                 1.08%                try6               same
Static drop, VSS                 1.09%                try6               same
Line coverage                    100%                 try6               same
Branch coverage                  453 of 454           try6               same
Mutants caught, all and control  30 of 30, 18 of 20   try6               same
Throughput                       1.0 pixel per cycle  try6               same
State and class latency          13 and 18 cycles     try6               same
RTL points on random runs        62 of 19,973         try6               same
===============================  ===================  =================  ==============

The release run also gave the figures in the following table, which the
closure runs did not record.

=================================  ==========================================  ==================
Figure                             Release run (dbbc87b)                       Source
=================================  ==========================================  ==================
Setup slack, func, TT and FF       +118.6 ps and +151.7 ps                     sign-off slack
Hold slack, func, SS and TT        +23.5 ps and +13.5 ps                       sign-off slack
Setup slack, shift                 +5.02 ns                                    sign-off slack
hclk period, 2.5 ns                met                                         sign-off slack
Port budgets                       in the SDC, met at every corner             sign-off sdc, slack
Port-register spread, core_clk     1.8 ps at SS and 3.0 ps at FF in func,      sign-off clocks (a
                                   4.1 ps at SS in shift                       later run, same DEF)
Clock-pin transition, TT and FF    33.1 ps and 29.2 ps; 27.9 ps at register    check-clock-slew,
                                   pins at TT                                  sign-off clocks
Pixel rate                         1.040 Gpix/s                                sign-off goals
Die area                           23,291 um2 (179.71 x 129.60 um)             sign-off goals
Cells after synthesis              21,711                                      sign-off size
Spare share                        1.07% of placed cells                       check-spares
Static drop                        7.6 mV                                      sign-off ir
Layers                             signals M1 to M7, power on M8 and M9        sign-off routing,
                                                                               check-floorplan
DRC, LVS, routing                  0 markers judged, LVS clean, 0 router       sign-off drc, lvs,
                                   violations                                  routing
Scan shift                         16 chains, 0 mismatches                     scan-sim
Reset X check                      no control output unknown after reset       reset-xcheck
=================================  ==========================================  ==================

The spread that the sign-off clocks check gives by mode is read from a later
sign-off run of the same route DEF (sha256 e2d34b2f...), which repeats the
release run's figures.

18. Open items
==============

The release run closed the items that were open for it: the verdict
(section 12), the floorplan check, the scan shift simulation and the reset X
check on the netlist of the final layout, and the two faults that the
sign-off command plants only at a release.

The known limitations below stay after the release. Each is recorded where
the table says.

=============================  ===============================================
Limitation                     Record
=============================  ===============================================
Two control mutants survive    line_write_queue.v:46 and class_output.v:42.
                               No legal port sequence reaches them, and the
                               bars pass (Chautauqua-SOD verification,
                               section 7).
Cell count                     24,777 placed cells against the planned size
                               of 25,500 and the ceiling of 51,000, with
                               LT_MODES = 3. The first estimate of 47,000 is
                               not reached, and no logic was added toward it
                               (Chautauqua-SOD block specification,
                               section 15).
SRAM clock offsets             -3.4 to +36.0 ps at FF, against the 50 ps that
                               the specification aims at (Chautauqua-SOD
                               closure record, section 3.1). The SRAM inputs
                               hold 138 of the hold buffers, and the worst
                               hold of the block at FF (+6.6 ps) is at an
                               SRAM data input.
Scan chain length              up to 431 flops against the first plan's 400
                               (Chautauqua-SOD design review, R-6).
SRAM views                     typical corner only, so SRAM path figures and
                               SRAM power are estimates. The GDS holds the
                               SRAM as an empty cell with the LEF's outline
                               and pins.
DRC coverage                   the deck ran on 47 of the die's 234 windows in
                               each sign-off run, and nine draws on the final
                               layout covered 117 windows, all clean (run
                               record DRC windows drawn on the final layout).
                               The other 117 windows are unchecked.
LVS                            ASAP7 has no LVS deck. The metal was traced to
                               the cell pins, and no device was extracted.
Equivalence with the RTL       62 of 19,973 compare points rest on 64 random
                               runs of 20,000 cycles rather than a proof (runs
                               try6 and record2). Their causes are given in
                               the run record RTL compare points left to
                               random runs, which counted 59 on the layout of
                               a0d934a.
Budget reference of the SDC    the hand-off SDC copies source the sign-off
                               installation's ``/opt/signoff/sdc.tcl`` for
                               ``at_mean_arrival``. A top without it must
                               replace the procedure by the reference pin or
                               the mean arrival given in Chautauqua-SOD
                               integration notes, section 3.2.
Test modes                     the command does not search the crossings of
                               the shift mode, and capture (scan_en = 0 with
                               test_mode = 1) is not a sign-off mode.
Timing views                   exceptions with -through or -to are not
                               carried into the Liberty views
                               (Chautauqua-SOD integration notes, section 9.4).
Testbench gaps                 the cases of Chautauqua-SOD verification,
                               section 8, among them full-size frames,
                               LT_MODES = 2 and scan shift in the testbench.
Branch coverage                one branch (mog_update.v:103) is not covered
                               in run try6.
Power feed                     the bump feed is the integration assumption,
                               not a measured SoC grid. Current density is
                               not judged, because ASAP7 gives no limit.
Spare-cell allowance           the sign-off structure check flags nothing on
                               the spare cells, so they have no allowance
                               entry, and an entry naming them fails (run
                               record Spare-cell groups for metal-only
                               changes).
=============================  ===============================================

The items that later releases add are listed in the following table. Every
item above stays open for them.

=============================  ===============================================
Limitation                     Record
=============================  ===============================================
Option path (1.1)              the path from the active set to the decay gate
                               runs about 31 um to its spare group and is the
                               lowest touched path, +85.0 ps at SS (run
                               record Revision 1.1 change on the 1.0 layout).
Scan patterns (1.1, 1.2)       the chains of each level differ from 1.0's
                               (chain 3 of 1.1 holds 433 flops), so test
                               patterns are made for each level.
State input path (1.2)         the planned clock-side fix is not in the
                               grade. Two forms were tried and lost slack,
                               and the path keeps 15 ps of skew and 35 ps of
                               derate (run record State input path of the
                               1.10 GHz grade).
Shift hold padding (1.0, 1.1)  the shift hold stage pads the functional
                               ports, which the grade no longer does, and is
                               left as released (Chautauqua-SOD design
                               review, DR-22).
Gate test enables (1.3 on)     four mutants survive sign-off's check on
                               sod_lp, sod_eco2, sod_tall and sod_hd, among them the
                               test enable of u_active_gate inverted. The
                               clock gate monitor kills it but runs outside
                               the bench list, so sign-off does not count
                               it, and its scan_en windows do not exercise
                               the pipeline gate's test enable (design
                               review, DR-46).
Gate duty (1.3 on)             the state landing entries are gated at
                               24.19% duty on the bench's short frames and
                               load on about 32% of a full-size frame's
                               cycles (run record Register clock gates).
Window DRC (1.4)               the kit's deck gives no marker for a 200 nm
                               M3 stub 10 nm beside a changed wire (DR-45).
M1 of revision 1.4             the new via landings lie within drawn M1, so
                               M1's XOR area against 1.3 is zero while its
                               shapes differ; the mask list counts M1.
Pin channels (1.5)             22 nets of other cells run on M3 and M4
                               inside three of the five SRAM pin channels,
                               where the plan allows only the pair's nets
                               and the SRAM clocks (DR-50, DR-56).
DRC coverage (1.5)             the draws on the tall slot's layout left
                               windows unrun (run record DRC windows drawn
                               on the tall-slot layout).
SRAM offset (1.6)              the SRAM clocks lead the registers by 14 to
                               39 ps at FF, so 74 hold buffers sit at SRAM
                               inputs; the trunk beside the root was not
                               kept (DR-67, run record Closure of the
                               1,920-pixel derivative).
Pin channels (1.6)             9 nets of other cells run below M5 inside the
                               four paired SRAM pin channels (DR-66).
VSS bumps (1.6)                no VSS bump lies over a macro row on the
                               SoC's grid (DR-64).
Full-width case (1.6)          it runs inside the widths run, and its lines
                               of 1,919 and 1,918 pixels are not measured
                               for one pixel a cycle (DR-68).
DRC coverage (1.6)             the draws on the level's layout left windows
                               unrun (run record DRC windows drawn on the
                               1,920-pixel layout).
IDs (1.9 to 1.11)              the IDs are unchanged, so firmware cannot tell
                               a part with the tile macro or dither mends by
                               its ID.
Learning in the bench (1.10,   the bench checks each learning or alternation
1.11)                          frame against its given input words, and the
                               targets without the dither mend and with
                               release 1.10's dither show state words
                               refused, not a position staying static or a
                               value staying foreground; that is shown in the
                               model alone (Chautauqua-SOD verification,
                               section 18).
Frame numbering (1.10, 1.11)   the rates hold on average over frames whose
                               numbers count up by one; a source that numbers
                               frames otherwise gets other rates.
Dither resolution (1.11)       with an 8-bit frame number a target that
                               depends on the frame number's low j bits sees
                               2^(8-j) dither values at a position, so the
                               share of frames in which it steps is right to
                               within 1/2^(8-j) (specification section 3.1);
                               the sweeps sample every 9973rd position for
                               values in turn.
DRC coverage (1.9 to 1.11)     no extra DRC draws were run on the layouts of
                               releases 1.9, 1.10 and 1.11.
=============================  ===============================================
