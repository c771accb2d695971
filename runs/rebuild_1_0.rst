.. ============================================================================
.. rebuild_1_0.rst          Release 1.0 built again from nothing
.. ============================================================================

=====================================
Release 1.0 built again from nothing
=====================================

1. Run
======

Revision 1.1 is an ECO on the routed database of release 1.0, so the 1.0
flow must still give that database from a clean checkout. At commit
3adb5b9, which differs from the release commit dbbc87b in documents alone,
the level was built from synthesis to the GDS and the hand-off views in an
empty build folder of its own, on six cores::

    make BUILD=build/sod_rebuild FLOW_CPUS=6-11 gds views

The run took 1 minute 45 seconds of wall time. Synthesis gave the same
21,722 cells, the spare stage the same 24 groups of 264 cells, and every
stage report of ``build/sod_rebuild/reports`` equals the release build's
byte for byte.

2. Manifest
===========

The manifest of the rebuild is compared below with that of the release
build (``build/sod/views/sod_top.sha256``, from ``make signoff`` on
dbbc87b) and with the one in the run record *Hand-off views and their
manifest*, which was written from the older layout of commit a0d934a. Hashes
are cut to their first 16 digits.

======================  ================  ================  ================
View                    Rebuild           Release build     a0d934a record
======================  ================  ================  ================
``sod_common.sdc``      158035d314f7c29d  equal             equal
``sod_func.sdc``        e3fc5ca5f37a566a  equal             equal
``sod_shift.sdc``       c4b9605249fa3b43  equal             equal
``sod_top.def``         e2d34b2f33300eef  equal             2964e3f8a028d287
``sod_top.gds``         95313a9bbe9383bb  a7b0b2676c376cb8  3922e6faee46b023
``sod_top.lef``         0afef8bf3fe9e5bb  equal             2aae8c4925583dce
``sod_top.spef``        915a4d79d0e782f7  equal             4b7f3fab39134305
``sod_top.v``           cf13b7a1b3958d30  equal             45c70fa2eef95232
``sod_top_FF.lib``      53e1d3d3537cf5d7  equal             f17339e337d1c601
``sod_top_SS.lib``      8b9ca994b08a5d8c  equal             56d713ace2edb4ba
``sod_top_TT.lib``      a196c9ec059af557  equal             e7eba7af7cf99156
``sod_top_physical.v``  99021896579c8ad9  equal             e2d18f43e3a50d01
``sod_top_scan.txt``    cb883cea964a5430  equal             38140eb627dfd882
======================  ================  ================  ================

The route DEF of both builds is the same file::

    e2d34b2f33300eefd5a6c7c2cea03be5f28484741aaecba40d776e7d46e6f754  build/sod_rebuild/final/sod_top.def
    e2d34b2f33300eefd5a6c7c2cea03be5f28484741aaecba40d776e7d46e6f754  build/sod/final/sod_top.def

The synthesized netlist and ``8_route.odb`` are equal as well. The
committed LEF and the three timing models in ``views/`` equal the rebuild's.

3. GDS
======

Twelve of the thirteen views equal the release build's. The GDS differs
because the GDS writer puts the time of writing into the library header and
into the header of each of the 193 cell structures. The files have the same
length and the same 3,914,687 records, and a record-by-record comparison
finds no other difference::

    BGNLIB  2026-12-25 20:38:02  (release build)
    BGNLIB  2026-12-25 21:43:54  (rebuild)

Every shape, cell and layer of the two files is therefore the same. The a0d934a
record differs in every layout view, as expected, since the routed layout
changed after it.

4. Unchecked
============

The GDS hash cannot repeat between builds while the writer dates its
records, so a manifest check across builds must compare the GDS without its
time stamps. The sign-off command and the project's own checks were not run
on the rebuild. Its route DEF is the release's, so they would judge the
same layout.
