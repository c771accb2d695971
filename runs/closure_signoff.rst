.. ============================================================================
.. closure_signoff.rst      Sign-off runs of the closure layouts
.. ============================================================================

====================================
Sign-off runs of the closure layouts
====================================

1. Limits
=========

The locked limits now hold a cell ceiling of 51,000 (twice the corrected
planned size of 25,500 placed cells) and a goal of at most 23,300 um2 of die
area, the freeze outline of 179.71 by 129.60 um. The floorplan stage keeps
that outline by default, whatever later synthesis runs give
(``OUTLINE_FROM=freeze``), so the goal holds: 23,291 um2 in every run below.
No logic was added or cut to move the cell count.

2. Runs
=======

Each closure layout went through the whole sign-off (``signoff run
signoff/sod.toml``, each with its own --out). The runs are listed in the
following table.

==============  =======  ========================================  ======  =====  ======  =======
Run             Flow at  Change                                    Setup   Hold   Cells   Verdict
==============  =======  ========================================  ======  =====  ======  =======
try1            5255176  spares, SDC transition limits, test nets  +56.0   +7.7   26,586  FAIL
                         at every stage, clock input buffers
try2            99d528e  chains along the tree, delay cells,       +23.6   +2.9   25,341  FAIL
                         SRAM branch by hand
try3            9bb43ad  SRAM leaves locked at the clock pins      +23.3   +3.2   25,542  FAIL
try4            6c0596a  shift-mode port hold on global routes     +53.1   +8.7   25,269  FAIL
try5, record    d8bc64a  test nets checked in the shift stage      +50.0   +8.7   25,280  FAIL, PASS
try6, record2   06c2473  route-stage hold repaired to zero         +48.9   +6.6   24,777  PASS
==============  =======  ========================================  ======  =====  ======  =======

Setup is the worst at SS and hold the worst at FF, in ps, over both modes.
Every FAIL above was the ``record`` check alone, whose figures still came
from a0d934a. The project's own checks found more: the layout of try2
failed the clock-pin slew check (88 ps at the SRAM branch leaves, run record *SDC
transition limits on data and clock paths*), and try2 and try3 held scan-in paths of the shift
mode by under 3.3 ps at FF. Commit 9bb43ad raised the shift-stage margin to
30 ps on the belief that routing had resized those paths; try3 showed no
gain, and the cause was the placement estimate of the scan-in wires
(run record *Hold buffers by cause, scan order and delay cells*, section 7), which 6c0596a fixed, with the margin back
at 20 ps. The run ``record`` on the layout of d8bc64a
wrote runs/signoff.csv (SIGNOFF PASS, 30 checks), and ``record2`` wrote it
again from the final layout.

3. Unchecked
============

The runs of the table were made on build/sod as each flow state was
committed; only the last layout was rebuilt from a clean checkout, by the
release run.
