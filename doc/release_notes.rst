.. ============================================================================
.. release_notes.rst        Contents and status of release 1.0
.. ============================================================================

============================
Chautauqua-SOD release notes
============================

1. Release 1.0
==============

Release 1.0 closes Chautauqua-SOD, the static-object detector pixel pipeline
of the transit-surveillance SoC, on ASAP7 at 1.04 GHz. The block is the level
``sod`` with top module ``sod_top``, one flat level with eleven
fakeram_256x64 macros. Its two line stores are rebanked onto ten of these
macros from the withdrawn 2048x39 macro, with the latency and throughput of
the original banking, and the eleventh holds the tile statistics.

The release is the commit on which a clean ``make signoff`` gives SIGNOFF
PASS with all checks of the project passing. The fields of that run are
filled in after it, as the following table shows. Until then, the figures
of this document come from ``make signoff`` on a clean build of commit
a0d934a, the reference run.

=====================  ===================================  ===================
Field                  Reference run                        Release run
=====================  ===================================  ===================
Commit                 a0d934a                              *to be filled*
Sign-off verdict       SIGNOFF PASS, 29 checks passed,      *to be filled*
                       none open
Sign-off version       1.6d                                 *to be filled*
Project checks         floorplan, layout, scan shift and    *to be filled*
                       reset X check passed
Views manifest         not written                          *to be filled*
=====================  ===================================  ===================

2. Contents
===========

The release contains the parts listed in the following table. Build results
(netlists, databases, GDS, parasitics, views and logs) are made under
``build/`` and are not part of the repository.

==================  ======================  ==================================
Part                Location                Content
==================  ======================  ==================================
RTL                 rtl/                    19 hand-written Verilog modules,
                                            one module per file, with
                                            wrappers for the SRAM, the clock
                                            gate and the synchronizer
Reference model     model/, tests/          model of the specification, its
                                            self-test and the generated test
                                            cases
Testbench           tb/                     self-checking top-level
                                            testbench with twelve runs
Constraints         constraints/            functional mode, shift mode and
                                            the common file that both read
Flow                flow/, tools/,          kit derivation, synthesis,
                    Makefile                floorplan and pins, power grid,
                                            scan, placement, clock trees,
                                            routing, GDS merge and views
Sign-off            signoff/, design.json   configuration of the level, its
                                            locked limits and the planted
                                            faults file
Project checks      scripts/, tests/        floorplan and scan plan,
                                            utilization, SLVT share, clock
                                            report, scan shift, bump feed,
                                            and the faulty inputs that each
                                            check must refuse
CI                  .ci/                    entry point of continuous
                                            integration, ``make ci``
Documents           doc/, runs/, README     specification, interface, design
                                            review, verification, integration
                                            notes, these notes, and a record
                                            of each run that decided something
==================  ======================  ==================================

The documents are Chautauqua-SOD block specification, Chautauqua-SOD
interface, Chautauqua-SOD design review, Chautauqua-SOD verification,
Chautauqua-SOD integration notes and these notes. The tools that run each
step and their versions are given in Chautauqua-SOD tools, under ``tools/``.

3. Rebuilding
=============

A rebuild needs the installed tools named in Chautauqua-SOD tools, the
sign-off command, OpenROAD and KLayout, Verilator, Tcl and Python 3. The
ASAP7 platform of OpenROAD-flow-scripts is found under ``$FLOW_HOME``, from
which the build derives its own kit in ``build/kit`` without the withdrawn
macro. The layout stages run six threads on cores 0 to 5 by default, and
FLOW_CPUS and FLOW_THREADS on the make command line change that.

The make targets of a rebuild are listed in the following table.

==================  ==========================================================
Command             Result
==================  ==========================================================
``make``            kit, synthesis, every layout stage, the GDS and the
                    views, in ``build/sod``
``make signoff``    removes ``build/sod``, rebuilds it up to the GDS, runs the
                    whole sign-off into ``build/signoff/sod``, then the
                    floorplan, layout, scan shift and reset checks, and fails
                    if any of them fails
``make views``      the hand-off views of the routed layout, in
                    ``build/sod/views``
``make ci``         the checks of continuous integration
``make bench``      the twelve testbench runs
==================  ==========================================================

A release build runs ``make signoff`` and then ``make views`` in the same
tree, because ``make signoff`` builds no views. A clean build of commit
9f1ee9c to the GDS took 9.5 minutes on six pinned threads (run record Whole
sign-off of the frozen RTL).

4. Changes after the reference run
==================================

The commits from a0d934a to 4386d85 change no RTL. They are listed in the
following table, with a row for the commits that follow up to the release.

=========  ===================================================================
Commit     Change
=========  ===================================================================
b672399    README and run record of the reference run
11eb4e1    limits with a cell ceiling of 51,000 and a die area goal of
           23,300 um2, and the faults file included in the configuration
09366b0    hand-off view rules in a make include of their own
4386d85    transition limits of 200 ps on data paths and 60 ps on clock paths
later      *to be filled from the log up to the release commit*
=========  ===================================================================

5. Closed
=========

The work closed for this release is listed in the following table.

=====================  =======================================================
Item                   Evidence
=====================  =======================================================
Specification          Chautauqua-SOD block specification and Chautauqua-SOD
                       interface, from which the testbench and the model were
                       written
Review findings        22 findings (DR-1 to DR-12 and R-1 to R-10), each with
                       its fix and a covering test or run (Chautauqua-SOD
                       design review)
RTL                    frozen from commit 9f1ee9c, with one change since for a
                       failing test (commit 8e0a147, R-10)
Testbench              twelve runs pass in Verilator and in the four-state
                       simulator (Chautauqua-SOD verification, section 6)
Whole sign-off         SIGNOFF PASS with 29 checks on the reference run
Targets                met on the reference run (README, Targets and results)
Project checks         floorplan and scan plan, utilization, SLVT share,
                       port-register skew, scan shift and reset X pass on the
                       reference run. The floorplan, layout and scan shift
                       checks each have a test target that shows them
                       refusing a faulty input.
Withdrawn macro        synthesis stops with an error naming fakeram7_2048x39
                       (``make test-withdrawn-macro``, in CI)
Equivalence            the placed netlist is proved equal to the RTL in CI
=====================  =======================================================

6. Figures
==========

The main figures of the reference run are listed in the following table,
with a column for the release run. Slews are given against the limits in
force in each build.

==================================  ====================  ====================
Figure                              Reference run         Release run
==================================  ====================  ====================
Setup slack, func, SS               +27.9 ps              *to be filled*
Hold slack, func, FF                +7.2 ps               *to be filled*
Hold slack, shift, FF               +6.0 ps               *to be filled*
core_clk insertion, SS              277.0 ps              *to be filled*
core_clk insertion, TT              207.1 ps              *to be filled*
core_clk insertion, FF              167.1 ps              *to be filled*
hclk insertion, SS                  119.7 ps              *to be filled*
Port-register spread, SS            17.7 ps               *to be filled*
Worst data transition, SS           173 ps (320 ps)       *to be filled*
                                                          (200 ps)
Worst clock-pin transition          26.2 ps at TT         *to be filled*
                                    (60 ps)               (60 ps)
Placed cells                        25,488                *to be filled*
Spare cells                         none                  *to be filled*
Hold buffers                        2,117                 *to be filled*
Utilization                         54.37%                *to be filled*
SLVT share                          4.34%                 *to be filled*
Power at TT                         81.9 mW               *to be filled*
SRAM power (estimate)               65.4 mW               *to be filled*
Static drop, VDD                    1.12%                 *to be filled*
Static drop, VSS                    1.09%                 *to be filled*
Line coverage                       100%                  *to be filled*
Branch coverage                     453 of 454            *to be filled*
Mutants caught, all and control     30 of 30, 18 of 20    *to be filled*
Throughput                          1.0 pixel per cycle   *to be filled*
State and class latency             13 and 18 cycles      *to be filled*
==================================  ====================  ====================

7. Open items
=============

The following items are open for the release run itself.

=============================  ===============================================
Item                           State
=============================  ===============================================
Clock-pin transitions          The reference run had no clock-path limit, and
                               sign-off read the clock pins at TT only. The
                               release constraints set 60 ps, which must be
                               measured at each corner and mode on the final
                               layout, with ``make signoff`` failing where a
                               pin is over.
Hand-off views                 The views of the release and their manifest
                               come from ``make views`` after the release run
                               (Chautauqua-SOD integration notes, section 8).
=============================  ===============================================

The known limitations below stay after the release. Each is recorded where
the table says.

=============================  ===============================================
Limitation                     Record
=============================  ===============================================
Two control mutants survive    line_write_queue.v:46 and class_output.v:42.
                               No legal port sequence reaches them, and the
                               bars pass (Chautauqua-SOD verification,
                               section 7).
Cell count                     25,488 placed cells against the first estimate
                               of 47,000, with LT_MODES = 3 (Chautauqua-SOD
                               block specification, section 15).
Hold buffers                   2,117 against the plan's budget of about 800,
                               most on input ports and scan-in paths, none at
                               an SRAM input (README, Status).
Scan chain length              up to 450 flops against the first plan's 400
                               (Chautauqua-SOD design review, R-6).
SRAM views                     typical corner only, so SRAM path figures and
                               SRAM power are estimates. The GDS holds the
                               SRAM as an empty cell with the LEF's outline
                               and pins.
DRC coverage                   the deck ran on 47 of the die's 234 windows.
                               Two more draws on the layout of 9f1ee9c were
                               clean, and the rest of the die is unchecked.
LVS                            ASAP7 has no LVS deck. The metal was traced to
                               the cell pins, and no device was extracted.
Equivalence with the RTL       59 of 19,973 compare points rest on 64 random
                               runs of 20,000 cycles rather than a proof.
Test modes                     the command does not search the crossings of
                               the shift mode, and capture (scan_en = 0 with
                               test_mode = 1) is not a sign-off mode.
Repair in the test mode        the placement and clock-tree stages repair
                               under the functional case analysis, and only
                               the route stage frees the test ports (run
                               record Slew on the scan_en tree after routing).
Timing views                   exceptions with -through or -to are not
                               carried into the Liberty views
                               (Chautauqua-SOD integration notes, section 9.4).
Testbench gaps                 the cases of Chautauqua-SOD verification,
                               section 8, among them full-size frames,
                               LT_MODES = 2 and scan shift in the testbench.
Branch coverage                one branch (mog_update.v:103) is not covered
                               in the reference run.
Power feed                     the bump feed is the integration assumption,
                               not a measured SoC grid. Current density is
                               not judged, because ASAP7 gives no limit.
=============================  ===============================================
