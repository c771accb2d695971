.. ============================================================================
.. test_nets.rst            scan_en and test_mode trees at every stage
.. ============================================================================

==========================================
scan_en and test_mode trees at every stage
==========================================

1. Change
=========

The functional constraints hold scan_en and test_mode by case analysis, so
the timer gives their nets no slew and repair leaves them alone. Until
a0d934a only the route stage repaired them, with the case analysis lifted
(run record *Slew on the scan_en tree after routing*). Now every stage that repairs slew and capacitance
lifts the case analysis of the two ports first and sets it again after:
placement (where ``repair_design`` builds the scan_en tree), the tree
stage, the shift stage and the route stage. Each writes
``reports/test_nets_STAGE.rpt`` with the misses that the timer finds on
the nets of the two trees, and in the whole design, before and after its
repair.

2. What each stage finds
========================

The reports of the closure build are collected in the following table
(pins over the 200 ps data limit of the SDC, and over a capacitance or
fanout limit).

============  ======  ==========  =========  ========  ========  ========
Stage         Step    Test nets   Test slew  All slew  Test cap  All cap
============  ======  ==========  =========  ========  ========  ========
placement     before         234          0       157         0         0
placement     after          234          0         0         0         0
tree          before         234          0        56         0         0
tree          after          234          0         0         0         0
shift         before         234         12        12         0         0
shift         after          235          0         0         0         0
route         before         235          0         0         0         0
route         after          236          0         0         0         0
============  ======  ==========  =========  ========  ========  ========

No fanout limit binds (neither Liberty nor the SDC sets one). The placement
and tree stages repair on placement estimates, on which the test trees meet
the limit. The shift stage now works on global routes (run record *Hold buffers
by cause, scan order and delay cells*, section 7), and there 12 pins under one scan_en buffer read 217 ps; a
session that reopened the tree stage's database read them at 232 ps on the
placement estimate, while the tree stage's own session, after its repair,
had read none. The shift stage repairs them with one buffer, and the route
stage finds no miss on the test nets.

3. Unchecked
============

The tree stage's own session and a fresh session on its database disagree
on these 12 pins; the cause in the parasitic estimate was not found. The
shift stage's check on global routes covers it.
