# Chautauqua-SOD

Chautauqua-SOD is the static-object detector pixel pipeline of a
transit-surveillance SoC, on ASAP7 at 1.04 GHz (core_clk 961.5 ps). It takes
one pixel a cycle, updates a long-term (three modes) and a short-term (two
modes) Gaussian mixture background from a 128-bit state word per pixel,
counts persistence and returns the updated word. Two line stores of five
fakeram_256x64 banks each feed a 3x3 Sobel compare on the frame and on the
long-term mean. The block sends a class byte per pixel and a statistics word
per 16x16 tile, and takes its settings over AHB-Lite on hclk (400 MHz). The
top module is `sod_top`, one flat level with eleven fakeram_256x64 macros.

![Routed layout of release 1.11 at level sod, 179.7 x 129.6 um](runs/layout.png)

The tall slot's layout (129.6 x 179.55 um) is in [runs/layout_tall.png](runs/layout_tall.png), and the 1,920-pixel derivative's (149.47 x 108.0 um) in [runs/layout_hd.png](runs/layout_hd.png), both of release 1.11.

The block is released at the levels in the following table. Every level
but `sod_tall` and `sod_hd` keeps the pins, pin order, outline and abstract
(LEF) of release 1.0; `sod_hd` keeps 1.0's pin edges and order on an outline
of its own.

| Level | Release | Content |
|---|---|---|
| `sod` | 1.0 | the block at 1.04 GHz, ID 0x50D0_0001 |
| `sod_eco1` | 1.1 | revision 1.1, the option occlusion_hold and ID 0x50D0_0002, made as a functional ECO on the routed database of 1.0 |
| `sod_1g10` | 1.2 | revision 1.1 built again at 1.10 GHz (909.0 ps) |
| `sod_lp` | 1.3 | revision 1.1 built again at 961.5 ps with clock gates on the SRAMs and on seldom-loaded registers, for 51.3 mW against 81.6 |
| `sod_eco2` | 1.4 | revision 1.4, static_threshold 0 turns static marking off and ID 0x50D0_0003, wired from spares in the metal layers of 1.3's routed layout ([picture](runs/layout_eco2.png)) |
| `sod_tall` | 1.5 | revision 1.4 built again for a slot 1.4 times taller than wide, 129.60 x 179.55 um, with its own pin edges, floorplan, grid, tree, chains and LEF ([picture](runs/layout_tall.png)) |
| `sod_hd` | 1.6, 1.7 | revision 1.4 with lines of at most 1,920 pixels on eleven fakeram7_128x64, ID 0x50D1_0003, 149.47 x 108.0 um with its own floorplan, grid, tree, chains and LEF ([picture](runs/layout_hd.png)); release 1.7 is a new layout of it with the SRAM trunk beside the register root, 6 hold buffers at the SRAM inputs against 74 |
| all seven | 1.8 | the hand-off constraints by mode and corner: six SDC files a level (func and shift at SS, TT and FF), written from the routed layout one corner a session and held to the constraints that sign-off read; no layout, RTL, sign-off constraint or limit changed |
| all seven | 1.9 | the tile macro mend: a write-back that a read meets in the macro's one port is held for a cycle, so that widths 16n+2 and 16n+3 keep every row's tile sums; every level laid out again from the mended sources, with its released pins and LEF, revisions 1.1 and 1.4 again as changes on the new 1.0 and 1.3 layouts |
| all seven | 1.10 | the dither mend: each mixture's dither is the bit-reversed frame number XOR a position term, so that at every pixel position each shifted field moves at its rate and a lasting change is learnt; every level laid out again from the mended sources, with its released pins and LEF, revisions 1.1 and 1.4 again as changes on the new 1.0 and 1.3 layouts |
| all seven | 1.11 | the dither's frame term: the frame number times 79, modulo 256, added to the position term, so that a field also moves at its rate where its target changes with the frame number, as when a pixel shows two values in turn in runs of 1 to 128 frames; every level laid out again, with its released pins and LEF, revisions 1.1 and 1.4 again as changes on the new 1.0 and 1.3 layouts |

The RTL in `rtl/` is frozen. Mends of it are patches in `eco/`
(`eco/tile_write_hold.patch`, `eco/dither_frame_order.patch`), which every
level applies to its copy of the sources (`build/sod/src` and the copies
made from it), beside the patches of the later revisions.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst) and the history of each
release in [doc/release_notes.rst](doc/release_notes.rst).

## Status of release 1.11

Release 1.11, the dither's frame term 79 n mod 256 (specification section
3.1, DR-84, DR-85), is signed off: `make signoff` in a clean clone of
ed7f5ea gave SIGNOFF PASS with the release bars at all seven levels and
passed every own check (Results below). Commits after ed7f5ea change
documents, pictures and records only. The run record of the mend is
[runs/dither_alternation.rst](runs/dither_alternation.rst).

## Results

The targets are compared with the measured results of each level in the
following table. SS is 0.63 V and 100 C, FF 0.77 V and 25 C, with 5% OCV.

| Target | Limit | sod | sod_eco1 | sod_1g10 | sod_lp | sod_eco2 | sod_tall | sod_hd |
|---|---|---|---|---|---|---|---|---|
| Setup slack at SS | not negative at 961.5 ps (sod_1g10: 909.0 ps) | +45.3 ps | +43.3 ps | +25.7 ps | +46.8 ps | +46.5 ps | +44.1 ps | +40.2 ps |
| Hold slack at FF, func and shift | not negative, 8 ps uncertainty | +7.0 ps | +7.1 ps | +7.2 ps | +7.2 ps | +7.4 ps | +6.5 ps | +7.3 ps |
| Pixel rate | 1.04 Gpix/s (sod_1g10: 1.10) | 1.040 Gpix/s | 1.040 Gpix/s | 1.100 Gpix/s | 1.040 Gpix/s | 1.040 Gpix/s | 1.040 Gpix/s | 1.040 Gpix/s |
| State and class latency | 14 and 20 cycles | 13 and 18 | 13 and 18 | 13 and 18 | 13 and 18 | 13 and 18 | 13 and 18 | 13 and 18 |
| Port-register spread, core_clk | 30 ps | 5.5 ps SS, 6.1 ps FF | 5.5 ps SS, 6.1 ps FF | 8.0 ps SS, 4.2 ps FF | 8.3 ps SS, 4.7 ps FF | 8.3 ps SS, 4.7 ps FF | 5.5 ps SS, 5.7 ps FF | 7.2 ps SS, 7.0 ps FF |
| Clock-pin transition | 60 ps | 49.3 ps at SS | 49.3 ps at SS | 49.4 ps at SS | 56.5 ps at SS | 56.5 ps at SS | 49.7 ps at SS | 52.4 ps at SS |
| SLVT share | at most 28% of instances | 2.69% | 2.69% | 5.51% | 2.93% | 2.93% | 3.32% | 4.03% |
| Utilization | 54 +/- 2% | 54.35% | 54.36% | 54.54% | 54.47% | 54.47% | 54.43% | 54.13% |
| Die area | at most 23,300 um2 (sod_tall: 129.60 um wide, 176.58 to 179.55 high; sod_hd: at most 16,900 um2) | 23,291 um2 | 23,291 um2 | 23,291 um2 | 23,291 um2 | 23,291 um2 | 23,270 um2, 129.60 x 179.55 um | 16,143 um2, 149.47 x 108.00 um |
| Static IR drop | 3% per rail | 1.09% | 1.09% | 1.15% | 0.63% | 0.63% | 0.63% | 1.40% (VSS) |
| Power, sustained workload at TT | sod_lp, sod_eco2, sod_tall, sod_hd: at most 60 mW | 81.7 mW | 81.7 mW | 86.3 mW | 51.4 mW | 51.4 mW | 51.5 mW | 51.2 mW |
| Placed cells | ceiling 51,000 | 25,003 | 25,016, 13 added | 25,700 | 25,455 | 25,455, none added, removed, moved or resized | 25,858 | 25,190 |
| Nets rerouted by the ECO | sod_eco2: the nets whose pins changed | - | - | - | - | 24 of 24 | - | - |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | clean | clean |
| Coverage, lines and branches | 90% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% |
| Mutants caught, all and control | 85% and 70% | 100%, 90% | 100%, 90% | 100%, 90% | 93.3%, 90% | 93.3%, 90% | 93.3%, 90% | 93.3%, 90% |
| Scan shift and reset X check | every chain shifts, no control output unknown | 16 chains, 0 mismatches; none | 16 chains, 0 mismatches; none | 16 chains, 0 mismatches; none | 16 chains, 0 mismatches; none | 16 chains, 0 mismatches; none | 16 chains, 0 mismatches; none | 16 chains, 0 mismatches; none |
| Sign-off with the release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS |

The figures of every column are those of release 1.11: they come from
`make signoff` in a clean clone of commit ed7f5ea (release 1.11), with an
empty HOME, which gave SIGNOFF PASS with the release bars at all seven
levels, every own check passing, the hand-off SDC check passing at every
level, mode and corner, and all seven route DEFs and all 28 committed LEF
and Liberty views equal to the built ones byte for byte
([runs/release_record_111.rst](runs/release_record_111.rst)), in 209 minutes 14 seconds.
The hand-off files and the figures of the integration notes, section 16,
come from the same run. Release 1.11's dither mend and its runs are in
[runs/dither_alternation.rst](runs/dither_alternation.rst) and the release
notes, section 1. Release 1.10's dither mend and its runs are in
[runs/dither_mend.rst](runs/dither_mend.rst) and the release notes, section
2. The SRAM view has a typical corner only, so
figures on SRAM paths and the SRAM power are estimates, and sign-off adds 3
mW a macro to the power.

Scripts and records of earlier layouts stay in the tree: the revision
changes, the hold trace of `sod_hd` (runs/hd_hold_trace.rst) and the
first-route, closure and DRC-draw records describe the layouts of their own
commits; release 1.8's layouts, route DEFs and views are built at 581b6ce
(release notes, section 4), release 1.9's at 615029e and, for `sod_eco2`, 2d7197b (section 3), and release 1.10's at d67270e (section 2). No
script or patch of an earlier change became unneeded with the dither mend:
revision 1.1's and 1.4's change scripts and `flow/eco_prl.py` ran on the
new layouts.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

Through `.ci/run` in a clean clone of ed7f5ea (release 1.11), with an
empty HOME and an emptied environment, it passed in 24 minutes 13 seconds
(lanes 1,275 s), over the 20 minutes aimed at, while the release run's
`make signoff` ran beside it; it was not timed alone on that commit. Earlier it passed in 17
minutes 47 seconds on this machine (15 cores) through
`.ci/run` in a clean clone of commit d67270e (release 1.10), with an empty
HOME and an emptied environment, within the 20 minutes aimed at, while the
release run's `make signoff` shared cores 0 to 5 with its `place-sod`
lane. The lanes ran 954 s: `place-sod` 951 s (the common set 196 s, with
the two builds of the bench without a mend, then 1.0's placement 288 s,
revision 1.1 192 s, the low-power proofs 145 s and the grade 130 s),
`place-hd` 848 s and `function` 823 s. On d9489b9 (release 1.9 with
sod_eco2's lengthened wire), alone, it took 13 minutes 2 seconds, and on
615029e 14 minutes 45 seconds. Every set of the table below ran; none was
left out to meet the aim.

`make ci` first makes the run-time kit and the five level copies alone, then
runs three lanes side by side, each a make of its own pinned to its cores:
`place-sod` (cores 0 to 5, six threads), `place-hd` (6 to 11, six threads)
and `function` (12 to 14, three threads). Each lane runs its sets one after
another, prints its log whole when it ends with each set's time and peak
memory, and fails `make ci` if a set fails. The sets, their times alone and
in their lanes are in the verification document (section 15);
`make ci-time-sets` times the sets alone, and `make test-ci-lane-failure`
shows a failing lane failing `make ci` while the two beside it end whole.
`make signoff` builds and judges all seven levels in full, and holds each
level's hand-off SDC files to the constraints that its sign-off run read. The floorplan
checks, the grade's file check, the SRAM clock monitor, the RTL proof and
the reset case are each also shown refusing a bad input. `make ci` runs
what the following table lists.

| Level | What `make ci` runs |
|---|---|
| all | model self-test and learning test, generated cases up to date, the widths case refusing the RTL without each mend, with release 1.10's dither and with the frame term 159 n (`make test-widths-without-tile-mend`, `test-widths-without-dither-mend`, `test-widths-on-reversed-dither`, `test-widths-on-frame-step-159`), synthesis refusing the withdrawn fakeram7_2048x39 |
| `sod` | `signoff run signoff/sod.toml --only lock,design,bench,coverage,mutants`; synthesis to global placement; the floorplan and scan plan check and its rotated-macro case; the flow's stage guards; `signoff run --early` on the placed DEF; placed netlist equal to the RTL |
| `sod_eco1` | the patched copy; `--only lock,design,bench`; the patched testbench refusing the 1.0 RTL (`make test-occlusion-on-1.0`); the ECO synthesis step and `--early` on its netlist |
| `sod_1g10` | generated constraints and description current (`make check-grade-files`, `test-check-grade-files`); `--only lock,design,bench`; synthesis with the grade's constraints and `--early` on its netlist |
| `sod_lp` | the level's copy; `--only lock,design,bench`; SRAM clock monitor on the sustained case (`make lp-sram-monitor`, `test-lp-sram-monitor`); revision 1.1's RTL equal to the level's with the gates as load enables (`make lp-rtl-proof`, `test-lp-rtl-proof`); the bench's hclk reset case refusing a register gate opened by its load alone (`make test-lp-reset-gate`); synthesis and `--early` on its netlist |
| `sod_eco2` | the level's copy; `--only lock,design,bench`; the bench copy refusing sod_lp's RTL on the ID and the threshold case (`make test-eco2-bench-on-lp`); the ECO synthesis step and `--early` on its netlist |
| `sod_tall` | `--only lock,design,bench` on revision 1.4's copy; `--early` on revision 1.4's netlist, which the tall slot's synthesis would make the same from the same sources, constraints and settings |
| `sod_hd` | the level's copy; `--only lock,design,bench`; the bench copy refusing revision 1.4's RTL on the ID and GEOMETRY (`make test-hd-bench-on-eco2`); synthesis to placement; the compact floorplan and scan plan check and its failing cases (`make test-check-floorplan-compact`); `signoff run --early` on the placed DEF; placed netlist equal to the RTL |

On a synthesized netlist the scan chains are not stitched yet, and the
early run still judges whether the scan ports' exceptions match a path,
which its own help leaves out for unstitched chains; that item stays open
on the five netlist runs under 'tool:' rows of `signoff/pending`, and the
same constraint lines match paths in the early runs of `sod` and `sod_hd`
on their placed DEFs.

Other targets are listed in the following table.

| Target | What it does |
|---|---|
| `make` | the routed layout, the GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, six SDC files for func and shift at SS, TT and FF) under `build/sod/views` |
| `make signoff` | every level from a clean checkout, each to GDS and views with the whole sign-off at the release bars and every own check on its layout, the hand-off SDC check last; then the check's table (`build/handoff_slack.rst`), the release record of views and route DEFs (`build/release_record.txt`) and the failing cases of their helpers; fails if any of them fails |
| `make handoff-check`, `test-handoff-check` | a level's six hand-off SDC files against its sign-off record (`HANDOFF_LEVEL`, with the level's settings), and the four failing cases: the SS file read at FF, state_in at 725 ps, another level's SPEF, a misspelt group (integration notes, section 16.3; verification, section 16); `make shift-unconstrained` counts the shift mode's unconstrained endpoints with the kit's sequential Liberty and with the clock-gate copies |
| `make signoff-judge-LEVEL` | the sign-off, own checks and hand-off check of one level already built (for example `make signoff-judge-sod_lp`), as `make signoff` runs them after each build |
| `make sod-src`, `test-widths-without-tile-mend`, `test-widths-without-dither-mend`, `test-widths-on-reversed-dither`, `test-widths-on-frame-step-159` | release 1.0's copy of the sources with the mends in `eco/` applied, in `build/sod/src`, and the widths run failing on a copy of `rtl/` without one mend, with release 1.10's dither or with the frame term 159 n (verification, sections 17 and 18) |
| `scripts/dither_sweep.py` | the model's learning of a lasting change, or of two values in turn in runs of R frames (`--runs R`), at every shift over sampled positions of a 3840x2160 frame, with the model's dither, release 1.10's (`--dither reversed`) or release 1.0's (`--dither frozen`), or at lt_shift 8 for every position byte and first frame number (`--exhaustive`); minutes, not in CI ([runs/dither_mend.rst](runs/dither_mend.rst), [runs/dither_alternation.rst](runs/dither_alternation.rst)) |
| `scripts/dither_runs.py` | the model's learning of two values in turn in runs of every length from 1 to 128 frames, at every shift, position byte and eight first frame numbers, against a dither drawn at random (`--step N` for another multiplier of the frame term); minutes, not in CI ([runs/dither_alternation.rst](runs/dither_alternation.rst)) |
| `make bench` | the twelve testbench runs in Verilator, on the mended copy |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make reset-xcheck` | four-state run: no control output unknown after reset |
| `make cases` | regenerate the test cases from the reference model |
| `make check-layout` | utilization, SLVT share, port-register skew, clock-pin slew and the spare-cell list on the routed layout |
| `make closure-record` | the worst paths by group and the record of the three known risks, from the routed layout |
| `make eco-src`, `eco-synth`, `eco`, `eco-gds`, `eco-equivalence`, `views-eco1` | the steps of revision 1.1 under `build/sod_eco1` |
| `make eco-record eco-run-record eco-picture` | the slack sessions, run record and picture of the change |
| `make grade-RULE` | any rule above for the 1.10 GHz grade, in `build/sod_1g10` (for example `make grade-route`, `grade-views`, `grade-check-layout`) |
| `make lp-RULE` | any rule above for the low-power level, in `build/sod_lp` (for example `make lp-route`, `lp-views`, `lp-check-layout`) |
| `make eco2-src`, `eco2-synth`, `eco2`, `eco2-gds`, `eco2-equivalence`, `views-eco2` | the steps of revision 1.4 under `build/sod_eco2`, on sod_lp's routed database |
| `make lp-gate-monitor`, `eco2-gate-monitor`, `eco2-sram-monitor` | the clock gate monitor (every gate against its enable and scan_en, with scan_en windows) and the SRAM clock monitor on a level's bench; `test-lp-gate-monitor` and `test-lp-gate-scan` show the gate monitor refusing a bad test enable |
| `make eco2-mask-layers`, `eco2-drc-windows` | the changed GDS layers against release 1.3's, and the kit's deck on every window that a changed shape crosses |
| `make test-eco-splice`, `test-eco2-route-guard` | the splice of the change refusing a changed net without wiring and a held net in its list, and its route session refusing a patched DEF with an unrouted net outside the change |
| `make eco2-record eco2-run-record eco2-picture` | the slack and clock sessions, run record and picture of revision 1.4 |
| `make tall-RULE` | any rule above for the tall slot, in `build/sod_tall` (for example `make tall-route`, `tall-check-layout`); `make tall-channel-census` lists what the SRAM pin channels hold besides their pairs, and `make tall-picture` draws `runs/layout_tall.png` |
| `make hd-RULE` | any rule above for the 1,920-pixel derivative, in `build/sod_hd` (for example `make hd-route`, `hd-check-layout`, `hd-scan-sim`); `make hd-sram-monitor`, `hd-gate-monitor`, `hd-channel-census` and `hd-picture` run the level's monitors, census and picture |
| `make hd-trace-RULE`, `hd-unfixed-RULE` | the level with the hold trace of luma_in_tuser[5] in `build/sod_hd_trace`, and the first trunk-beside-root run without the route stage's new order in `build/sod_hd_unfixed` ([runs/hd_hold_trace.rst](runs/hd_hold_trace.rst)) |
| `make ci-time-sets`, `test-ci-lane-failure` | each CI set alone, timed, on the cores and threads given (`CI_TIME_CPUS`, `CI_TIME_THREADS`, `CI_TIME_SETS`); three lanes, one of whose constraints name a port that does not exist, which must fail `make` while the other two pass |
| `make placement-record`, `make vt-record` | the worst path of every group on a placed layout, and the threshold flavours by path and unit on a routed one |

The hand-off views come from the routed database. The timing views and the
six SDC files are written one corner a session, and the timer leaves
exceptions with -through or -to out of the timing views, so they may be
tighter than the block. A top reads the SDC file of the mode and corner
with the timing view of that corner; for the shift mode it needs sequential
Liberty whose clock gates pass the clock with SE held at 1 (integration
notes, section 16). Build results go
under `build/`, which may be a link to a scratch folder. Stages redo when the
content of their inputs changes.

## Open items

The sign-off command passed with the release bars at `sod`, `sod_eco1`,
`sod_1g10`, `sod_lp`, `sod_eco2`, `sod_tall` and `sod_hd` at release 1.11. The items below stay open, one line
each; the release notes (sections 1 to 6 and 18) give each with its record.

- The early runs on the synthesized netlists of `sod_eco1`, `sod_1g10`, `sod_lp`, `sod_eco2` and `sod_tall` leave whether the scan exceptions match a path open under 'tool:' rows of `signoff/pending` (verification section 15).
- `sod_hd`: 8 nets of other cells run below M5 inside three of the four paired SRAM pin channels (DR-66).
- `sod_hd`: no VSS bump lies over a macro row on the SoC's grid; VSS drops 1.39% (DR-64).
- `sod_hd`: the full_width case runs inside the widths run, and its 1,919 and 1,918-pixel lines are not measured for throughput (DR-68).
- `sod_tall`: 25 nets of other cells run below M5 inside four SRAM pin channels, which the plan reserves for the pair's nets and SRAM clocks (DR-50).
- On `sod_lp`, `sod_eco2`, `sod_tall` and `sod_hd` sign-off counts the u_active_gate test-enable survivor, which only the clock gate monitor outside the bench list kills.
- The scan_en windows of the gate monitor do not exercise the pipeline gate's test enable (DR-46).
- The kit's DRC deck gives no marker for a 200 nm M3 stub 10 nm beside a changed wire (DR-45).
- Revision 1.4's new M1 shapes lie within drawn M1, so M1's XOR area is zero while its shapes differ.
- The SRAM view is typical only, so SRAM path figures, SRAM hold at FF and SRAM power are estimates.
- On release 1.8's layout of `sod` the SRAM clock offsets at FF reached -3 to +37 ps, with 138 hold buffers at its SRAM inputs; the 1.9 to 1.11 layouts were not measured for this.
- The 1.10 GHz grade lacks the planned clock-side fix of the state input path.
- The shift hold stage of 1.0 and 1.1 still pads their functional ports.
- Two control mutants survive that no legal port sequence reaches.
- Revision 1.1's lowest touched path is from its four option bits, +96.1 ps at SS (runs/eco1_change.rst).
- Scan chains differ between levels, so test patterns are made for each.
- In the rtl check, some compare points rest on random runs rather than a proof.
- Sign-off's DRC draws a fifth of the windows a run; on the 1.9 to 1.11 layouts no extra draws were run, and the draws on earlier layouts (runs/drc_draws.rst, runs/tall_drc_draws.rst, runs/hd_drc_draws.rst) do not cover them.
- ASAP7 has no LVS deck: metal is traced to the cell pins and no device is extracted.
- The spare cells have no allowance entry, since the structure check flags nothing on them.
- The IDs are those of releases 1.0 to 1.7, so firmware cannot tell a part with the tile macro or dither mends from an earlier one by its ID.
- No bench run watches the line stores' write queue count (DR-80); a monitor did once, outside the bench.
- The bench checks each learning or alternation frame against its given input words, and `make test-widths-without-dither-mend`, `test-widths-on-reversed-dither` and `test-widths-on-frame-step-159` show state words refused, not a position staying static or a value staying foreground; that is shown in the model alone (verification, section 18).
- The dither's multiplier was checked with two values in turn in runs of 1 to 128 frames; longer runs, runs of unequal length and more than two values in turn were not swept.
- `scripts/dither_runs.py` fails on the frame term 79 n at st_shift 3 and runs of 11 frames: no position is short-term foreground in more than an eighth of the frames, but the mean share of such frames is 0.0224 above a dither drawn at random, over the check's 0.02 (runs/dither_alternation.rst, section 7).
- The planned size is corrected from 47,000 to 25,500 placed cells, with no logic added or cut.
- The timing views leave out -through and -to exceptions.
- A top that times the shift mode with the kit's Liberty as it stands leaves the registers behind the clock gates untimed (8,511 endpoints on 1.0's layout); the integration notes say which Liberty copies to read.
- Capture mode is not a sign-off mode, and the shift mode's crossings are not searched.
- One branch (mog_update.v:103) is not covered, and the testbench gaps of the verification document stay.
- The bump feed of the IR analysis is an integration assumption, and current density is not judged.

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which is the project's
  sign-off. It is configured in `signoff/sod.toml`, `signoff/sod_eco1.toml`,
  `signoff/sod_1g10.toml`, `signoff/sod_lp.toml`, `signoff/sod_eco2.toml`,
  `signoff/sod_tall.toml` and `signoff/sod_hd.toml`, with the locked limits
  in the `*.limits.toml` files beside them;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
- `taskset` (util-linux) and GNU `time`, with which `make ci` pins each
  lane and times each set;
- OpenROAD and KLayout for pictures, the GDS merge, the records' sessions
  and the hand-off SDC files and their check, Verilator, Tcl and Python 3.11
  or later (standard library, `tomllib` for the release record, NumPy for
  `scripts/dither_runs.py`, and KLayout's
  module under `$PYTHON_EXE` for `scripts/drc_windows.py`,
  `scripts/gds_layers.py`, `scripts/drc_changed_windows.py` and the
  pictures of revision 1.4 and the two derivatives);
- the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`),
  from which `flow/derive_kit.tcl` builds the run-time kit under `build/kit`.
