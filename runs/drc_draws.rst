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
sign-off (run ``record2``, default draw) and eight more draws ran, each
with its own --out. Seeds 11 to 14 ran on the layout of ``record2``, and
seeds 101 to 404 on that of the release run (commit dbbc87b), whose route
DEF is the same::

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
seed101    101           47            5              106  40,220
seed202    202           47            5              111  38,584
seed303    303           47            3              114  39,154
seed404    404           47            3              117  39,639
=========  =======  =======  ===========  ==============  ======================

Every draw passed: no marker outside the 14 or 15 rules that stock blocks
break too, which the check does not judge.

2. Unchecked
============

The nine draws covered 117 of the 234 windows; the other 117 windows of
the final layout were not run through the deck. The later seeds drew few
new windows (3 of 47 for seeds 303 and 404), so the draws are not uniform
over the die, and more seeds would add less and less. The release run's
own draw is the default one, the same windows as ``record2``. The SRAM macros are black
boxes with no layout, taken as their LEF pins.
