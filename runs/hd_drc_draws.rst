.. ============================================================================
.. hd_drc_draws.rst         DRC windows drawn on the 1,920-pixel layout
.. ============================================================================

==============================================
DRC windows drawn on the 1,920-pixel layout
==============================================

Sections 1 to 3 record the draws on release 1.6's layout; section 4 those
on release 1.7's.

1. Draws
========

Sign-off's drc check runs the kit's deck on 36 of the die's 165 windows (15
columns by 11 rows of about 10 um) a run, drawn at random, and ``--seed``
draws others. On the final layout of ``sod_hd`` (route DEF sha256
5c4addf2...) the record run ``build/signoff/hd_record`` (default draw) and
six more draws ran, each with its own --out::

    signoff run signoff/sod_hd.toml --only drc --seed 11 --out build/signoff/hd_drc_seed11

``scripts/drc_windows.py`` counts the windows by clip centre and, with
``--grid 149.472,108.0``, places each clip on the die's grid and lists the
grid windows that no draw reached::

    $PYTHON_EXE scripts/drc_windows.py --grid 149.472,108.0 build/signoff/hd_record build/signoff/hd_drc_seed11 ...

The draws are listed in the following table.

================  =======  =======  ===========  ===============  ======================
Run               Seed     Windows  New windows  Distinct so far  Markers in stock rules
================  =======  =======  ===========  ===============  ======================
hd_record         default       36           36               36  31,299
hd_drc_seed11     11            35           19               55  31,341
hd_drc_seed12     12            36           14               69  31,159
hd_drc_seed13     13            36            7               76  30,306
hd_drc_seed14     14            36            9               85  31,141
hd_drc_seed101    101           36            2               87  31,702
hd_drc_seed202    202           36            3               90  30,166
================  =======  =======  ===========  ===============  ======================

Every draw passed: no marker outside the rules that stock blocks break too,
which the check does not judge. The count by clip centre gives 90 distinct
windows (seed 11's 36 clips give 35 centres); placed on the grid, the clips
reach 91 windows.

2. Windows no draw reached
==========================

The 74 grid windows that no draw reached are listed below, by column (x,
from the west edge) and row (y, from the south edge). They gather in the
two macro rows (rows 0 to 2 and 8 to 10), whose macro bodies hold no shapes
of the layout, and around the tile macro and the east strip (columns 12 to
14)::

    x00_y00 x01_y00 x02_y00 x03_y00 x04_y00 x06_y00 x08_y00 x09_y00 x10_y00 x11_y00
    x12_y00 x13_y00 x14_y00 x01_y01 x02_y01 x03_y01 x04_y01 x05_y01 x06_y01 x07_y01
    x08_y01 x09_y01 x10_y01 x11_y01 x12_y01 x14_y01 x05_y02 x10_y02 x11_y02 x12_y02
    x13_y02 x14_y02 x13_y03 x14_y03 x13_y04 x13_y05 x08_y06 x12_y06 x13_y06 x10_y07
    x04_y08 x05_y08 x06_y08 x07_y08 x08_y08 x10_y08 x11_y08 x12_y08 x13_y08 x14_y08
    x00_y09 x01_y09 x03_y09 x04_y09 x05_y09 x07_y09 x08_y09 x09_y09 x10_y09 x11_y09
    x12_y09 x14_y09 x00_y10 x01_y10 x03_y10 x04_y10 x05_y10 x06_y10 x07_y10 x08_y10
    x09_y10 x11_y10 x12_y10 x14_y10

3. Not checked
==============

The 74 windows above were not run through the deck, among them the west
region's corners (x00 to x03 in rows 0, 1, 9 and 10), where the pin
registers and the AHB slave stand. The draws ran while the release run and
CI used the other cores, so their times (21 to 27 minutes each) say
nothing of a draw alone.

4. Draws on release 1.7's layout
================================

The same six seeds ran on release 1.7's final layout (route DEF sha256
0d689188...), the build folder of release 1.7's ``make signoff`` in a clean
clone of 95fb1f8, each with its own --out and on two cores of its own
(cores 3 to 14, six draws side by side)::

    taskset -c 3-4 signoff run signoff/sod_hd.toml -D build=BUILD/sod_hd --only drc --seed 11 -j 2 \
        --out build/signoff/hd17_drc_seed11

The default draw is that of release 1.7's sign-off run of the level
(``build/signoff/sod_hd`` of that clone). The windows were counted and
placed on the grid as in section 1::

    $PYTHON_EXE scripts/drc_windows.py --grid 149.472,108.0 BUILD/signoff/sod_hd \
        build/signoff/hd17_drc_seed11 ... build/signoff/hd17_drc_seed202

==================  =======  =======  ===========  ===============  ======================  ==========
Run                 Seed     Windows  New windows  Distinct so far  Markers in stock rules  Check time
==================  =======  =======  ===========  ===============  ======================  ==========
release 1.7 run     default       36           36               36  31,520                  367 s
hd17_drc_seed11     11            36           20               56  31,455                  695 s
hd17_drc_seed12     12            36           14               70  31,274                  703 s
hd17_drc_seed13     13            36            7               77  30,341                  658 s
hd17_drc_seed14     14            36            9               86  31,074                  673 s
hd17_drc_seed101    101           36            2               88  31,809                  722 s
hd17_drc_seed202    202           36            3               91  30,034                  667 s
==================  =======  =======  ===========  ===============  ======================  ==========

Every draw passed (SIGNOFF PARTIAL with the drc check passed, the only one
run): no marker outside the rules that stock blocks break too, and no wire,
via, pin or cell of the database missing from the GDS. The seeds drew the
same windows as on release 1.6's layout; seed 11's clips now give 36
distinct centres, so the count by centre gives 91 distinct windows. Placed
on the grid, the clips reach 91 of the 165 windows, and the 74 grid windows
that no draw reached on the released layout are those of section 2, the
same list::

    x00_y00 x01_y00 x02_y00 x03_y00 x04_y00 x06_y00 x08_y00 x09_y00 x10_y00 x11_y00
    x12_y00 x13_y00 x14_y00 x01_y01 x02_y01 x03_y01 x04_y01 x05_y01 x06_y01 x07_y01
    x08_y01 x09_y01 x10_y01 x11_y01 x12_y01 x14_y01 x05_y02 x10_y02 x11_y02 x12_y02
    x13_y02 x14_y02 x13_y03 x14_y03 x13_y04 x13_y05 x08_y06 x12_y06 x13_y06 x10_y07
    x04_y08 x05_y08 x06_y08 x07_y08 x08_y08 x10_y08 x11_y08 x12_y08 x13_y08 x14_y08
    x00_y09 x01_y09 x03_y09 x04_y09 x05_y09 x07_y09 x08_y09 x09_y09 x10_y09 x11_y09
    x12_y09 x14_y09 x00_y10 x01_y10 x03_y10 x04_y10 x05_y10 x06_y10 x07_y10 x08_y10
    x09_y10 x11_y10 x12_y10 x14_y10

These 74 windows of release 1.7's layout were not run through the deck. The
check times are sign-off's own figures; the six draws shared the machine
with each other and with short timing sessions on cores 0 to 2, and the
default draw ran inside the release run.
