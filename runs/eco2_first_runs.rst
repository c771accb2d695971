.. ============================================================================
.. eco2_first_runs.rst      First runs of the revision 1.4 change
.. ============================================================================

=====================================
First runs of the revision 1.4 change
=====================================

The first runs of the change stage on ``sod_lp``'s routed database (route
DEF sha256 2aeaf56f...) failed in three places before the stage of commit
de4aab0 passed them. Each is given below with the lines of its report, the
cause and the fix.

1. Held layers
==============

The first configuration held M1, V4 and every layer from M5 to M9, as if the change
routed in M2 to M4 alone. Its frozen check (``signoff run
signoff/sod_eco2.toml --only frozen``, on the stage of commit c872c5a)
failed on three layers::

    FAIL  frozen       15 of 18 items passed, 58 s
            fail layer/M1: 21 changes: _01472_ (VIA12 new at 34.803 90.099), ...
            fail layer/V4: 5 changes: _01473_ (VIA45 new at 34.716 90.06), ...,
                 _19593_ (VIA45 new at 39.42 112.956), ...
            fail layer/M5: 5 changes: (the same five vias)

Every via onto a spare's pin is a VIA12, whose landing is drawn on M1, so
M1 changes with any rewired spare. The ID read net ``_19593_`` ran on M5 in
``sod_lp``, and the router had been given M2 to M5, so it used VIA45 there
and on four other nets. Since the ID read net must be rerouted and its old
M5 wire then goes, M5 and V4 change whatever layers the new wires take. The
frame now holds V5, M6, V6, M7, V7, M8, V8 and M9, and the next frozen check
passed all 15 items with 0 changes on each held layer, 0 cells added,
removed, resized or moved and 24 nets rerouted (DR-43).

2. Equivalence hints
====================

The first equivalence run of the changed netlist against the patched RTL
took its hints from the low-power synthesis, from which the layout comes.
After 11 minutes it ended::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

with 5,003 differing points named at the SRAM inputs, far from the change.
With the hints of the patched copy's own synthesis (``make eco2-synth``),
the same netlist was EQUIVALENT in 8 seconds, and the netlist against the
low-power RTL was refused at ``ahb_hrdata[0]``. The rule in tools/ now
takes those hints.

3. Abstract
===========

The first views of the revision gave a LEF that differed from
``views/sod_top.lef`` from line 13 on: the PIN entries of VDD and VSS came
first, where the released abstract has them last. The database was read
back from the spliced DEF, whose PINS section lists the supply pins first,
and the abstract writer follows the database's order. The final session now
reads a copy of the DEF with the supply pins moved to the end, and the LEF
then equalled ``views/sod_top.lef`` byte for byte (DR-44). The spliced DEF
itself is left as the stage wrote it.
