.. ============================================================================
.. verification.rst         Testbench, its runs and what they leave out
.. ============================================================================

==============================
Chautauqua-SOD verification
==============================

1. Testbench
============

The testbench ``sod_tb`` drives ``sod_top`` (instance ``dut``) through its
ports only. It is written from the specification and the interface document,
and it takes its expected output from the generated cases in
``tests/cases/``. Its files are listed in the following table.

=========================  ===================================================
File                       Content
=========================  ===================================================
``tb/sod_tb.sv``           top: clocks, resets, case loading, scoreboard,
                           checks and the twelve runs
``tb/sod_tb_source.sv``    luma and state sources with timing patterns
``tb/sod_tb_sink.sv``      output sinks with ready patterns and the
                           AXI4-Stream hold check
``tb/sod_tb_ahb.sv``       AHB-Lite master for single and pipelined transfers
``tb/models/``             behavioural fakeram_256x64 and ICGx1_ASAP7_75t_L,
                           for local runs only
=========================  ===================================================

core_clk runs at the period given by ``+period_ns`` (0.9615 ns). The bench
uses a 1 fs time precision, so the 480.75 ps half period is exact. hclk runs
at 2.5 ns and starts 0.7133 ns after time zero, so its edges drift against
core_clk. scan_en and scan_in are held at zero, and test_mode is zero except
in the test-mode part of the core_reset run. ahb_hready is tied to
ahb_hreadyout as a single-slave interconnect would do it.

Before a case frame is released to the sources, the master writes the
frame's six staged registers and COMMIT, and polls STATUS until bit 1 clears.
A commit is made only after the first pixel of the frame before has entered,
so each set is captured during the frame before the one that uses it. Frames
that share a set are released back to back without a commit.

The scoreboard splits each output stream into frames at its frame-start beat
and looks the frame number up in the case. Every beat (tdata, tuser and
tlast) is compared with the expected list of that frame. Its rules are given
below.

* A frame flagged whole must give exactly its expected beats on all three
  outputs, unless a core reset cut it.
* A frame cut by a core reset, or flagged with a framing error, may end
  early, and what came out must be a prefix of its expected list.
* A frame flagged as dropped must not come out at all.
* A beat outside a frame, or past the expected count of its frame, fails.

A frame counts as cut when a core reset is asserted while it is incomplete
and some of its input beats had entered, or when a source skipped part of it
during a reset. A frame none of whose beats had entered when the reset ended
must come out whole. The frames in flight while the core runs on the default
set after both resets (section 4, both_resets) also count as cut.

2. Checks in every run
======================

The checks below apply in every run, on top of the scoreboard.

================  ============================================================
Check             Rule
================  ============================================================
Stream hold       An output beat offered and not taken stays offered with the
                  same tdata, tuser and tlast until it transfers. A core reset
                  may withdraw it from the fourth rising edge with core_rst_n
                  low (the second with test_mode set), not before.
Core reset        From the fourth rising edge with core_rst_n low (the second
                  with test_mode set) to the third edge after it rises, every
                  stream tready and tvalid is low.
hclk reset        ahb_hreadyout is high from the second rising edge with
                  hresetn low.
Unknown values    From the fourth edge after the first release of its reset,
                  no tvalid, tready, ahb_hreadyout or ahb_hresp is X or Z.
AHB responses     No wait state. ERROR takes exactly two cycles, the first
                  with hreadyout low. An idle bus shows hreadyout high and
                  OKAY.
Watchdog          20,000 core cycles without a transfer on any stream or on
                  the AHB port, or 600,000 core cycles in one run, end the
                  run with BENCH FAIL.
================  ============================================================

The raw reset passes a two-flop synchronizer and then acts at the next edge,
which is why the core reset check starts at the fourth edge and ends three
edges after the release. Until that fourth edge the block must behave as if
the pin were still high, so a beat waiting at an output stays offered. With
test_mode set the pin is the reset itself and acts at the first edge. A run
passes when its last line is BENCH PASS.

3. Latency and throughput
=========================

The limits below are checked on every beat of the runs without backpressure
(sustained, bubbles, widths, commit and core_reset, and the first frame of
framing). In commit and core_reset this includes the first frame after each
core reset. A frame cut by a reset is not timed, and neither is the frame at
which the DMA lands after it skipped frames during a reset, because its state
frame start then waits inside the block for its luma beat (specification
section 7.3). A beat enters at the rising edge at which its tvalid and tready
are both high, and a pixel enters with the later of its two beats.

=====================  ========================================================
Limit                  Rule
=====================  ========================================================
State latency          A state beat leaves at most 14 cycles after it entered.
Class latency          The class byte of (x, y-1) leaves at most 20 cycles
                       after pixel (x+1, y) entered, or (W-1, y) for the last
                       column. The last row leaves in the flush line and is
                       not measured.
Pairing                No state beat enters before, or at the same edge as,
                       the luma beat of its pixel.
Throughput             In the sustained run, the pixels of every line enter
                       over exactly as many cycles as the line has pixels,
                       counted from the first to the last pixel inclusive.
=====================  ========================================================

The sustained run prints the lowest line throughput and the largest latencies
as ``FIGURE line_pixels_per_cycle``, ``FIGURE state_latency_cycles`` and
``FIGURE class_latency_cycles``.

4. Runs
=======

The twelve runs are listed in the following table with the case they play and
the design-review findings they cover.

==============  ============  =================================================  ============
Run             Case          Stimulus and checks                                Findings
==============  ============  =================================================  ============
sustained       sustained     Two 3840 x 3 frames back to back. Luma line gaps   DR-1, DR-2,
                              of 165 to 175 cycles while the DMA is always       DR-6
                              valid, outputs always ready. Throughput and
                              latency on every beat.
backpressure    widths        Two passes. Random (30%) and long stalls on        DR-6
                              class_out, state_out and tile_out alone and on
                              all three, rotating from frame to frame.
bubbles         widths        Two passes, pattern rotating per frame: random     DR-1, DR-6
                              luma bubbles, random state bubbles, one- and
                              two-cycle luma bubbles every seven beats, and the
                              DMA lagging luma by 1 to 24 cycles at each line.
                              Latency on every beat.
widths          widths        640, 320, 641, 8, 16, 20, 33, 30 and 8 wide,       DR-6, DR-10,
                              heights 2 to 33 and one frame of 2160 lines,       DR-79, DR-82,
                              then 18, 19, 34 and 35 wide at heights 17, 20,     DR-84
                              32 and 33 with every pixel static, then 14
                              frames of two learning chains (64x17 and 64x54)
                              and 10 of two alternation chains (64x17).
                              Three passes: lines back to back, then with 1 to
                              3 cycle gaps, then with random one-cycle bubbles
                              on both inputs. Tile words counted per frame.
commit          commit        Three passes: the commit lands at once after the   DR-7, R-3,
                              frame before has started, after it has entered     R-4
                              whole (during its flush line), and at a random
                              point. Then two COMMIT writes back to back, with
                              STATUS bit 1 set until both are sent. Then 21
                              core resets with a new set staged before each and
                              COMMIT written 0 to 20 hclk cycles after the
                              reset starts, which places it during the reset,
                              during the resend and after it. The frame sent
                              after each must come out whole on the new set,
                              within the latency limits.
core_reset      resets        Fourteen core resets in mid-traffic: 16 cycles     DR-9
                              with every output stalled and a beat waiting; 16
                              with luma ahead of a stalled DMA; 40 with the
                              luma source moving to the next frame; 16 with the
                              DMA moving two frames ahead; 16 with luma moving
                              two frames ahead; 24 with the DMA moving to the
                              next frame; 100 at the end of a frame. The beats
                              stay offered through each reset. Some resets
                              follow staged writes without COMMIT. The next
                              frame must come out whole on the resent committed
                              set, with no register write, and ERROR must stay
                              clear where no source skipped a frame. Latency on
                              every whole frame. Then test_mode is set (scan_en
                              low): a 16-cycle core reset, and an hclk reset
                              inside a 150-cycle core reset with a write issued
                              as hresetn rises, which must get OKAY.
                              FRAME_COUNT must read zero and STATUS 1 while the
                              core is still held, and a COMMIT made then must
                              reach the core. A last core reset follows after
                              test_mode is cleared.
hclk_reset      resets        hresetn for 8 cycles in mid-traffic with reads     DR-8
                              under way: the frames keep coming out whole and
                              the registers read their defaults. Then one write
                              (MATCH) and one read (ID) started in each cycle 0
                              to 7 after hresetn rises: cycles 0 and 1 must get
                              ERROR, cycles 4 to 7 OKAY, never ERROR after
                              OKAY, and a refused write changes nothing.
                              FRAME_COUNT at the end counts every frame, also
                              those before the hclk resets.
both_resets     resets        Both resets at minimum length, together and        DR-8, DR-9
                              overlapping in four orders. In the order where
                              hresetn rises first, the core then runs on the
                              default set without a COMMIT, and a 64-pixel row
                              must raise ERROR bits 0 and 1. Then a core reset
                              started in each core cycle, and an hclk reset in
                              each hclk cycle, from the COMMIT write to beyond
                              the end of the handshake. The next frame must
                              come out whole after each.
random_start    resets        The first part of both_resets from Verilator's     DR-9
                              random initial state
                              (``+verilator+rand+reset+2``), without the run on
                              the default set.
framing         framing       Early and missing luma tlast, a frame missing      DR-9, R-1,
                                                                                 R-9
                              from the state stream, a state row that ends
                              early, a state frame without its last tlast
                              followed by a frame with a new set, and five
                              state frames whose last row ends early. The DMA
                              pauses 0 to 5 cycles before each frame start, by
                              frame, so that two frame starts meet at the input
                              registers in some of them. ERROR must show the
                              bits of each error frame. Writing 0 and the other
                              bits keeps them, writing the bits clears them.
                              After the last error frame an hclk reset must
                              clear ERROR and leave FRAME_COUNT at the number
                              of whole frames. The frames after each error
                              frame come out whole. A stray state frame 128
                              numbers ahead meets the luma frame after a cut
                              frame, and that luma frame must come out whole
                              (R-9).
registers       none          Reset values, read and write, unused bits,
                              clamping of width, height and both shifts at and
                              around every bound, read-only addresses, unmapped
                              addresses including every register offset with
                              one of address bits 6 to 11 set, hsize and
                              alignment errors, a read in the transfer after a
                              write, IDLE, BUSY, unselected and SEQ transfers,
                              COMMIT busy, STATUS bit 1 in the transfer right
                              after COMMIT (R-10), STATUS bit 0 during a core
                              reset.
random          random        Two passes with random bubbles (15%), frame gaps
                              up to 60 cycles and random backpressure and
                              stalls on every output. ``+seed`` sets the
                              patterns.
==============  ============  =================================================  ============

The runs without core resets, and commit before its resets, end by reading
FRAME_COUNT and ERROR. FRAME_COUNT must equal the number of frames that ran
their flush line, which is every frame sent except in framing, where the cut
and dropped frames are not counted. ERROR must be zero.

5. Running
==========

``make bench`` builds the bench once in Verilator and runs every entry of the
bench plusargs in ``design.json``, with a line per run giving its verdict and
time. A second target runs the same entries in the four-state simulator, and
``make reset-xcheck`` runs core_reset there, where the unknown-value check of
section 2 shows that no control output is unknown after reset. The targets
and the simulator commands are in ``tools/sim.mk``. Local runs take the RAM
and clock-gate models in ``tb/models/``, and sign-off supplies its own. The
RAM model returns X after any cycle without a read, so that the design cannot
rely on stale read data.

6. Results
==========

All twelve runs pass on the current RTL in both simulators. The run times
are given in the following table, for one run each on this machine.

=====================  ============  ===================  ==================
Run                    Core cycles   Verilator (s)        Four-state (s)
=====================  ============  ===================  ==================
sustained              31,753        0.31                 0.61
backpressure           112,767       0.63                 0.60
bubbles                76,917        0.56                 0.69
widths                 92,689        0.66                 0.67
commit                 75,996        0.48                 0.63
core_reset             20,826        0.16                 0.30
hclk_reset             6,485         0.08                 0.28
both_resets            50,741        0.29                 0.53
random_start           9,640         0.06                 0.24
framing                8,092         0.06                 0.23
registers              4,086         0.03                 0.09
random                 112,065       0.57                 0.42
total                                3.88                 5.30
=====================  ============  ===================  ==================

The sustained run gives 1.0 pixel per cycle on every line, a state latency of
13 cycles and a class latency of 18 cycles.

Sign-off's mutant check was run with its default draw and with seeds 1, 2
and 3 (``--seed``). The results are given in the following table, in mutants
caught. One mutant of the default draw and one of seed 1 were set aside by
the check as RAM pin or scan changes.

=======  ============  ==============  ========================================
Draw     All modules   Control logic   Survivors
=======  ============  ==============  ========================================
default  30 of 30      18 of 20        line_write_queue.v:46, class_output.v:42
seed 1   28 of 30      20 of 20        line_write_queue.v:23, mog_update.v:164
seed 2   30 of 30      20 of 20        none
seed 3   29 of 30      19 of 20        mog_update.v:152, tile_stats.v:167
=======  ============  ==============  ========================================

Coverage reaches 100% of lines (774 of 774) and 453 of 454 branches in the
release run (commit dbbc87b); the branch left is rtl/mog_update.v:103.

7. Surviving mutants
====================

Each survivor was traced to the input sequence that would let it change an
output. Where the specification allows that sequence at the ports, a test was
added. The mutants that these tests now kill are listed in the following
table, with the run that catches each.

===============================================  ============================
Mutant                                           Caught by
===============================================  ============================
sod_top.v:84, ``core_rst_n`` stuck at 0 in       core_reset: test mode holds
``!core_rst_n``                                  the core in reset, so the
                                                 frame in flight is lost
sod_top.v:84, ``test_mode`` stuck at 1           core_reset: the raw pin acts
                                                 at the first edge and drops a
                                                 waiting output beat
settings_sync.v:58, ``settings_idle && !hrst``   commit: a COMMIT during the
stuck at 1                                       resend is dropped
settings_sync.v:65, constant of                  both_resets: the committed
``settings_req <= 1'b0`` inverted                set keeps its old value
                                                 through both resets
settings_sync.v:79, ``commit_pending`` cleared   commit and core_reset: a
in every cycle                                   COMMIT during a core reset
                                                 is dropped
stream_input.v:242, bit 2 of                     framing: two frame starts
``luma_pin_number`` stuck at 1                   that meet at the input
                                                 registers are taken as
                                                 different
ahb_slave.v:147, ``status_load`` stuck at 1      core_reset: FRAME_COUNT
                                                 reads the core's last count
                                                 while the core is held
===============================================  ============================

The survivors below change no output under any sequence that the
specification allows. They stay listed.

``line_write_queue.v:46`` (``load_second_new`` stuck at 1) and
``line_write_queue.v:23`` (``count == 2'd2`` stuck at 1 in the same term).
The second queue entry is read only when the queue holds two words, and the
queue reaches two words only through a push without a pop at one word, which
loads that entry in the design as well. The mutants therefore differ from the
design only when a word is pushed into a full queue without a pop. The store
is read on the first pixel of each word, and the queue pops in every pipeline
tick without a read. With widths of 8 or more at most two read ticks are
adjacent (the one-pixel word that ends a 3n+1 row and the first word of the
next row), so the tick after them pops. A monitor on a copy of the RTL saw no
push into a full queue in any of the twelve runs.

``class_output.v:42`` (``frame_start`` stuck at 1 as the load condition of
the threshold latch). The latch then follows the active thresholds in every
tick. This differs only if the active set changes while a byte other than
(0, 0) is at the class register. The active set changes only at a frame
start: after a core reset, with the pipeline empty, with the first beat after
the flush line has passed the class register, or at a restart, which comes at
least 31 pipeline ticks after a mismatch, while the last pixel paired before
it reaches the class register 14 ticks after pairing. The framing case sends
a new set right after a frame cut at its last pixel, and the bytes of the cut
frame match the model.

``mog_update.v:152`` (bit 3 of the long-term ``mean_sum`` stuck at 0) and
``mog_update.v:164`` (bit 1 of the long-term ``fall_sum`` inverted). Both bits
are shifted out by lt_shift, which the register port clamps to 4 to 10 and
which is the only source of the core's set.

``tile_stats.v:167`` (``edge_tile_start`` stuck at 1 in the write enable).
The flush line then also writes back the entries that it sends. Those entries
are never read again, because a readout pass follows only a height of 16n+1,
whose flush line writes anyway, and the next frame starts every tile column
with a write. The extra write takes the slot that the read-modify-write of a
class row uses, so no other access moves.

8. Not tested
=============

The following are not covered by these runs.

* A core flag raised in the same hclk cycle as the write that clears it
  (interface document, section 4). This cannot be forced from the ports. A
  read samples ERROR in its address phase, so the nearest reads around a
  clearing write sample the cycle before its data phase and the cycle after
  it. A flag that arrives in the cycle before the data phase is cleared, as
  the rules require, and gives the same reads as one that arrives with the
  write and is wrongly cleared. The arrival cycle depends on the status
  crossing, which no port shows.
* The sweeps of both_resets commit the set that is already active, so a
  transfer that mixes old and new values would be seen only in the commit
  run, whose sweep alternates two sets.
* The staged values taken by a COMMIT that waits while firmware writes the
  staged registers, which firmware must not do.
* FRAME_COUNT after a core reset, which the specification leaves open.
* Latency under backpressure and after a framing error, where the held frame
  starts wait inside the block.
* Full-size frames (3840 x 2160) and the value read from COMMIT.
* LT_MODES = 2 and scan shift. test_mode is run only with scan_en low.

9. Revision 1.1
===============

Revision 1.1 (specification section 17) is tested on a patched copy of the
sources. ``make eco-src`` copies the 1.0 RTL, model, cases, testbench and
design description to ``build/sod_eco1/src`` and applies
``eco/sod_eco1.patch``. The copy's design description and testbench name the
copy's own files and cases, so that sign-off's level ``sod_eco1`` judges the
revision and never the 1.0 cases.

The patch adds the case ``occlusion``: ten 32x3 frames in which a static
object is covered in frames 2 to 4 by pixels that match no mode of either
mixture and is seen again in frame 5. Frames 1 to 5 run with the option
clear, where the object decays to moving and then to candidate, and frames 6
to 10 repeat the scene with the option set, where it stays static through the
cover and after it. Four covered columns match exactly one mixture, so they
decay in both halves. Frames 3 and 8 carry a second expected output for the
other setting, which the commit sweep below needs.

The registers run carries the new checks, listed in the following table. The
other eleven runs are unchanged, and hclk_reset expects the new ID.

==========================  ===================================================
Check                       What the registers run does
==========================  ===================================================
ID                          reads 0x50D0_0002
Option register             writes bit 12 alone and cleared, reads it back,
                            commits it, reads its reset value 0 and 0 again
                            after an hclk reset
Occlusion case              three passes of the case, with the COMMIT placed
                            as in the commit run
COMMIT at a frame start     a COMMIT 0 to 23 cycles after a frame's first beat
                            (48 frames) must leave that frame on the old
                            setting and take the new one from the next frame;
                            a COMMIT 0 to 27 cycles before the frame is let in,
                            both ways (112 frames), must give each frame whole
                            on one setting, with both outcomes seen
==========================  ===================================================

``make test-occlusion-on-1.0`` builds the patched testbench with the 1.0 RTL
and requires the registers run to fail, on the ID read and on the occlusion
case with the option set. It fails there with 32 errors (frames 7 to 9 of
the case refused on all three streams, frames 1 to 5 passing), and the run
also ends on the watchdog. On the patched copy all twelve runs pass in
Verilator and in the four-state simulator.

The release run of ``sod_eco1`` (commit 3a5bc62) gave 100% of lines (778 of
778) and 457 of 458 branches (the branch left is again
rtl/mog_update.v:103), and caught 30 of 30 mutants and 18 of 20 in control
logic. The two survivors are the two of the 1.0 default draw (section 7).

10. Speed grade 1.10 GHz
========================

The 1.10 GHz grade (specification section 18) has the function of revision 1.1
and is tested on the patched copy of section 9. It has its own design
description, ``design_1g10.json``, which ``scripts/grade_files.py`` writes
from the copy's description with core_clk at 0.909 ns. Sign-off passes that
period to every run as ``+period_ns``, so the testbench, the gate-level runs
and the reset cases run at the grade's clocks, 2.75 core_clk cycles to an hclk
cycle against 2.6. The half period of 454.5 ps is exact at the bench's 1 fs
precision. The testbench counts each reset in cycles of its own clock, so its
reset cases apply the minimum lengths of 16 core_clk and 8 hclk cycles at the
grade as well. Eleven core_clk cycles at 0.909 ns are 1 ps shorter than four
hclk cycles, so the edges of the two clocks still drift against each other, by
a whole hclk cycle in 25 us of simulated time.

The same script writes the grade's constraints,
``constraints/sod_1g10_func.sdc`` and ``constraints/sod_1g10_views.sdc``, from
the 1.04 GHz files. Only the core_clk period, the bounds of one core_clk
period and the setup uncertainty change. ``make check-grade-files`` fails
when a committed file differs from what the script would write, or when the
count of replaced numbers is not the expected one.

The grade is signed off as the level ``sod_1g10`` (``signoff/sod_1g10.toml``,
which includes the locked ``signoff/sod_1g10.limits.toml``) with the release
bars, and every own check of ``sod`` runs on its layout. ``make grade-RULE``
runs a rule of the block for the grade, in ``build/sod_1g10`` with the
grade's files. The tests are listed in the following table, where an option
stands for a run of the sign-off command on the grade's level.

============================  ============  ===================================
Test                          Run by        What it shows
============================  ============  ===================================
``make check-grade-files``    CI            the grade's constraints and design
                                            description are those that the
                                            script writes
``--only lock,design,bench``  CI            the locked limits, the description
                                            at 0.909 ns and the twelve runs at
                                            the grade's clocks
``make grade-place``          make signoff  the flow through global placement
                                            stops on an unconstrained endpoint,
                                            a constraint that matches nothing,
                                            an illegal macro or an unconnected
                                            supply (in CI up to release 1.4)
``--early``                   CI            constraints on the synthesized
                                            netlist (section 15); on the
                                            placed DEF up to release 1.4
equivalence                   make signoff  the placed netlist equals the
                                            patched RTL (in CI up to release
                                            1.4); sign-off's equiv and rtl
                                            checks on the routed netlist
``--release``                 make signoff  every check at the grade's limits,
                                            with bench and gatesim at 0.909 ns
own layout checks             make signoff  floorplan, utilization, SLVT share,
                                            clocks and port-register spread,
                                            clock-pin slew, spares and scan
                                            shift on the grade's layout
``make grade-reset-xcheck``   make signoff  no control output unknown after
                                            reset, at the grade's clocks
============================  ============  ===================================

The testbench and the revision's testbench, which the patch carries, are
locked, and the grade changes neither. A run that fails on the grade is
listed in ``signoff/pending`` with its figure and cause, and is never made to
pass by a change to the bench.

11. Low-power implementation
============================

The low-power implementation (specification section 19) has the function of
revision 1.1 and is tested on its own copy of the sources, which its patch
makes from the copy of section 9. Its clock gates change no port value, so
the locked testbench cannot see an SRAM gate that stays open, nor a register
gate that keeps a reset value out, and a gate's test enable is never
exercised with scan_en held low (design review, DR-29). The patch therefore
adds an SRAM clock monitor to the level's bench copy and changes or removes
no existing check. The testbench and the revision 1.1 patch stay locked.

The monitor fails a run when a macro's clock rises while its ce and scan_en
are low, or when it does not rise in a cycle in which ce is high. It also
counts each macro's clocked cycles, which confirm or correct the access
duties of specification section 19.2. It finds the macros by their cell
name and watches their pins, which lie inside the design. The sign-off
command's bench may not reach inside the design (its design check refused
the copy's bench with the monitor in its list), so the monitor stands in the
copy's ``tb/`` but outside the description's bench list, and
``make lp-sram-monitor`` builds the copy's bench with it and runs the
sustained case.

Revision 1.1's RTL and the level's RTL are proved equal by the equivalence
checker, with each clock gate modelled as a load enable of the registers
behind it (``make lp-rtl-proof``). The level's RTL is synthesized with its
gates kept, and the checker takes a gate in front of registers as their
load enable. A macro is compared at its pins, so each macro behind a gate is
moved back to the free clock with ce & (enable | test_enable) on its ce_in,
and a gate that blocks an access then differs at ce_in. The proof of the
level's netlist against its own RTL cannot find a gate that blocks a reset,
since both contain the same gate, so this proof is the one that covers the
reset enables. The reset cases of the bench (core_reset, hclk_reset,
both_resets, random_start and commit, at the minimum lengths of interface
section 5) run on the level's copy as well.

Each test and its planted fault are listed in the following table with the
run that gave the result.

============================  ==========================  ======================  ==================================
Test                          What it shows               Planted fault           Result
============================  ==========================  ======================  ==================================
SRAM clock monitor            each macro is clocked       the tile macro's gate   pass: pulses equal ce cycles on
(make lp-sram-monitor,        exactly in the cycles of    enable tied high        all 11 macros; the fault fails
make test-lp-sram-monitor)    its accesses                                        with 31,733 pulses against 2,400
                                                                                  ce cycles, naming that macro only
RTL-to-RTL proof              revision 1.1's RTL equals   u_staged_gate enabled   pass (67.7 s); the fault is
(make lp-rtl-proof,           the level's, each gate as   by its write alone      refused at state_out_tdata[123],
make test-lp-rtl-proof)       a load enable                                       naming u_ahb_slave.width_q[0]
Reset cases on the copy       every gated group takes     the same fault          pass; the fault fails
(make test-lp-reset-gate)     its reset value                                     hclk_reset at GEOMETRY after
                                                                                  the reset (read 00040040)
Locked bench and gate-level   rd_out is registered only   none                    pass: bench 16 of 16 and
runs of the level (sign-off)  in the cycle after a read,                          gatesim 24 of 24 items in the
                              so gating it changes no                             sign-off run of 8add6d6
                              output (DR-31)
Placed netlist against the    the flow keeps the gates    none                    pass (make lp-equivalence)
level's RTL                   and their enables
============================  ==========================  ======================  ==================================

On a scratch copy made while the patch was written, the same fault also
failed core_reset, both_resets and registers. The make target runs
hclk_reset alone.

The mutants check of the sign-off run of 8add6d6 caught 93.3% of all
mutants and 90% of the control mutants. The four survivors are listed in
the following table.

=========  ==================================================  ================================================
Survivor   Mutant                                              Reason no port value changes
=========  ==================================================  ================================================
10 (all)   test enable of u_active_gate inverted               scan_en is low in every functional run, so SE
                                                               goes high and the gate stays open: the active
                                                               set loads on every edge of its enable only, as
                                                               before, and only power changes. The monitor
                                                               watches SRAM gates alone (DR-29).
15 (all)   store1_address[1] inverted at the addr_in of        the bank's reads and writes take the same wrong
           u_store1_bank2                                      address, so its words are only stored elsewhere
90         load_second_new of u_queue0 stuck at 1              the two control survivors of release 1.0
(control)                                                      (section 7)
109        frame_start stuck at 1 at the class threshold
(control)  latch
=========  ==================================================  ================================================

The monitor does not exercise the gates' test enables, since the bench
holds scan_en low, and it assumes that a macro's clock and ce settle within
half a core_clk cycle, which holds in the zero-delay runs. The proof holds
scan_en at 0 and does not look for glitches on gated clocks, and it takes
the macros' read data as equal on both sides, which rests on the condition
of DR-31.

12. Revision 1.4
================

Revision 1.4 (specification section 20, interface section 3.2) turns static
marking off at a static_threshold of 0 and reads ID 0x50D0_0003. It is tested
on its own copy of the sources. ``make eco2-src`` copies the low-power
level's copy of section 11 to ``build/sod_eco2/src`` and applies
``eco/sod_eco2.patch``, which changes the two RTL lines, the model and its
self-test, the case generator, the cases and the bench copy. The bench copy
reads its cases from ``build/sod_eco2/src/tests/cases/`` and expects the new
ID in the hclk_reset and registers runs. The low-power copy's bench still
reads revision 1.1's case folder (DR-40), so a case added there would never
be read. No existing check is changed or removed, and the testbench and the
two earlier patches stay locked.

The patch adds the case ``threshold``: seven 32x4 frames of a still object,
a moving region and background, whose state words are the model's output for
the frame before. The counts of the still object rise past 100 while marking
is off, so the first frame at 100 marks them static at once. The generator
refuses the case unless every frame at 0 holds codes 0, 1 and 2 with no
static boundary and only empty tile words, and unless candidates of frame 22
are static in frame 23. The frames are listed in the following table with
the class codes that the model expects.

=====  ================  ========================  ==========  ==============
Frame  static_threshold  Pixels of code 0/1/2/3    Boundaries  Tile words
=====  ================  ========================  ==========  ==============
20     0                 74 / 24 / 30 / 0          0           both zero
21     0                 74 / 24 / 30 / 0          0           both zero
22     0                 74 / 24 / 30 / 0          0           both zero
23     100               72 / 24 / 7 / 25          25          both non-zero
24     100               72 / 24 / 5 / 27          25          both non-zero
25     100               72 / 24 / 1 / 31          16          both non-zero
26     0                 74 / 24 / 30 / 0          0           both zero
=====  ================  ========================  ==========  ==============

Sign-off's design check takes at most twelve runs, and the description
already lists twelve. A thirteenth entry was refused ("13 runs (at most
12)"), so the case runs inside the registers run after the occlusion case,
as revision 1.1's case does. The bench then loads the second case on fresh
frame records, with the sources back at their first beat, and
``+test=threshold`` runs the case alone. The run reads the ID, writes
PERSISTENCE with static_threshold 0 and reads it back, and sends the case
three times with the COMMIT placed as in the commit run, so that the
threshold changes by each placement. Every frame must come out whole on its
state words, class bytes and tile words. The run also counts the class codes
at the output, and fails unless codes 0, 1 and 2 and no code 3 come out at
threshold 0 and code 3 comes out at 100.

The tests of the function are listed in the following table with the result
of each run. The sign-off run is ``build/signoff/eco2_function``, on the
patch of commit 3a7158e.

================================  ==========================  ==================================
Test                              What it shows               Result
================================  ==========================  ==================================
``--only lock,design,bench``      the locked limits, the      pass: 3, 14 and 16 items; the
                                  copy's description and      registers run sent 211 frames, all
                                  the twelve runs on the      whole, with codes 0/1/2/3 counted
                                  copy                        888/288/360/0 at threshold 0 and
                                                              648/216/39/249 at 100
``make eco2-model-test``          the model's threshold-0     pass; the same checks on release
                                  rule and ID                 1.3's model fail 8 of them
``make eco2-check-cases``         the committed cases are     pass; only the threshold case is
                                  those the generator writes  new, the others are unchanged
``make test-eco2-bench-on-lp``    the bench copy refuses      BENCH FAIL with 24 errors, on the
                                  sod_lp's RTL                three ID reads (50d00002) and on
                                                              the class bytes and tile words of
                                                              frames 20 to 22 and 26 (code 3 at
                                                              threshold 0), and on nothing else
================================  ==========================  ==================================

On sod_lp's RTL the run ends on the bench's watchdog, because a frame that
did not come out whole is never sent again in the next pass.

The clock gates of release 1.3 get a monitor of their own, because the
mutants check of section 11 left the test enable of u_active_gate inverted
as a survivor and no run exercised a test enable. The monitor,
``tests/monitors/sod_tb_clock_gates.sv``, is bound to every instance of the
clock gate wrapper: the 15 register gates of release 1.3, the pipeline gate
of release 1.0 and the 11 SRAM gates. It fails a run when a gated clock rises
in a cycle in which neither the gate's enable nor the block's scan_en pin is
high, or does not rise in such a cycle. The enable is read at the rising
edge, before that edge's updates, as the cell's latch holds it. The monitor
compares with the pin and never with the gate's own test input, so a test
input wired to anything else shows. A count fails the run unless 15, 1 and
11 gates are monitored. With ``+scan_windows=12`` it forces the scan_en pin
high for 48 core_clk cycles every 2,500 cycles. The RTL has no scan
multiplexers, so a window only opens every gate, and every check of the run
still applies. The monitor reaches inside the design, so like the SRAM
monitor it stands outside the bench list, and the make targets build it with
a level's bench: on sod_lp with that level's bench copy and SRAM monitor, on
sod_eco2 with this level's. The build macro of the low-power level now takes
the bench files as a parameter, and ``make lp-sram-monitor``,
``test-lp-sram-monitor`` and ``test-lp-reset-gate`` give the results of
section 11 again.

The gate tests are listed in the following table with their planted faults.
Both faults are made on sod_lp's RTL, in u_frame_control.u_active_gate.

============================  ==========================  ======================  ==================================
Test                          What it shows               Planted fault           Result
============================  ==========================  ======================  ==================================
Gate monitor                  every gate rises exactly    none                    pass on both levels: sustained,
(make lp-gate-monitor,        in its enable or scan_en                            backpressure and registers, and
make eco2-gate-monitor)       cycles, and every register                          sustained with the windows, where
                              and SRAM gate rises on                              each register gate rose on scan_en
                              scan_en alone                                       alone in 222 to 576 cycles and
                                                                                  each SRAM gate in 512 to 544
Inverted test enable          the gate monitor kills the  test enable             BENCH FAIL at cycle 26 with 31,726
(make test-lp-gate-monitor)   surviving mutant            ``!scan_en``            errors (31,728 pulses against 2
                                                                                  enable cycles), naming that gate
                                                                                  only; both frames came out whole
Test enable tied low          the windows exercise the    test enable ``1'b0``    BENCH FAIL at cycle 326, in the
(make test-lp-gate-scan)      test enable                                         first window, with 576 errors,
                                                                                  naming that gate only
SRAM clock monitor            each macro is clocked in    none                    pass: pulses equal ce cycles on
(make eco2-sram-monitor)      exactly its ce cycles                               all 11 macros (3,072, 2,560 and
                                                                                  2,400 on the three kinds)
============================  ==========================  ======================  ==================================

The pipeline gate is open whenever the outputs are not stalled, and the
windows fall in the sustained run, which never stalls, so its test enable is
not exercised. A window during a stall would move the pipeline and change
the outputs. The gate is held to its rule in every run, and in the
backpressure run it stays closed in 58,634 of 112,767 cycles. Its test
enable inverted needs no monitor: on a scratch copy of sod_lp's RTL the
bench alone failed the backpressure run at the ports (state_out of frame 1
of the widths case, from cycle 259).

The mutants check of sign-off on the level (``build/signoff/eco2_mutants``,
the same patch) caught 28 of 30 mutants (93.3%) and 18 of 20 in control
logic (90%). The survivors are the four of section 11. Survivor 10 is the
test enable of u_active_gate inverted, which ``make test-lp-gate-monitor``
kills, but the check cannot count the monitor, since it is outside the bench
list. The draw put no mutant on the new logic, so three are applied by sed
to a scratch copy of the level's RTL, and the registers run must fail on
each (``make test-eco2-mutants``). They are listed in the following table.

===========  ==========================================  ======================================
Mutant       Change                                      Registers run
===========  ==========================================  ======================================
zero-term    ``&& static_threshold != 8'd0`` removed,    BENCH FAIL with 21 errors, at the
             the rule of release 1.3                     class bytes of frame 20 of the
                                                         threshold case (code 3 at threshold 0)
zero-equal   ``!=`` turned to ``==``                     BENCH FAIL with 51 errors, first in
                                                         the occlusion case (no static pixel
                                                         at threshold 100)
id-bit0      ID bit 0 back to 0 (0x50D0_0002)            BENCH FAIL with 3 errors, at the three
                                                         ID reads
===========  ==========================================  ======================================

The monitors run on the RTL only, and the windows only in the sustained run.
The threshold case runs at one frame size with LT_MODES = 3, and the
four-state simulator and the gate-level runs of the level were not run for
this section.

13. Derivative for a tall slot
==============================

The derivative (level ``sod_tall``, specification section 21) carries
revision 1.4's function and is tested on revision 1.4's copy of the sources
and bench (``build/sod_eco2/src``), which its sign-off configuration names
(DR-53). The bench copy, the SRAM clock monitor, the clock gate monitor and
the reset X check therefore run on the RTL of section 12 unchanged, and the
level's own runs are those of its layout. The runs are listed in the
following table, from the level's sign-off on the final layout (route DEF
sha256 6b7afa9e..., ``build/signoff/tall_trial3`` with the release bars and
``build/signoff/tall_record``) and the level's own checks on that layout.

===============================  ==========================  ==================================
Test                             What it shows               Result
===============================  ==========================  ==================================
``--only lock,design,bench``     the locked limits, the      pass: 3, 14 and 16 items (in CI)
                                 description of revision
                                 1.4 and the twelve runs
coverage, mutants                as section 12               100% lines, 99.8% branches
                                                             (mog_update.v:103 open); 28 of 30
                                                             mutants, 18 of 20 in control
gatesim                          the synthesized netlist     pass from three random starts and
                                 on the bench runs           all ones
equiv, rtl                       the routed netlist against  pass; 63 of 6,308 next states rest
                                 synthesis and the RTL       on 20,000 random cycles
``make tall-equivalence``        the placed netlist against  pass (in CI up to release 1.5)
                                 the RTL, scan_en held low
``make tall-scan-sim``           every chain shifts in the   16 chains, 495 cycles, 1,623 bits,
                                 routed netlist              0 mismatches
``make tall-reset-xcheck``       no control output unknown   pass
                                 after reset (four states)
``make eco2-sram-monitor``,      the SRAM and register       as section 12 (the RTL is the same)
``eco2-gate-monitor``            gates against their
                                 enables
``make tall-check-floorplan``    the stacked plan            pass; ``test-check-floorplan-stacked``
                                                             refuses a die 5.45 um higher and a
                                                             state pin on the west edge
``make tall-check-layout``       utilization, SLVT share,    pass: 54.28%, 3.54%, spread 10.3 ps
                                 spread, clock slew in six   SS and 5.6 ps FF, worst clock pin
                                 sessions, spares            49.8 ps at SS, 24 spare groups
===============================  ==========================  ==================================

The survivors of the mutants check are those of section 12, and the clock
gate monitor of that section kills the inverted test enable of
u_active_gate. The planted faults of the level (``signoff/sod_tall.faults.toml``)
repeat the failing cases of the layout checks on the level's own layout and
add the two of the stacked plan; all eleven were caught. The SRAM and gate
monitors were not run on the level's netlist, and no gate-level run of the
routed netlist beyond the scan shift was made.

14. Derivative with 1,920-pixel line stores
===========================================

The derivative (level ``sod_hd``, specification section 22) is tested on
its own copy of the sources and bench (``build/sod_hd/src``), made from
revision 1.4's copy by ``eco/sod_hd.patch``, whose bench expects the ID
0x50D1_0003, the reset geometry W 1920 H 1080 and the 1,920 clamp, and
whose cases are written by the copy's generator at the 1,920 limit. The
runs are listed in the following table, from the level's sign-off on the
layout of release 1.7 (route DEF sha256 0d689188..., record run
``build/signoff/hd_record17``) and the level's own checks on that layout;
release 1.6's layout (5c4addf2...) gave the same results but for the
layout checks' figures, which section 14 of that release gave as 53.87%,
3.84%, 6.7 ps and 4.4 ps.

===============================  ==========================  ==================================
Test                             What it shows               Result
===============================  ==========================  ==================================
``--only lock,design,bench``     the locked limits, the      pass: 3, 14 and 16 items (in CI);
                                 copy's description and the  12 runs, the widths run with the
                                 twelve runs                 full_width case
``make test-hd-bench-on-eco2``   the bench copy refuses      fails on the ID and GEOMETRY
                                 revision 1.4's RTL          alone (15 errors; in CI)
``make check-cases``,            released cases byte for     pass; the copy's model test checks
``hd-model-test``                byte, the part's fields     the fields and the 1,920 clamp
coverage, mutants                on the level's RTL          100% lines, 99.8% branches
                                                             (mog_update.v:103 open); 28 of 30
                                                             mutants, 18 of 20 in control
gatesim                          the synthesized netlist     pass from three random starts and
                                 on the bench runs           all ones
equiv, rtl                       the routed netlist against  pass; 62 of 19,949 compare points
                                 synthesis and the RTL       rest on 20,000 random cycles
``make hd-equivalence``          the placed netlist against  pass (in CI)
                                 the RTL, scan_en held low
``make hd-scan-sim``             every chain shifts in the   16 chains, 494 cycles, 1,619 bits,
                                 routed netlist, with the    0 mismatches
                                 level's macro model
``make hd-reset-xcheck``         no control output unknown   pass
                                 after reset (four states)
``make hd-sram-monitor``         each fakeram7_128x64 clock  11 macros: 1,536, 1,280 and 1,200
                                 pulses only in its ce       pulses in as many ce cycles;
                                 cycles                      ``test-hd-sram-monitor`` refuses
                                                             an open tile gate
``make hd-gate-monitor``         the register and SRAM       pass, 27 gates, 6 scan_en windows
                                 gates against their
                                 enables
``make hd-check-floorplan``      the compact plan            pass; ``test-check-floorplan-compact``
                                                             refuses a die 12 um wider and a
                                                             tile macro in line store 0's halo
``make hd-check-layout``         utilization, SLVT share,    pass: 53.84%, 3.77%, spread 6.1 ps
                                 spread, clock slew in six   SS and 4.4 ps FF, worst clock pin
                                 sessions, spares            52.3 ps at SS, 24 spare groups
===============================  ==========================  ==================================

The four survivors of the mutants check are those of section 11, with the
inverted address bit at u_store0_bank4 in place of u_store1_bank2; that
bank's reads and writes take the same wrong address, so no port value
changes. The clock gate monitor kills the inverted test enable of
u_active_gate. The planted faults of the level (``signoff/sod_hd.faults.toml``)
repeat the failing cases of the layout checks on the level's own layout and
add the two of the compact plan; the nine that run outside a release were
caught in the record runs of both layouts, and all eleven in the release
runs of dd9e581 and 16a2991 (release 1.6) and 95fb1f8 (release 1.7). The full_width case runs inside the widths run,
since sign-off allows twelve runs (DR-68), and its lines of 1,919 and
1,918 pixels are not measured for one pixel a cycle. The SRAM and gate
monitors were not run on the level's netlist.

15. CI at every level
=====================

``make ci`` (flow/ci.mk, specification section 23.1) first makes, alone, the
run-time kit and the level copies (25 s with four), and then runs three lanes
side by side. Each lane is a make of its own, started under ``taskset`` on
its cores, so that every process in it (flow tools, sign-off runs, simulator
builds and runs) stays on them; it runs its sets one after another and each
set its parts in order, and every sign-off run takes ``-j`` of the lane's
cores. A set that fails fails its lane and ``make ci``; the lane's other
sets still run, and its log (``build/ci/LANE.log``) is printed whole when
the lane ends, with each set's time and the peak memory of its largest
process.

The sets are listed in the following table with their time alone and in
their lane. The times alone are from ``make ci-time-sets`` in a clean clone
of commit 20ef7a2 with an empty HOME, each set on cores 0 to 5 at six
threads with nothing else on the machine (15 cores), before sod_lp's set
was split; the times in lanes from ``.ci/run`` in a clean clone of commit
3559a52, alone on the machine. Peak memory is the resident size of the
set's largest process.

============  ==================================  ========  =======  =========  =======  ======
Set           Parts                               Alone     Peak     Lane       In lane  Peak
                                                            MiB                          MiB
============  ==================================  ========  =======  =========  =======  ======
common        model self-test, cases current,     13 s      41       place-sod  14 s     41
              synthesis refusing
              fakeram7_2048x39 (in build/sod)
sod-place     sod: synthesis to global            226 s     711      place-sod  212 s    711
              placement, floorplan and scan
              check, rotated-macro case, stage
              guards, --early on the placed DEF,
              placed netlist equal to the RTL
sod-function  sod: --only                         148 s     868      function   199 s    635
              lock,design,bench,coverage,mutants
hd-place      sod_hd: the same placement set in   222 s     653      place-hd   211 s    643
              the compact plan, with its two
              failing cases
hd-function   sod_hd: --only lock,design,bench;   175 s     865      place-hd   166 s    865
              the bench copy refusing revision
              1.4's RTL
eco1          sod_eco1: --only                    189 s     736      place-sod  182 s    731
              lock,design,bench; the patched
              bench refusing the 1.0 RTL; ECO
              synthesis; --early on its netlist
1g10          sod_1g10: generated files current   98 s      724      place-sod  87 s     724
              and their failing case; --only
              lock,design,bench; synthesis at
              909 ps; --early on its netlist
lp            sod_lp: --only lock,design,bench;   with lp   with lp  function   139 s    725
              synthesis; --early on its netlist
lp-monitors   sod_lp: SRAM clock monitor and its  with lp   with lp  function   252 s    732
              failing case; the hclk reset case
              refusing a load-only gate
lp-proof      sod_lp: RTL proof against revision  with lp   with lp  place-sod  95 s     935
              1.1 and its failing case
eco2          sod_eco2: --only                    225 s     817      place-hd   196 s    817
              lock,design,bench; the bench copy
              refusing sod_lp's RTL; ECO
              synthesis; --early on its netlist
tall          sod_tall: --only lock,design,bench  89 s      817      place-hd   82 s     817
              on revision 1.4's copy; --early on
              sod_eco2's netlist
lp (before    the three sets above as one         484 s     980
the split)
============  ==================================  ========  =======  =========  =======  ======

The common set also runs ``make test-widths-without-tile-mend``,
``make test-widths-without-dither-mend`` and ``make
test-widths-on-reversed-dither`` (sections 17 and 18), each of which builds
the bench on three threads (109 s and 67 s for the first two in one run on
a loaded machine), and the first step makes release 1.0's mended copy as
well. The times in the table are from before release 1.9.

The lanes were planned from the times alone: 31 min 8 s of sets at six
threads on 15 cores. sod_lp's set (8 min 4 s) was split so that its
proofs, whose equivalence runs have a wall-clock budget, could run in
another lane than its folder's. The lanes of the CI run on 3559a52 are
listed in the following table.

==========  ========  =======  ============================  =========
Lane        Cores     Threads  Sets, in order                Time
==========  ========  =======  ============================  =========
place-sod   0-5       6        common, sod-place, eco1, lp-  590 s
                               proof, 1g10
place-hd    6-11      6        hd-place, hd-function, eco2,  655 s
                               tall
function    12-14     3        sod-function, lp, lp-         591 s
                               monitors
==========  ========  =======  ============================  =========

``.ci/run`` took 11 min 17 s (677 s) in all, the lanes 656 s; the longest
lane is place-hd. A second run alone, in a clean clone of 365f9fa (which
adds documents and the failing-lane case's folder), took 12 min 41 s (761
s), the lanes 733 s, place-hd 732 s, with the same placed DEFs. The placement lanes keep six threads on disjoint cores:
their placed DEFs (sod 899de72d..., sod_hd c91d3c9d...) equal those of the
serial run of 20ef7a2 above, which ran the same stage scripts, and of a
serial run of the two placement sets on 3559a52 itself (``make
ci-time-sets CI_TIME_SETS="sod-place hd-place"``). The mutant proofs (sod-function) run in
the function lane and the equivalence runs in the placement lanes and in
lp-proof; each lane runs one part at a time on cores of its own, so
nothing else shares their cores. The thread count is part of every
synthesis, layout, ECO and equivalence stamp. The load average during the
run stayed near six, since the bench runs are single-threaded.

Early sign-off (``signoff run --early``) runs on every level, on the
netlists of the following table. On a synthesized netlist the scan chains
are not stitched yet, and the run still judges whether the scan ports'
exceptions match a path, which ``signoff help early`` leaves out for
unstitched chains: the exceptions check's paths item of the five netlist
runs stands open under a 'tool:' row of ``signoff/pending`` (early rows
cover nothing in a full run), and those lines of constraints/sod_func.sdc
match paths in the early runs of sod and sod_hd on their placed DEFs; the
grade's file is held to that file by ``make check-grade-files``.

==========  ========================================  ============================
Level       Netlist judged                            Where
==========  ========================================  ============================
sod         build/sod/6_place.def, placed by the      sod-place
            lane
sod_hd      build/sod_hd/6_place.def, placed by the   hd-place
            lane
sod_eco1    build/sod_eco1/synth/sod_top.v, the ECO   eco1
            synthesis step (eco-synth)
sod_1g10    build/sod_1g10/synth/sod_top.v,           1g10
            synthesized at 909 ps with the grade's
            constraints
sod_lp      build/sod_lp/synth/sod_top.v              lp
sod_eco2    build/sod_eco2/synth/sod_top.v, the ECO   eco2
            synthesis step (eco2-synth)
sod_tall    build/sod_eco2/synth/sod_top.v: the tall  tall, after eco2 in its lane
            slot synthesizes revision 1.4's copy
            with the same constraints and settings
            (both netlists were equal byte for byte,
            dd8a821d)
==========  ========================================  ============================

``make test-ci-lane-failure`` starts three lanes as ``make ci`` does: one
judges revision 1.4's netlist under a copy of the tall slot's configuration
whose functional constraints add an input delay on a port that the design
does not have (luma_in_tspare), the others run the model's self-test and
the cases' check. Its run is given in the following listing.

::

    $ make test-ci-lane-failure
            fail read/func: .../ci_bad_lane/config/sod_func.sdc:124: port 'luma_in_tspare' not found
    SIGNOFF FAIL sod_tall (not signed off): 2 passed; failed: sdc; open: exceptions; ...
    lane model: exit 0
    lane cases: exit 0
    lane bad: exit 1
    PASS: a failing lane fails make, and the lanes beside it end whole

The listing is from the run on commit 95fb1f8; the failing lane's own log (``build/ci_bad_lane/bad.log``) holds its whole
sign-off run, and the two passing lanes' logs end with their sets' times.

16. Hand-off constraints held to sign-off
=========================================

``make handoff-check`` (``flow/handoff.mk``, specification section 24.2)
runs in ``make signoff`` after each level's sign-off run, on the level's
six hand-off SDC files (func and shift at SS, TT and FF) and sign-off's
record of the same run (``build/signoff/LEVEL/timing/MODE/CORNER``). It
runs six timing sessions side by side, one a file, each on one thread of
the level's pinned cores (``scripts/handoff_slack.tcl``): the routed DEF,
the corner's Liberty alone (the sequential cells from the copies of
``flow/icg_liberty.py``), the views' SPEF, then the hand-off file. Each
session writes what it found and judges nothing; ``scripts/check_handoff_sdc.py``
judges, and fails on any of the following.

=======================================  ==============================================
Finding                                  Read from
=======================================  ==============================================
a port delay whose clock, reference pin  the hand-off file against sign-off's
or value differs from sign-off's, or     ``effective.sdc`` of the same mode and corner
that one side lacks                      (SS, TT and FF), in ps on both sides
a delay value other than the budget of   the hand-off file against
its interface (maximum), or than 0       ``scripts/handoff_groups.txt``
(minimum), or a port delay on a port of
no group
a group's worst setup or hold slack      the session's worst path from the group's
under the file below zero                inputs or to its outputs
a group's figure more than 1 ps from     the least slack of the endpoint rows that
sign-off's, either way                   start at the group's inputs or end at its
                                         outputs, in the session's rows and in
                                         sign-off's ``sta.tsv`` alike
a routed net unannotated or partly       the session's ``report_parasitic_annotation``;
annotated                                drivers without a net or of a one-pin net
                                         without wires are counted apart
a warning or error in a session's log,   the session's log, status and facts file
a session that did not end with status
0 or whose facts stop early
a group matching no port or fewer ports  the session's ports of each group against
than its interface has                   the interface's count
a missing file, record or table row      every mode, corner and group of the level
=======================================  ==============================================

The interface groups are those of the specification's section 2 as the
constraints set them: in the functional mode state_in (140 ports),
state_out (140), luma_in (19), luma_out (1), dsp_in (class and tile, 2),
dsp_out (94), ahb_in (52) and ahb_out (34); in shift the inputs and
outputs of each shift clock, core_in (176), core_out (249), hclk_in (55)
and hclk_out (36). The resets and, in the functional mode, the scan ports
carry bounds and no port delays, and are in no group.

``make test-handoff-check`` runs in ``make signoff`` on sod_eco1, after its
check, and makes four failing cases from the level's passing inputs, each
judged by a whole check (six sessions and the judge): the functional SS
file in place of the FF one (ss_at_ff), state_in's maximum delays at
725 ps in the functional SS file (state_725), sod's views SPEF on
sod_eco1's layout (other_spef), and the state_in group's pattern misspelt
as ``stat_*`` (misspelt). It passes only when each case fails with its
named finding. ``make test-handoff-tools`` shows the table writer refusing a
level table without one row, the release record refusing a route DEF
unlike its release value and ``flow/icg_liberty.py`` refusing Liberty in
which one clock gate lacks its condition.

In release 1.8's ``make signoff`` (a clean clone of 581b6ce) the check
passed at all seven levels, two modes and three corners, 36 table rows a
level, and each of the four cases failed with its named finding, as in the
following excerpt of the run's log (the first findings of each case; the
judge lists every finding in the case's ``check.log``).

::

    ok sod_eco1 shift FF: 1032 port delays as sign-off read them, 4 groups
    PASS sod_eco1: six hand-off SDC files hold to sign-off's constraints and slacks within 1 ps, no slack negative
    FAIL sod_eco1 func FF: max input delay of ahb_haddr[0] counts from u_settings_sync.committed[35]$_DFFE_PP_/CLK
         of hclk, sign-off's from u_settings_sync.committed[58]$_DFFE_PP_/CLK of hclk
    FAIL sod_eco1 func FF: 964 delays name another reference pin or clock and 0 another value than sign-off's
    FAIL sod_eco1 func SS: max input delay of state_in_tdata[0] is 725.0000 ps, sign-off read 625.0000 ps
    FAIL sod_eco1 func SS: 0 delays name another reference pin or clock and 139 another value than sign-off's
    FAIL sod_eco1 func SS: the SPEF leaves 53 routed nets unannotated and 32 partly annotated
    FAIL sod_eco1 func SS: .../other_spef/sessions/func_SS.log line 18: [WARNING STA-1651] build/sod/views/sod_top.spef
         line 177120, _25237_ not connected to net _01480_.
    FAIL cannot check: sod_eco1 func SS: group state_in matches 0 ports, its interface has 140
    FAIL the table has 0 rows, not 36 (every mode, corner and group)
    PASS: the hand-off SDC check failed each of its four cases

Beyond the lines above, the state_725 case also failed on the budget of
each of the 139 state_in delays and on state_in's setup slack, -7.4 ps
under the file and 56.04 ps below sign-off's figure; the ss_at_ff case
failed on its reference pins alone, since at FF the SS reference register
lies less than 1 ps from the FF one; the other_spef case failed at every
mode and corner, with ahb_in's setup figure 10.9 to 19.2 ps from sign-off's
in the functional mode. These figures are from each case's ``check.log``
in the same run (``build/sod_eco1/handoff/cases/``). ``make
test-handoff-tools`` passed in the same run.


17. Tile macro write-back
=========================

Frames 10 to 17 of the widths case (section 4) hold widths 16n+2 and 16n+3
at heights 17 and 33, whose last tile row the readout pass sends, and 20 and
32, whose last tile row the flush line sends. Every state word holds a count
of 250 with empty modes, and static_threshold is 1, so every pixel is static
and each tile word's static count is its pixel count. At widths 16n+3 the
last two group ends of a class row are three cycles apart at full rate, and
at 16n+2 a one-cycle pause before the last pixel of a row puts them there.
The widths run's third pass and the bubbles run bring such pauses at random.

``make test-widths-without-tile-mend`` builds the bench on a copy of rtl/
with every mend in eco/ but the tile mend and requires the widths run to
fail on a tile word of frame 12. The first refusals are these::

    ERROR 27114.781 ns cycle 28200 [widths]: tile_out frame 12 beat 0: expected tlast 0 tuser 019
          tdata 00000000000000000000000000000100, got tlast 0 tuser 019 tdat...
    ERROR 27121.511 ns cycle 28207 [widths]: tile_out frame 12 beat 2: expected tlast 0 tuser 000
          tdata 00000000000000000000000000000010, got ...
    PASS: the widths case refuses the RTL without the tile mend

In the runs of release 1.9 on the frozen RTL (before the dither mend, with
the case's 17 frames of then), the widths, bubbles and backpressure runs
refused frames
12, 13, 16 and 17 (the 16n+3 widths) in their first pass, and the bubbles
run also frame 10 (18x17 with state bubbles). Each run then ends on the
watchdog in its second pass, since the bench waits for the refused frame,
so the committed case does not show the 16n+2 frames failing in the widths
run's third pass. A case of the W 18 and W 34 frames alone, run once on the
frozen RTL outside the tree, failed in that pass at 18x17, 18x20 and 34x33,
and at 34x32 already in the second pass (gaps after tlast). The nine older
frames pass on both RTLs. On the mended copy every run passes at every
level (sign-off's bench check, section 6).

18. Dither
==========

The dither of specification section 3.1 is checked at three levels. The
model's own checks (``tests/model/test_model.py``) take their expected
values from the specification's text: the seed, two LFSR steps, the frame
term 79 n mod 256 at four frame numbers, d of both mixtures at several k
with and without a carry out of the sum, the long-term d at k = 10 reaching
0 and 1023 over 256 frame numbers at one pixel, the short-term d at k = 5
taking a value three times over 32 frames in sequence, and, over all 256
frame numbers, the frame term one-to-one and its top 8 - j bits taking every
value once over the numbers that share their low j bits.

``tests/model/test_learning.py`` runs single positions from a learnt luma 80
background into a lasting luma 200, at the reset settings (64x17, positions
1079 and 1080 among them) and at lt_shift 10 and st_shift 5 (64x54, position
3433 among them), and requires each mixture to hold the new value as
background from frame 2 + 2^k x ln(Wmax/B) on. It then runs every position
of a frame into luma 200 and 80 in turn and requires every class byte to be
0 from frame 2 + 2^k x ln(28/10) on, the weight of the mode of 80 at most
three units above its average path toward 32: at 64x17 with the reset
settings each frame (frame numbers from 230), in pairs of frames (from 231)
and in runs of four (from 230), bound 266, and at 32x9 with lt_shift 10 in
runs of 16 frames (from 31), bound 1,057. With the frame term 79 n the four
runs are all background from frames 229, 251, 237 and 1,003. Run on a copy
of the model with release 1.0's dither, the first part failed at seven of
its ten positions; with release 1.10's dither (the bit-reversed frame number
XOR the position byte) the runs of 1 and 2 failed at 549 and 1,088
positions; with the frame term 159 n the runs of 16 failed at 184 of the 288
positions. Both files run in make model-test.

``scripts/dither_runs.py`` runs one mixture a lane, through an array form of
update_mixture that it first compares with the model on 512 lanes over 2,000
frames, for every run length from 1 to 128 frames, every position byte,
eight first frame numbers, lt_shift 4 to 10 and st_shift 1 to 5, with the
model's frame term and with a dither drawn at random in each frame. It
fails a run length where lanes whose matched value is foreground in more
than an eighth of the last frames come with the frame term and not with the
random dither, or where the frame term's mean share of such frames exceeds
the random dither's by more than 0.02. On the frame term 159 n it fails at
runs of 16 and lt_shift 10 (288 of 512 lanes over two first frame numbers).
On the frame term 79 n it fails at st_shift 3 and runs of 11 frames, where
no lane is over an eighth but the mean share is 0.0224 above the random
dither's; that miss stays. Its run on the frame term 79 n, and the runs of
``scripts/dither_sweep.py``
(every 997th position of a 3840x2160 frame at every shift for a lasting
change, and every position byte and first frame number at lt_shift 8), are
in runs/dither_alternation.rst. Both take minutes and are not part of CI.

The widths case holds frames of five chains, each frame's state words being
the model's output for the frame before. At 64x17 with the reset settings,
frames 64 to 67, 130, 136, 141, 145, 187, 39 and 165 are chain frames 0 to
3, 66, 72, 77, 81, 123, 231 and 357 of a lasting change; from chain frame
81 on, every position is long-term background. At 64x54 with lt_shift 10
and st_shift 5, frames 194, 146 and 38 are chain frames 2, 210 (every
position static) and 358 (every position background). At 64x17 with the
reset settings, frames 232, 233 and 61 to 63 are chain frames 2, 3 and 599
to 601 of luma 200 and 80 each frame, and frames 235, 236 and 52 to 54 chain
frames 4, 5 and 589 to 591 of the two in pairs of frames. At 32x9 with
lt_shift 10, frames 33, 34 and 207 to 209 are chain frames 2, 3 and 2,992 to
2,994 of the two in runs of 16 frames, the last frame of a run of 200 and
the first two of a run of 80. In the last three frames of each alternation
chain every class byte is 0. The generator checks each kept frame's class
codes and its next words against the model. The bench checks each frame
against its given input words, so the frames between those kept are checked
in the model alone.

``make test-widths-without-dither-mend`` builds the bench on a copy of rtl/
with every mend but the dither mend. That RTL is refused in every frame of
the case, and the errors of frames 1 to 9 fill the list that the bench
prints, so the target runs the eleven frames of the 64x17 lasting chain
alone (``generate.py --pick``) and requires their state words to be refused.
``make test-widths-on-reversed-dither`` builds the bench with every mend and
``tests/cases/reversed_dither.patch`` on top, which puts release 1.10's
dither back, runs the last two frames of the chains of runs of 1 and 2 (62,
63, 53 and 54) alone and requires their state words to be refused.
``make test-widths-on-frame-step-159`` does the same with
``tests/cases/frame_step_159.patch``, the frame term 159 n, on the last three
frames of the chain of runs of 16 (207 to 209)::

    ERROR 146.629 ns cycle 152 [widths]: state_out frame 207 beat 0: expected tlast 0 tuser 19f
          tdata 00500049320041e000040320078a0024, got ...
    PASS: the frames in runs of 16 refuse the frame term 159 n

It refused three state words in each of frames 207 and 209 and three class
bytes of frame 207. The bench prints the first three refusals of a stream in
a frame, so these targets show that the dither differs, not that a position
stays static or a value stays foreground; that is shown in the model alone,
by test_learning.py and the two scripts above.

