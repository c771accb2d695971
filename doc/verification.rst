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
core_clk. scan_en, test_mode and scan_in are held at zero, and ahb_hready is
tied to ahb_hreadyout as a single-slave interconnect would do it.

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
must come out whole.

2. Checks in every run
======================

The checks below apply in every run, on top of the scoreboard.

================  ============================================================
Check             Rule
================  ============================================================
Stream hold       An output beat offered and not taken stays offered with the
                  same tdata, tuser and tlast until it transfers. A core reset
                  may withdraw it.
Core reset        From the fourth rising edge with core_rst_n low to the third
                  edge after it rises, every stream tready and tvalid is low.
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
edges after the release. A run passes when its last line is BENCH PASS.

3. Latency and throughput
=========================

In the runs without backpressure and without resets (sustained, bubbles,
widths, commit, and the first frame of framing) the limits below are checked
on every beat. A beat enters at the rising edge at which its tvalid and tready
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
widths          widths        640, 320, 641, 8, 16, 20, 33 and 30 wide, heights  DR-6, DR-10
                              2 to 33. Three passes: lines back to back, then
                              with 1 to 3 cycle gaps, then with random
                              one-cycle bubbles on both inputs. Tile words
                              counted per frame.
commit          commit        Three passes: the commit lands at once after the   DR-7
                              frame before has started, after it has entered
                              whole (during its flush line), and at a random
                              point. Then two COMMIT writes back to back, with
                              STATUS bit 1 set until both are sent.
core_reset      resets        Fourteen core resets in mid-traffic: 16 cycles;    DR-9
                              16 with luma ahead of a stalled DMA; 40 with the
                              luma source moving to the next frame; 16 with
                              the DMA moving two frames ahead; 16 with luma
                              moving two frames ahead; 24 with the DMA moving
                              to the next frame; 100 at the end of a frame.
                              The beats stay offered through each reset. Some
                              resets follow staged writes without COMMIT. The
                              next frame must come out whole on the resent
                              committed set, with no register write, and ERROR
                              must stay clear where no source skipped a frame.
hclk_reset      resets        hresetn for 8 cycles in mid-traffic with reads     DR-8
                              under way: the frames keep coming out whole and
                              the registers read their defaults. Then one write
                              (MATCH) and one read (ID) started in each cycle 0
                              to 7 after hresetn rises: cycles 0 and 1 must get
                              ERROR, cycles 4 to 7 OKAY, never ERROR after
                              OKAY, and a refused write changes nothing.
both_resets     resets        Both resets at minimum length, together and        DR-8, DR-9
                              overlapping in four orders. Then a core reset
                              started in each core cycle, and an hclk reset in
                              each hclk cycle, from the COMMIT write to beyond
                              the end of the handshake. The next frame must
                              come out whole after each.
random_start    resets        The first part of both_resets from Verilator's     DR-9
                              random initial state
                              (``+verilator+rand+reset+2``).
framing         framing       Early and missing luma tlast and a frame missing   DR-9
                              from the state stream. ERROR must show the luma
                              framing bit after each tlast error and the frame
                              number bit after the missing frame. Writing 0 and
                              the other bits keeps it, writing the bit clears
                              it. The following frames come out whole.
registers       none          Reset values, read and write, unused bits,
                              clamping of width, height and both shifts at and
                              around every bound, read-only addresses,
                              unmapped addresses including every register
                              offset with one of address bits 6 to 11 set,
                              hsize and alignment errors, a read in the
                              transfer after a write, IDLE, BUSY, unselected
                              and SEQ transfers, COMMIT busy, STATUS bit 0
                              during a core reset.
random          random        Two passes with random bubbles (15%), frame gaps
                              up to 60 cycles and random backpressure and
                              stalls on every output. ``+seed`` sets the
                              patterns.
==============  ============  =================================================  ============

The runs without resets and framing errors end by reading FRAME_COUNT, which
must equal the number of frames sent, and ERROR, which must be zero.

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
sustained              31,753        0.21                 0.39
backpressure           40,885        0.14                 0.33
bubbles                24,881        0.17                 0.29
widths                 30,625        0.14                 0.29
commit                 25,729        0.11                 0.29
core_reset             17,230        0.09                 0.28
hclk_reset             6,364         0.04                 0.25
both_resets            50,468        0.17                 0.39
random_start           9,640         0.05                 0.25
framing                2,780         0.04                 0.13
registers              4,086         0.03                 0.16
random                 112,065       0.47                 0.45
total                                1.67                 3.50
=====================  ============  ===================  ==================

The sustained run gives 1.0 pixel per cycle on every line, a state latency of
13 cycles and a class latency of 18 cycles. Sign-off's mutant check caught 29
of 30 mutants over all modules and 18 of 20 in control logic. The survivor
over all modules changes the reset that test mode selects, which these runs
never enter.

7. Not tested
=============

The following are not covered by these runs.

* The settings sweeps commit the set that is already active. A transfer that
  mixes old and new values is therefore invisible, and only defaults or a
  lost set reaching the core would be seen.
* The state framing bit (ERROR bit 1), because no case has a state-side
  framing error.
* A core flag raised in the same hclk cycle as the write that clears it.
* The staged values taken by a COMMIT that waits while firmware writes the
  staged registers, which firmware must not do.
* FRAME_COUNT and ERROR across an hclk reset, and FRAME_COUNT in runs with
  resets or framing errors.
* Latency under backpressure, after a reset, and after a framing error.
* Frames of more than 40 lines, 2160-line frames among them, and the value
  read from COMMIT.
* LT_MODES = 2, scan shift and test_mode.
