.. ============================================================================
.. hd_closure.rst           Closure of the 1,920-pixel derivative's layout
.. ============================================================================

=============================================
Closure of the 1,920-pixel derivative
=============================================

1. Runs
=======

The level was closed in the four runs of the following table, each
``make hd-route`` from the same synthesized netlist, with the figures of
the flow's final report, the channel census (``make hd-channel-census``)
and the hold buffers by cause (``scripts/hold_buffers.tcl``). Sign-off
figures come from ``signoff run signoff/sod_hd.toml`` on the routed DEF
where one was run.

=======================  ===============  ===============  ===============  ==================
Figure                   First pass       Outline frozen   Channel rows     Trunk beside the
                         (baf0972)        (412a513)        cut (29216c5)    root (not kept)
=======================  ===============  ===============  ===============  ==================
Die                      151.416 x        149.472 x        149.472 x        149.472 x
                         109.62 um        108.00 um        108.00 um        108.00 um
Setup, flow              +28.8 ps         +36.3 ps         +36.9 ps         +35.7 ps
Hold, flow               +7.2 ps          +4.7 ps          +6.7 ps          -6.7 ps
Setup, sign-off SS       +33.9 ps         not run          +40.6 ps         +41.5 ps
Hold, sign-off FF        +5.5 ps          not run          +4.1 ps          -9.6 ps
Cells in pin channels    not run          51               0                0
Other nets below M5      not run          192              9                not run
SRAM offset at FF        24.4-49.2 ps     20.2-45.2 ps     14.1-38.8 ps     32.8-70.0 ps
Hold buffers             308 (tree)       199 (tree)       263              196
=======================  ===============  ===============  ===============  ==================

2. Outline
==========

The first pass sized the core with sod_tall's growth of 1.260 and routed
4,064.0 um2 of cells, a growth of 1.197 on the synthesized 3,395.3 um2. The
outline was frozen at the core that this growth derives at 54% and 1.4 to
1, 145.152 x 103.68 um (specification section 22.4, DR-59), and the routed
layout then reads 53.9%.

3. Pin channels
===============

With 1.0's rows, each pin channel kept a strip of rows between the two
macros' halos, and the census found 51 cells and 192 nets of other cells
below M5 in the four paired channels::

    channel u_store0_bank2|u_store0_bank3 x  91.89 to  96.88  cells 26  other nets below M5 78  crossing on M5-M7  4
    channel u_store1_bank2|u_store1_bank3 x  91.89 to  96.88  cells 24  other nets below M5 89  crossing on M5-M7 10

The rows now stop 2.5 um from each macro side in the compact floorplan, as
in sod_tall (DR-66), which left no cell and 9 other nets below M5::

    channel_census: 4 channels, 0 cells, 9 other nets below M5

The 9 nets are listed in the census report and stay open. The cut took
about 6 ps of the SRAM clock offsets at FF.

4. SRAM offset and hold buffers
===============================

The tap search chose the input buffer's net for a mean FF offset of 48.7
ps, but the repeaters that then went on the 100 um wire from the south root
to the trunk at the leaves' centre took about 25 ps of it (DR-67), so the
SRAM inputs took 74 of the 263 hold buffers. Placing the trunk beside the
root, as in sod_tall, put those repeaters ahead of the search: the search
then chose the register root's net (51.1 ps found, 32.8 to 70.0 ps kept),
and the SRAM inputs took 6 buffers. That run, however, left one input port
path 9.6 ps short of hold at FF in sign-off::

    hold/func/FF -0.009609 ns (at least 0), luma_in_tuser[5] to u_stream_input.luma_pin[13]$_DFF_P_/D

The path had no hold buffer, where the kept layout pads it by 30 ps, and its
cause was not found, so release 1.6's flow kept the trunk at the leaves'
centre. The cause was traced later (runs/hd_hold_trace.rst): the route
stage's slew repair resized the delay cell that the tree stage's hold
repair had put on the port's buffer. With the slew repair ahead of the hold
repair, the trunk beside the root is release 1.7's layout. A second register-root buffer with the trunk at the centre left the
offsets as they were (the search kept the same net) and setup fell to
+30.6 ps, so it was not kept either. The kept layout's hold buffers are
given by cause in the following table against sod_tall's and 1.3's.

=============  ============  =========  =========
Cause          Release 1.3   sod_tall   sod_hd
=============  ============  =========  =========
input ports    186           243        172
registers      476           175        9
scan paths     21            0          8
SRAM inputs    33            0          74
total          716           430        263
=============  ============  =========  =========

The route stage found 10 ends under its 8 ps margin and inserted 4 hold
buffers; the tree stage inserted 233, the shift hold stage 16 and the
placement repair 10.

5. Not checked
==============

The second and fourth runs were not taken through the whole sign-off; the
trunk-beside-root run's hold miss was traced after release 1.6, in
runs/hd_hold_trace.rst. The
second register-root buffer was tried at three threads in a scratch folder,
the other runs at six threads in the level's folder.
