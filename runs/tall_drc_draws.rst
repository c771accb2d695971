.. ============================================================================
.. tall_drc_draws.rst       DRC windows drawn on the tall-slot layout
.. ============================================================================

===========================================
DRC windows drawn on the tall-slot layout
===========================================

1. Draws
========

Sign-off's drc check runs the kit's deck on 47 of the die's 234 windows (13
columns by 18 rows of about 10 um) a run, drawn at random, and ``--seed``
draws others. On the final layout of ``sod_tall`` (route DEF sha256
6b7afa9e...) the record run ``build/signoff/tall_record`` (default draw) and
six more draws ran, each with its own --out::

    signoff run signoff/sod_tall.toml --only drc --seed 11 --out build/signoff/tall_drc_seed11

``scripts/drc_windows.py`` counts the windows as the run record of 1.0's
draws does, and with ``--grid 129.6,179.55`` places each clip on the die's
grid by the median centre of its small shapes and lists the grid windows
that no draw reached::

    $PYTHON_EXE scripts/drc_windows.py --grid 129.6,179.55 build/signoff/tall_record build/signoff/tall_drc_seed11 ...

The draws are listed in the following table.

================  =======  =======  ===========  ===============  ======================
Run               Seed     Windows  New windows  Distinct so far  Markers in stock rules
================  =======  =======  ===========  ===============  ======================
tall_record       default       47           47               47  36,677
tall_drc_seed11   11            47           30               77  34,982
tall_drc_seed12   12            47           20               97  37,582
tall_drc_seed13   13            47            5              102  37,680
tall_drc_seed14   14            47            8              110  36,158
tall_drc_seed101  101           47            7              117  35,635
tall_drc_seed202  202           47            1              118  36,970
================  =======  =======  ===========  ===============  ======================

Every draw passed: no marker outside the 15 rules that stock blocks break
too, which the check does not judge. The count by clip centre gives 118
distinct windows; placed on the grid, the clips reach 117 windows, each
run's 47 clips in 47 windows, so two clips of different runs that the
centre count tells apart fall in one grid window.

2. Windows no draw reached
==========================

The 117 grid windows that no draw reached are listed below, by column (x,
from the west edge) and row (y, from the south edge). They gather in the
macro rows (rows 4 to 8 and 12 to 16), whose macro bodies hold no shapes of
the layout, and at the west and east ends of the regions::

    x00_y00 x01_y00 x02_y00 x12_y00 x00_y01 x01_y01 x02_y01 x12_y01 x00_y02 x01_y02
    x00_y03 x01_y03 x00_y04 x01_y04 x07_y04 x08_y04 x00_y05 x01_y05 x03_y05 x04_y05
    x05_y05 x07_y05 x08_y05 x09_y05 x10_y05 x00_y06 x01_y06 x02_y06 x03_y06 x04_y06
    x06_y06 x08_y06 x09_y06 x10_y06 x11_y06 x12_y06 x00_y07 x01_y07 x03_y07 x04_y07
    x07_y07 x08_y07 x09_y07 x10_y07 x11_y07 x00_y08 x01_y08 x02_y08 x03_y08 x04_y08
    x05_y08 x06_y08 x07_y08 x08_y08 x09_y08 x11_y08 x12_y08 x10_y09 x11_y09 x12_y09
    x11_y10 x12_y10 x00_y11 x01_y11 x02_y11 x03_y11 x11_y11 x00_y12 x01_y12 x02_y12
    x03_y12 x04_y12 x09_y12 x11_y12 x12_y12 x01_y13 x02_y13 x03_y13 x04_y13 x05_y13
    x06_y13 x07_y13 x09_y13 x11_y13 x12_y13 x01_y14 x02_y14 x03_y14 x04_y14 x05_y14
    x07_y14 x08_y14 x09_y14 x11_y14 x12_y14 x00_y15 x01_y15 x02_y15 x03_y15 x05_y15
    x07_y15 x08_y15 x09_y15 x10_y15 x11_y15 x12_y15 x00_y16 x01_y16 x02_y16 x03_y16
    x04_y16 x05_y16 x12_y16 x00_y17 x01_y17 x02_y17 x03_y17

3. Unchecked
============

These 117 windows of the final layout were not run through the deck. The
later seeds drew few new windows (1 of 47 for seed 202), so the draws are
not uniform over the die, and more seeds would add less and less. The
placement of a clip on the grid rests on its shapes, not on a window list
from the check, which gives none; ``drc_windows.py`` stops on a clip that
lies outside the die given (a 12 x 20 um die was refused). The SRAM macros
are black boxes with no layout, taken as their LEF pins.
