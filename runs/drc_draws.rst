.. ============================================================================
.. drc_draws.rst            DRC windows drawn on the final layout
.. ============================================================================

=====================================
DRC windows drawn on the final layout
=====================================

1. Draws
========

Sign-off's drc check runs the kit's deck on 47 of the die's 234 windows a
run, drawn at random; ``--seed`` draws others. On the final layout (route
DEF sha256 e2d34b2f..., built by the flow of commit 06c2473) the whole
sign-off (run ``record2``, default draw) and four more draws ran, each with
its own --out::

    signoff run signoff/sod.toml --only drc --seed 11 --out build/signoff/drc_seed11

``scripts/drc_windows.py`` tells the windows apart by the centre of the
shapes that each clip holds, and counts them over the runs::

    $PYTHON_EXE scripts/drc_windows.py build/signoff/record2 build/signoff/drc_seed11 ...

The draws are listed in the following table.

=========  =======  =======  ===========  ==============  ======================
Run        Seed     Windows  New windows  Distinct so far  Markers in stock rules
=========  =======  =======  ===========  ==============  ======================
record2    default       47           47               47  38,569
drc_seed11 11            47           29               76  39,124
drc_seed12 12            47           14               90  40,324
drc_seed13 13            47            6               96  39,004
drc_seed14 14            47            5              101  40,326
=========  =======  =======  ===========  ==============  ======================

Every draw passed: no marker outside the 14 or 15 rules that stock blocks
break too, which the check does not judge.

2. Unchecked
============

The five draws covered 101 of the 234 windows; the other 133 windows of
the final layout were not run through the deck. The later seeds drew few
new windows (5 of 47 for seed 14), so the draws are not independent of one
another, and more seeds would add less and less. The SRAM macros are black
boxes with no layout, taken as their LEF pins.
