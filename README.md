# Chautauqua-SOD

Chautauqua-SOD is the static-object detector pixel pipeline of a
transit-surveillance SoC, on ASAP7 at 1.04 GHz (core_clk 961.5 ps), with a
second speed grade at 1.10 GHz (909.0 ps). It takes
one pixel a cycle, updates a long-term (three modes) and a short-term (two
modes) Gaussian mixture background from a 128-bit state word per pixel,
counts persistence, and returns the updated word. Two line stores of five
fakeram_256x64 banks each feed a 3x3 Sobel compare on the frame and on the
long-term mean. The block sends a class byte per pixel and one statistics word
per 16x16 tile, and takes its settings over AHB-Lite on hclk (400 MHz). It is
one flat level, `sod`, with top module `sod_top` and eleven fakeram_256x64
macros. Revision 1.1 is the level `sod_eco1` and the 1.10 GHz grade the level
`sod_1g10`.

![Routed layout of release 1.0, 179.7 x 129.6 um](runs/layout.png)

The two rows of five line-store banks lie against the north and south
edges, the tile macro stands in its own column at the east end, and the
mixture pipeline fills the west region.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the test plan in
[doc/verification.rst](doc/verification.rst).

## Release 1.2

Release 1.2 adds a second speed grade, level `sod_1g10`, which runs core_clk
at 1.10 GHz (909.0 ps) for SoC parts with seventeen 1080p30 cameras
([doc/plan.rst](doc/plan.rst) section 18,
[doc/interface.rst](doc/interface.rst) section 1.1). It is a new build,
synthesis to GDS, of revision 1.1's function from the patched copy of the
sources, with the same ports, registers and ID (0x50D0_0002). It drops into
1.0's place: same die, pins, pin order, macro placement and power grid, and
an abstract equal to 1.0's. The port budgets stay in ps, as the far sides of
the interfaces do not speed up with the block. Releases 1.0 and 1.1 are built
as before and give the same route DEFs.

Release 1.2 is commit 7611ba1. `make signoff` in a clean clone of it
rebuilt release 1.0, revision 1.1 and the grade, ran `signoff run --release`
on each level and every project check on each layout, in 35 minutes 9
seconds: **SIGNOFF PASS** at all three levels with the release bars (sod 31
checks passed, sod_eco1 32 with frozen judged, sod_1g10 31, lock passing at
each), with every project check passing on all three layouts. The route DEFs of 1.0 and 1.1 equal their release builds
(sha256 e2d34b2f... and 11f91214...), and the grade's equals that of the
work-tree build of d677654 (f7756557...); the two builds' views agree but
for the GDS, whose writer dates its records. Later commits change only
documents and a CI test. The figures below come from that
run unless a row names another.

![Routed layout of the 1.10 GHz grade, 179.7 x 129.6 um](runs/layout_1g10.png)

| Target | 1.04 GHz (sod, sod_eco1) | 1.10 GHz limit | Measured (sod_1g10) | Source |
|---|---|---|---|---|
| core_clk period | 961.5 ps | 909.0 ps | setup +25.1 ps at SS (TT +83.7, FF +118.7) | sign-off slack |
| Setup uncertainty | 28.85 ps | 27.27 ps | in the SDC | sign-off sdc |
| Hold, func and shift | 8 ps uncertainty | 8 ps uncertainty | +8.0 ps at FF (1.0: +6.6) | sign-off slack |
| Port budgets | state 625, luma 430, class and tile 385 ps, AHB 1.25 ns | the same | in the SDC; in.state +25.1 ps, in.stream +119.1 ps at SS | sign-off slack, run records |
| Port-register spread | 30 ps | 30 ps | core_clk 6.6 ps SS, 4.1 ps FF; hclk 2.2 and 2.0 ps | `make check-clocks` |
| Clock-pin transition | 60 ps | 60 ps | 49.6 ps SS, 35.5 ps TT, 32.4 ps FF, both modes | `make check-clock-slew` |
| Pixel rate | 1.04 Gpix/s | 1.10 Gpix/s | 1.100 Gpix/s, 1 pixel a cycle | bench sustained, sign-off goals |
| Latency, state and class | 14 and 20 cycles | the same | 13 and 18 cycles | bench sustained |
| SLVT share | 28% | 28% | 6.0% (1.0: 3.47%) | `make check-vt-share` |
| Utilization | 54 +/- 2% | the same | 54.44% | `make check-utilization` |
| Outline | 179.71 x 129.60 um | the same | the same; LEF equal to views/sod_top.lef | sign-off goals, rebuilt |
| Spare cells | about 1% | about 1% | 264 in 24 groups, 1.03% | `make check-spares` |
| Static IR drop | 3% per rail | 3% per rail | 1.15% (8.1 mV) | sign-off ir |
| SRAM power | 3.0 mW a macro | 3.18 mW a macro | 86.3 mW in all (1.0: 81.6 mW) | sign-off power |
| Cells | ceiling 51,000 | the same | 25,534 placed, 21,850 after synthesis | sign-off placement, size |
| DRC, LVS, routing | clean | clean | 0 markers judged, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Function | | revision 1.1's | bench 12/12 and gatesim at 0.909 ns, netlist equal to the patched RTL | sign-off bench, gatesim, equiv |
| Coverage, mutants | 90%; 85% and 70% | the same | 100% lines, 99.8% branches; 100% and 90% | sign-off coverage, mutants |
| Scan, reset | each chain shifts; no X after reset | the same | 16 chains, 0 mismatches; none unknown at 0.909 ns | `make scan-sim`, `make reset-xcheck` |

How the grade was closed. Synthesis at 909.0 ps with LVT first and SLVT
where the period needs it rebuilt the deep register paths, so that the
gradient path that the plan put at zero ended at +58.0 ps with nine of its
22 cells in SLVT, and the worst register path is a mean update at +36.5 ps
(run record [Threshold assignment of the 1.10 GHz grade](runs/grade_vt.rst)).
The first route gave +12.1 ps on the state input path, as the plan expected
for its clock side (run record
[First placement of the 1.10 GHz grade](runs/grade_first_placement.rst)).
Its cause on this layout lay in hold padding: the shift hold stage padded
every port path at a 20 ps margin, and two of its buffers sat on the
state_out_tready fan-out. The grade pads only the scan inputs and reset pins
in shift, lets functional hold repair pad only paths that keep 20 ps of
setup, takes back tree-stage hold buffers that the global routes no longer
need, and repairs hold to 5 ps on global routes. Two forms of a later clock
for the skid registers, the plan's clock-side fix, were tried and lost
slack, because the shortest tready paths end on the same registers (run
record [State input path of the 1.10 GHz grade](runs/grade_instate.rst)).
Building the grade also found that the pin placer had moved 447 of 520 pins
for the grade's netlist (the grade now takes them from 1.0's abstract), that
setup repair had taken two AHB port buffers into a rebuffered tree, and that
repeaters placed after the tree had raised its skew to 38 ps; each has its
fix in the grade's settings, `flow/sod_1g10_settings.tcl`, and a row in the
review table (DR-22 to DR-26). Release 1.0's values of every setting are the
defaults in `flow/stage.tcl`.

The grade's views (`make grade-views`, under `build/sod_1g10/views`) are
those of 1.0 and 1.1, with timing models at SS, TT and FF committed in
`views/1g10/` and SDC files of each mode written from the routed layout,
which name every reference pin and source nothing.

Open and noted for 1.2: the plan's clock-side fix of the state input path is
not in the grade (tried twice, see its run record), and the path keeps its
15 ps of skew and 35 ps of derate; hold at FF rests on the typical-only SRAM
view for SRAM paths; the shift hold stage of releases 1.0 and 1.1 still pads
their functional ports, which is left as released; every item open for 1.1
and 1.0 below stays open.

## Release 1.1

Revision 1.1 (level `sod_eco1`) adds the firmware option occlusion_hold
(PERSISTENCE bit 12), which holds the persistence count of a pixel that
matches no mode of either mixture, and the ID 0x50D0_0002
([doc/plan.rst](doc/plan.rst) section 17,
[doc/interface.rst](doc/interface.rst) section 3.1). It is a functional ECO
on the routed database of release 1.0, which stays as it is and is still
built by `make`.

Release 1.1 is commit 3a5bc62. `make signoff` in a clean clone of it rebuilt
release 1.0, then the revision: the patched copy of the sources
(`eco/sod_eco1.patch` on the 1.0 RTL, model, cases and testbench), its
synthesis, the change stage on the 1.0 routed database, the GDS, the
equivalence of the revision's netlist with the patched RTL and the views. It
ran `signoff run --release` on both levels and every project check on both
layouts, in 18 minutes 44 seconds: **SIGNOFF PASS** at both levels with the
release bars (sod 30 checks passed, sod_eco1 31; frozen judged and passing
for sod_eco1; lock not applicable in the clone, which lies outside the
folder that holds the locked limits, and passing in the work tree), with
every project check passing on both layouts. The same run on commit a68076f
gave the same verdicts and figures. The revision's route DEF equals that of
the change stage's earlier runs (sha256 11f91214...), and release 1.0's
equals the release build's (e2d34b2f...). Only documents have changed since
3a5bc62. The figures below come from that run unless a row
names another.

![Revision 1.1 on the 1.0 layout: new cells in red, spares used in blue](runs/layout_eco1.png)

How the change was made: the change stage (`flow/eco1.tcl`, `make eco`)
finds every cell and net by name pattern and connectivity. The four new
register bits are scan flops that copy the next-state cells of their sibling
bit 92 (decay_q[3] for the staging register), placed in fill near their
loads, clocked from the sibling's clock leaf and stitched after it in its
chain (chain 3 now holds 433 flops, chains 14 and 15 hold 133). Only the
persistence logic's loads of the decay bits move to the gated bits. The decay
gate, the hit test and the ID bits take ten spare gates from four groups; the
read-back of bit 12 and the copied next-state cells are new cells. The
touched nets were routed again in place. The run record
[Revision 1.1 change on the 1.0 layout](runs/eco1_change.rst) lists each
cell, spare and rerouted net and the slack of the touched paths before and
after.

| Target | Limit | Measured (1.1) | Source |
|---|---|---|---|
| core_clk period | 961.5 ps (1.04 GHz) | setup slack +48.7 ps at SS (1.0: +48.9) | sign-off slack |
| Hold, func and shift | not negative; 1.0's +6.6 ps kept | +6.6 ps at FF | sign-off slack |
| Persistence path | met | +198.6 ps at SS (1.0: +261.1), option bit to class code +85.0 ps | run record, section 4 |
| Option and ID paths, hold | met | +16.6 ps (option bits), +39.8 ps (ID bits) at FF | run record, section 4 |
| Port-register spread | 30 ps | core_clk 3.5 ps SS, 5.4 ps FF; hclk 2.6 ps SS, 2.2 ps FF | `make check-clocks`, run record section 5 |
| Cells moved, removed | 0 (goal) | 0, 0 | sign-off frozen, goals |
| Cells added | recorded | 11 (4 flops, 7 gates) and 10 spares used | sign-off frozen, run record |
| Nets rerouted | recorded | 69: 21 new, 38 touched, 10 neighbours moved | sign-off frozen, run record |
| Ports, pins, pin order, outline, clock tree | unchanged | unchanged, the four new flops excepted from the clock tree | sign-off frozen |
| Equivalence | revision netlist equal to the patched RTL | proved by the equivalence check, refused against the 1.0 RTL | `make eco-equivalence`, `make test-eco-equivalence` |
| Occlusion case | holds at option 1, decays at 0 | passes on 1.1, fails on 1.0 | registers run, `make test-occlusion-on-1.0` |
| Throughput, latencies | 1 pixel a cycle, 14 and 20 cycles | 1.0, 13, 18 | bench sustained |
| Coverage | 90% lines and branches | 100% lines (778), 99.8% branches (457 of 458) | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 90% | sign-off mutants |
| Utilization, die | 54 +/- 2%, 23,300 um2 | 54.21%, 23,291 um2 | `make check-utilization`, sign-off goals |
| Static IR drop | 3% per rail | 1.09% | sign-off ir |
| DRC, LVS, routing | clean | clean, 0 router violations | sign-off drc, lvs, routing |
| Scan | 16 chains, each shifts | 16 chains, 0 mismatches | `make scan-sim` |
| Power | | 81.6 mW | sign-off power |

The views of the revision (`make views-eco1`, under `build/sod_eco1/views`)
are committed in `views/rev1.1/` beside those of 1.0; the LEF equals 1.0's.
Two builds of the revision (the work tree and the clean clone) gave the same
manifest but for the GDS, whose writer dates its records.
[doc/release_notes.rst](doc/release_notes.rst) and
[doc/integration.rst](doc/integration.rst) give what firmware and the SoC
see change.

Open and noted for 1.1: the two control mutants of 1.0 still survive; the
option path from the active set to the decay gate runs about 31 um to the
spare group and is the lowest of the touched paths (+85.0 ps at SS); the
scan chains changed length, so test patterns must be made again; every item
open for 1.0 below stays open.

## Release 1.0

Release 1.0 is commit dbbc87b. `make signoff` on a clean build of that
commit rebuilt the level from synthesis to GDS and the hand-off views, ran
`signoff run signoff/sod.toml --release` and every project check, and gave
**SIGNOFF PASS** (31 checks passed; frozen, antenna and levels not
applicable) with every project check passing. Every figure below comes from
that run unless its row names another. SS is 0.63 V and 100 C, FF 0.77 V
and 25 C, with 5% OCV on cells and nets. Only documents have changed since
that commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk period | 961.5 ps (1.04 GHz) | setup slack +48.9 ps at SS (TT +118.6, FF +151.7) | sign-off slack |
| hclk period | 2.5 ns | met | sign-off slack |
| Hold, func | not negative, 8 ps uncertainty | +6.6 ps at FF (SS +23.5, TT +13.5) | sign-off slack |
| Shift mode, 100 MHz | setup and hold met | setup +5.02 ns, hold +6.6 ps at FF | sign-off slack |
| Port budgets | state 625 ps, luma 430 ps, class and tile 385 ps, AHB 1.25 ns | in the SDC, met at every corner | sign-off sdc, slack |
| Port-register skew | 30 ps | 3.5 ps at SS, 5.4 ps at FF (sign-off: 4.1 ps) | `make check-clocks`, sign-off clocks |
| Clock insertion, core_clk | | 278.1 ps at SS, 159.4 ps at FF | `make check-clocks` |
| Data transition | 200 ps (SDC) | 152 ps at SS | sign-off electrical |
| Clock-pin transition | 60 ps (SDC, every corner); 60 ps at TT (sign-off) | 49.7 ps SS, 33.1 ps TT, 29.2 ps FF; 27.9 ps at register pins at TT | `make check-clock-slew`, sign-off clocks |
| Throughput | 1 pixel a cycle, 1.04 Gpix/s | 1.0 pixel a cycle on every line, 1.040 Gpix/s | bench sustained, sign-off goals |
| State latency | 14 cycles | 13 cycles | bench sustained |
| Class latency | 20 cycles | 18 cycles | bench sustained |
| SLVT share | at most 28% of instances | 3.47% | `make check-vt-share` |
| Utilization | 54 +/- 2% | 54.20% | `make check-utilization` |
| die_area_um2 | at most 23,300 um2 (goal) | 23,291 um2 (179.71 x 129.60 um) | sign-off placement, goals |
| Cells | planned 25,500, ceiling 51,000 | 24,777 placed, 21,711 after synthesis | sign-off placement, size |
| Spare cells | about 1% | 264 in 24 groups, 1.07% | `make check-spares` |
| Hold buffers | about 800 (plan) | 386, 29.7 um2 | run record [Hold buffers by cause, scan order and delay cells](runs/hold_buffers.rst) |
| Layers | signals M1 to M7, power on M8 and M9 | met | sign-off routing, `make check-floorplan` |
| Static IR drop | 3% per rail | 1.09% (7.6 mV) | sign-off ir |
| DRC, LVS, routing | clean | 0 markers judged, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Scan | 16 chains, each shifts | 16 chains, 0 mismatches | `make scan-sim` |
| Reset X check | no control output unknown after reset | none | `make reset-xcheck` |
| Coverage | 90% lines and branches | 100% lines, 99.8% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 90% | sign-off mutants |
| Power | | 81.6 mW, 65.4 mW of it SRAMs (estimate) | sign-off power |

The SRAM view has a typical corner only, so the figures of the SRAM paths and
the SRAM power are estimates. The drc check samples 47 of the die's 234
windows a run; with eight further seeds on the same layout (route DEF equal
to the release build's), 117 windows were run through the deck, all clean
(run record [DRC windows drawn on the final layout](runs/drc_draws.rst)). The rest of the die was not checked.

The hand-off views (`make views`, under `build/sod/views`) are the abstract
LEF with the M8 and M9 supply pins, timing models at SS, TT and FF written
one corner a session from constraints without port drive and load, the
netlist with and without physical cells, SPEF, DEF, GDS, the SDC of each
mode, a scan description and a SHA-256 manifest. The LEF and the three
models are committed in `views/` and the sign-off's rebuilt check holds
them to the build. The models leave out exceptions given with `-to` (the
scan_out bounds and the clock-crossing bounds), and the SDC copies source
the sign-off command's helper for the budget reference;
[doc/integration.rst](doc/integration.rst) gives what the top must do about
both. [doc/release_notes.rst](doc/release_notes.rst) lists what the release
contains and leaves open, and [doc/closure_record.rst](doc/closure_record.rst)
puts the three known risks on record with figures of the final layout.

## Status

Release 1.2 (the 1.10 GHz grade, `sod_1g10`) and release 1.1 (revision
`sod_eco1`) are closed as given in their sections above; the status below
is that of release 1.0, which both keep.

The RTL is frozen from commit 9f1ee9c. One change has come since, for a
failing test from a review of the RTL (commit 8e0a147, review table R-10).
The closure work changed no RTL.

Closed: the specification, interface and review table; the reference
model, the RTL and the testbench; the whole sign-off at the targets with the
release bars; spare cells; the transition limits, with the clock-pin slew
check run in both modes at every corner; the test nets repaired at every
stage (run record [scan_en and test_mode trees at every stage](runs/test_nets.rst)); the hold buffers counted by cause and cut from
2,117 to 386 (run record [Hold buffers by cause, scan order and delay cells](runs/hold_buffers.rst)); the worst paths by group on record
(run record [Worst paths of the final layout](runs/worst_paths.rst)); the hand-off views with their manifest; the integration
notes; a planted fault for each own check in the sign-off configuration.

Open and noted:

- The SRAM clock offsets at FF reach -3 to +37 ps against the plan's 50 ps,
  so 138 hold buffers sit at SRAM inputs (run record [Hold buffers by cause, scan order and delay cells](runs/hold_buffers.rst), section 7).
- Two mutants survive in control logic (the line write queue's second entry
  and the class threshold latch). No legal port sequence reaches them, as
  [doc/verification.rst](doc/verification.rst) explains, and the bars pass.
- In the rtl check, 62 of 19,973 compare points rest on random cycles: middle
  bits of the match-limit products and upper Sobel bits, every register kept
  (run record [RTL compare points left to random runs](runs/rtl_random_points.rst)).
- 117 of the 234 DRC windows of the final layout were not run.
- The sign-off structure check flags nothing on the spare cells, so they
  have no allowance entry; an entry naming them fails (run record [Spare-cell groups for metal-only changes](runs/spare_cells.rst)).
- The placed cell count (24,777) lies below the first estimate of 47,000;
  the planned size is corrected to 25,500 in the specification and limits,
  with no logic added or cut.
- The scan chains hold up to 431 flops, against the first plan's 400
  (review table R-6).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It took 9 minutes 51 seconds on this machine through `.ci/run` in a clean clone of commit 7611ba1, with an empty HOME and an emptied environment. It runs the model
self-test, checks that the generated cases are up to date, shows that
synthesis refuses the withdrawn fakeram7_2048x39, and runs
`signoff run signoff/sod.toml --only lock,design,bench,coverage,mutants`. It
then takes the design through synthesis, floorplan, scan, global placement,
stitching, spare cells and repair, where a stage stops on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro or a supply pin on no
net (`make test-flow-guards` shows each refusal once). Last, it holds the
placed design to the floorplan and scan plan (`make check-floorplan`, with
its own failing case), runs `signoff run --early` on the placed DEF and
proves the placed netlist equal to the RTL. For revision 1.1 it makes the
patched copy of the sources, runs `signoff run signoff/sod_eco1.toml --only
lock,design,bench` on it, and shows that the patched testbench refuses the 1.0
RTL (`make test-occlusion-on-1.0`). For the 1.10 GHz grade it checks that the
generated constraints and design description are current
(`make check-grade-files`), runs `signoff run signoff/sod_1g10.toml --only
lock,design,bench`, takes the grade through placement with its floorplan
check, runs the early sign-off on its placed DEF and proves its placed
netlist equal to the patched RTL.

Other targets:

| Target | What it does |
|---|---|
| `make` | the routed layout, the GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) under `build/sod/views` |
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make reset-xcheck` | four-state run: no control output unknown after reset |
| `make cases` | regenerate the test cases from the reference model |
| `make signoff` | all three levels from a clean checkout: release 1.0 to GDS and views, revision 1.1 through its copy, synthesis, change stage, GDS, equivalence and views, and the 1.10 GHz grade to GDS and views, each with the whole sign-off at the release bars and every own check on its layout |
| `make grade-RULE` | any rule above for the 1.10 GHz grade, in `build/sod_1g10` with its constraints, settings and design description (for example `make grade-route`, `grade-views`, `grade-check-layout`) |
| `make placement-record`, `make vt-record` | the worst path of every group on a placed layout, and the threshold flavours by path and unit on a routed one |
| `make eco-src`, `eco-synth`, `eco`, `eco-gds`, `eco-equivalence`, `views-eco1` | the steps of revision 1.1 under `build/sod_eco1` |
| `make eco-record eco-run-record eco-picture` | the slack sessions, run record and picture of the change |
| `make check-layout` | utilization, SLVT share, port-register skew, clock-pin slew and the spare-cell list on the routed layout |
| `make closure-record` | the worst paths by group and the record of the three known risks, from the routed layout |

The hand-off views come from the routed database. The timing views are
written one corner a session, and the timer leaves exceptions with -through
or -to out of them, so they may be tighter than the block.

Build results go under `build/`, which may be a link to a scratch folder.
Stages redo when the content of their inputs changes.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/sod.toml`,
  `signoff/sod_eco1.toml` and `signoff/sod_1g10.toml`, with the locked
  limits in the `*.limits.toml` files beside them;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
- OpenROAD and KLayout for pictures, the GDS merge and the records'
  sessions, Verilator, Tcl and Python 3 (standard library, and KLayout's
  module under `$PYTHON_EXE` for `scripts/drc_windows.py`);
- the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`),
  from which `flow/derive_kit.tcl` builds the run-time kit under `build/kit`.
