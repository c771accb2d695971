.. ============================================================================
.. lp_register_gates.rst    Register clock gates of the low-power level
.. ============================================================================

===========================================
Register clock gates of the low-power level
===========================================

1. Measurement
==============

The low-power level gates the clock of every register group that loads on
under a quarter of the cycles of the sustained workload and holds at least
32 flops. A group is the set of registers of one module, or of one
instance where the instances differ, that load under one enable condition.
The load duty of each group was counted on the revision 1.1 RTL, before
any gate was added.

A monitor was bound into the locked testbench for this run and kept
outside the repository. On every edge of core_clk and of hclk it counted
the edges on which each group's load condition was true. A pipe_clk group
was counted only on the edges that the pipeline gate passed. The
testbench was built as ``make test-occlusion-on-1.0`` builds it, from the
file lists of the revision 1.1 copy with the monitor added. It was run from
a folder whose build/sod_eco1/src named the copy, so that the testbench
read the copy's own cases::

    sod_tb +test=sustained +period_ns=0.9615

The run passed with the figures of the revision, and the monitor reported
the cycle counts below::

    FIGURE line_pixels_per_cycle 1.0000
    sustained: 2 frames sent, 2 whole, 31753 core cycles, 0 errors
    BENCH PASS
    DUTY core_clk cycles 31753, hclk cycles 12213

The duty is the count of load edges over all 31,753 core_clk edges (or
12,213 hclk edges) of the run, from time zero to its end. The first reset
and the closing register reads are therefore included. The run has no
backpressure, so pipe_clk passed every core_clk edge. Flop counts are the
kept registers of the revision 1.1 synthesis register record.

2. Saving per flop
==================

Of the 6,317 flops of the release 1.0 layout, 5,984 are the scan flop
SDFHx1_ASAP7_75t_L (LVT), and the savings use it. A power report on one
such flop, with the kit's LVT TT sequential Liberty, a
20 ps clock transition and its data held, gave 1.326 uW of internal power
at core_clk (1.275 fJ a cycle). This figure sums the VDD and VSS entries
of the clock pin, as the power report does. At hclk (400 MHz) it is
0.510 uW. DFFHQNx1_ASAP7_75t_L gives 1.290 uW at core_clk, so the choice
of cell changes the savings by under 3%.

The expected saving of a group is its flop count times that power times
the share of edges on which the gate stays closed (100% less the load
duty). It leaves out the gate itself, which draws 0.39 uW at core_clk when
closed (an ICGx1), the wire of the gated clock and the data power.

3. Groups
=========

The groups with their duty and decision are listed in the following
table. Every gate is a clock_gate wrapper with scan_en as test enable and
the group's load condition or its domain's synchronized reset (rst, or
hrst on hclk) as enable, so that every synchronous reset still reaches its
registers (DR-28). The upper rows are the gated groups, the lower rows
every group of 32 flops or more that stays on its clock.

=========================  ==============================  =====  =============================  ========  ========  ==================  ===========
Module                     Group                           Flops  Load condition                 Clock     Duty (%)  Gated               Saving (uW)
=========================  ==============================  =====  =============================  ========  ========  ==================  ===========
frame_control              pending                         94     settings_load                  core_clk  0.006     yes                 124.6
frame_control              active, width_last_q,           130    activate                       core_clk  0.006     yes                 172.4
                           width_second_last_q,
                           height_last_q
stream_input               state_mem[0]                    138    state_take at write pointer 0  core_clk  24.19     yes (section 4)     138.7
stream_input               state_mem[1]                    138    state_take at write pointer 1  core_clk  24.19     yes (section 4)     138.7
stream_input               state_mem[2]                    138    state_take at write pointer 2  core_clk  24.19     yes (section 4)     138.7
line_write_queue u_queue0  entry0                          65     load_head_new or               pipe_clk  16.12     yes                 72.3
                                                                  load_head_second
line_write_queue u_queue0  entry1                          65     load_second_new                pipe_clk  0.000     yes                 86.2
line_write_queue u_queue1  entry0                          65     load_head_new or               pipe_clk  8.06      yes                 79.2
                                                                  load_head_second
line_write_queue u_queue1  entry1                          65     load_second_new                pipe_clk  0.000     yes                 86.2
tile_stats                 read_hold                       58     read_pending                   core_clk  4.54      yes                 73.4
skid_buffer u_state_skid   skid_data[1]                    138    take at write pointer 1        core_clk  0.000     yes                 183.0
skid_buffer u_tile_skid    skid_data[0]                    74     take at write pointer 0        core_clk  1.51      yes                 96.6
skid_buffer u_tile_skid    skid_data[1]                    74     take at write pointer 1        core_clk  0.000     yes                 98.1
ahb_slave                  width_q to bg_edge_threshold_q  94     write to GEOMETRY, RATES,      hclk      0.049     yes                 47.9
                           (staged settings)                      MATCH, BACKGROUND,
                                                                  PERSISTENCE or EDGE
settings_sync              committed                       94     settings_idle and (hrst or a   hclk      0.106     yes                 47.9
                                                                  commit sent)
line_buffer                top_hold, middle_hold           108    read_pending                   core_clk  32.25     no, over a quarter  -
skid_buffer u_state_skid   skid_data[0]                    138    take at write pointer 0        core_clk  72.56     no, over a quarter  -
edge_compare               window_left, window_centre      108    column_shift                   pipe_clk  96.77     no, over a quarter  -
tile_stats                 frame_sum, background_sum,      40     edge_valid                     pipe_clk  72.56     no, over a quarter  -
                           boundary_count, static_count
stream_input               luma_pin, state_pin and their   158    every edge                     core_clk  100       no, no enable       -
                           valid flags
stream_input               join registers but join_valid   171    every edge                     pipe_clk  100       no, no enable       -
mixture_path               side_line, count_line           372    every edge                     pipe_clk  100       no, no enable       -
mog_update u_long_term     stage registers e2 to e10       1,400  every edge                     pipe_clk  100       no, no enable       -
mog_update u_short_term    stage registers e2 to e10       689    every edge                     pipe_clk  100       no, no enable       -
persistence                state_q, code_q, bg_mean_q      138    every edge                     pipe_clk  100       no, no enable       -
line_buffer                store0 and store1 write,        132    every edge                     pipe_clk  100       no, no enable       -
                           address and data,
                           read_odd_e10, read_bank_e10
line_buffer                column[35:0]                    36     every edge                     pipe_clk  100       no, no enable       -
line_buffer                delay_start, delay_odd,         32     every edge                     pipe_clk  100       no, no enable       -
                           delay_row_last,
                           delay_frame_last
edge_compare               frame_gx, frame_gy,             44     every edge                     pipe_clk  100       no, no enable       -
                           background_gx, background_gy
edge_compare               descriptor, edges 13 and 14     33     every edge                     pipe_clk  100       no, no enable       -
tile_stats                 access registers but            56     every edge                     pipe_clk  100       no, no enable       -
                           access_valid
tile_stats                 wait registers but wait_valid   56     every edge                     pipe_clk  100       no, no enable       -
tile_stats                 merge registers but             114    every edge                     pipe_clk  100       no, no enable       -
                           merge_valid, with merge_old
tile_stats                 ram_write, ram_address,         67     every edge                     pipe_clk  100       no, no enable       -
                           ram_data
tile_stats                 tile_data, tile_first,          74     every edge                     pipe_clk  100       no, no enable       -
                           tile_frame, tile_last
skid_buffer u_state_skid   head_data                       138    every edge                     core_clk  100       no, no enable       -
skid_buffer u_tile_skid    head_data                       74     every edge                     core_clk  100       no, no enable       -
ahb_slave                  hrdata_q                        32     every edge                     hclk      100       no, no enable       -
=========================  ==============================  =====  =============================  ========  ========  ==================  ===========

The 15 gates hold 1,430 flops and are expected to save 1.58 mW on the
sustained workload. The pipeline gate u_pipe_gate is unchanged, so the
pipe_clk groups now pass two gates in series. Groups with an enable but
under 32 flops stay ungated, among them the class thresholds (22 flops),
status_hold (19) and the class skid and luma landing entries (18 each).

4. The state landing entries
============================

Each of the three state landing entries loads on 24.19% of the edges,
just under the quarter. The sustained case has frames of three lines, and
the flush row of each frame and the reads at the end of the run take
cycles in which no state beat enters. Within a line each entry loads on
one beat in three, 31.9% of a line of 3,840 pixels and its gap. At a full
frame height the duty would therefore be over the quarter. The entries are
gated as the measured duty requires. Their saving at 31.9% would still be
124 uW each.

5. Checks
=========

The whole locked testbench, all 12 runs of the copy's design description,
passed on the patched copy, and again with the enable of every SRAM gate
tied to 1, which the locked testbench cannot tell apart. A copy whose
staged settings gate was enabled by the setting writes alone, without
hrst, failed the core_reset, hclk_reset, both_resets and registers runs::

    ERROR 623.213 ns cycle 648 [hclk_reset]: GEOMETRY after hclk reset: 0x020 read 00040040, expected 08700f00

A synthesis run of the patched RTL kept the same 6,297 registers under
their revision 1.1 names, each group of the table behind its own gate.
The equivalence of the revision 1.1 RTL with this level's RTL, the timing
of the gate enables and the power of the level's layout were not run here.
