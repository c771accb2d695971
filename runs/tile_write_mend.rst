.. ============================================================================
.. tile_write_mend.rst      Tile macro write-back mend at every level
.. ============================================================================

===========================================
Tile macro write-back mended at every level
===========================================

1. Cause and mend
=================

The tile macro's access pipeline in the frozen ``rtl/tile_stats.v`` gives
the single port to every token, a group end or a readout entry, in the
cycle after the token, and writes a group's merged sums back three cycles
after the group's end. The write-back of the group before the last one of
a class row falls in the last group's read cycle when the two ends are
three cycles apart: at widths 16n+3 at full rate, and at 16n+2 after a
one-cycle pause before the row's last pixel. The port went to the read and
the write was dropped, so the entry kept what it held before, and the
next row or the flush line added its sums to that. The comment over the
pipeline held that group ends are at least 16 slots apart but at 16n+1.

The mend (``eco/tile_write_hold.patch``) registers that a token met a
write-back (``write_held``), keeps the write's data in ram_data and its
entry in held_tile, and makes the write in the next cycle. Any other two
group ends are at least eight cycles apart, and the readout pass starts
four cycles after the last group end of the flush line, so that cycle never
holds a token or another write-back. It costs nine flops, a load
enable on ram_data and a select on the address. The line stores were read for the same cause: their writes
already wait in a two-word queue for a cycle without a read.

2. Testbench before and after
=============================

Frames 10 to 17 were added to the widths case (18x17, 18x20, 19x17, 19x20,
34x33, 34x32, 35x33 and 35x32, every pixel static, expected values from the
reference model). The runs on the frozen RTL and on the mended copy are
compared in the following table.

=============  ===============================================  ==========
Run            Frozen RTL (make test-widths-on-frozen, and a    Mended copy
               bench of rtl/ with the new case)
=============  ===============================================  ==========
widths         fails, frames 12, 13, 16 and 17 in the first     passes
               pass (frame 12 tile word (0, 0): 0x030 for
               0x100), then the watchdog in the second
bubbles        fails, frames 10, 12, 13, 16 and 17              passes
backpressure   fails, frames 12, 13, 16 and 17                  passes
other nine     pass                                             pass
=============  ===============================================  ==========

The mended copy's figures are sign-off's bench check at each of the seven
levels (section 3). A case of frames 10, 11, 14 and 15 alone, run once on the
frozen RTL outside the tree, failed in the widths run's third pass (random
one-cycle bubbles) at 18x17, 18x20 and 34x33, and at 34x32 already in the
second (gaps after tlast).

3. Layouts
==========

Every level was laid out again from its mended copy at six threads, the
levels side by side on disjoint cores, and judged with
``make signoff-judge-LEVEL`` (the sign-off command with the release bars,
the level's own checks and the hand-off check). The flow needed five
changes on the way, listed in the following table.

==============================  ================================================
Failure                         Change
==============================  ================================================
sod's pins moved by up to       sod, sod_tall and sod_hd take every signal pin
0.6 um (placed by region), so   from their committed LEF (pins_from), as the
sign-off's rebuilt check        grade and the low-power level did
failed on the LEF
floorplan of sod_tall stopped:  pins.tcl read the abstract into the floorplan's
'can't use non-numeric string'  channel variable; its handle is now lef_file
revision 1.1's change stopped   source registers are found through buffers and
at '0 source registers' and     inverters, and the read enable from read bits
'read enable not found'         0, 1 and 12, since synthesis folded inverters
                                differently on the mended netlist
sign-off's electrical check:    sod keeps its port buffers out of setup repair
ahb_hwdata[0] and [2] meet      (keep_port_buffers)
logic with no buffer
revision 1.1's equivalence      the netlist script clears dont_touch on the
netlist: ODB-0374 on scan_out   scan_out nets that it drops
==============================  ================================================

The first judgement of each level failed only on the committed Liberty
views, which the new layouts change (sign-off's rebuilt check), and at sod
and sod_eco1 on the recorded wire length, 2.3% below the record. The views
were committed from the builds and the wire length recorded again (signoff
run --only routing --record). The results of the judgements are given in
the following table.

==========  ======================================  ==========================================
Level       Sign-off, first judgement               Own checks and hand-off check
==========  ======================================  ==========================================
sod         rebuilt (views) and electrical          pass
            (port_buffers) on the first layout;
            on the second, record (wire length)
sod_eco1    as sod                                  pass, the hand-off check's four failing
                                                    cases failing
sod_1g10    SIGNOFF PASS (views committed before)   pass
sod_lp      rebuilt (views)                         pass
sod_eco2    rebuilt (views)                         eco2-drc-windows failed: 2 new M4.S.5
                                                    markers in window x03_y09, gone with
                                                    eco_prl.py; the others pass
sod_tall    faults: state_pin_on_west_edge failed   pass after the fix of bad_layout.py; the
            in its build (the case found no PLACED  fault passed in a run of the faults check
            pin), fixed in bad_layout.py            alone (9 of 9)
sod_hd      rebuilt (views)                         pass
==========  ======================================  ==========================================

``make signoff`` in a clean clone of 615029e then gave SIGNOFF PASS with
the release bars at all seven levels, the same figures as the judgements,
and the same route DEFs and views (release notes, section 3). Its one
failing own check was sod_eco2's DRC-window check, as above: changed net
_01476_'s M4 wire ended 16 nm past held net1198's on the adjacent track,
under the deck's 44 nm parallel run (M4.S.5), which the router's LEF lacks.
``flow/eco_prl.py`` (2d7197b) lengthens such ends after the splice; it
lengthened that wire by 32 nm, and ``make signoff-judge-sod_eco2`` on the
new layout (route DEF 49eb91bb...) passed whole, with no new marker in the
6 changed windows.

4. Not checked
==============

No bench run watches the line stores' queue count; the monitor run of
verification section 7 was made once. The widths run's third pass and the
bubbles run meet the 16n+2 pause at random, and the committed case does not
show the frozen RTL failing there, since the first refused frame ends each
run on the watchdog. The ID of every level is unchanged, so firmware cannot
tell a mended part from an earlier one.
