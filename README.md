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

![Routed layout of release 1.0, 179.7 x 129.6 um](runs/layout.png)

The block is released at the levels in the following table. Every level
keeps the pins, pin order, outline and abstract (LEF) of release 1.0.

| Level | Release | Content |
|---|---|---|
| `sod` | 1.0 | the block at 1.04 GHz, ID 0x50D0_0001 |
| `sod_eco1` | 1.1 | revision 1.1, the option occlusion_hold and ID 0x50D0_0002, made as a functional ECO on the routed database of 1.0 |
| `sod_1g10` | 1.2 | revision 1.1 built again at 1.10 GHz (909.0 ps) |
| `sod_lp` | 1.3 | revision 1.1 built again at 961.5 ps with clock gates on the SRAMs and on seldom-loaded registers, for 51.3 mW against 81.6 |
| `sod_eco2` | 1.4 | revision 1.4, static_threshold 0 turns static marking off and ID 0x50D0_0003, wired from spares in the metal layers of 1.3's routed layout ([picture](runs/layout_eco2.png)) |

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst) and the history of each
release in [doc/release_notes.rst](doc/release_notes.rst).

## Results

The targets are compared with the measured results of each level in the
following table. SS is 0.63 V and 100 C, FF 0.77 V and 25 C, with 5% OCV.

| Target | Limit | sod | sod_eco1 | sod_1g10 | sod_lp | sod_eco2 |
|---|---|---|---|---|---|---|
| Setup slack at SS | not negative at 961.5 ps (sod_1g10: 909.0 ps) | +48.9 ps | +48.7 ps | +25.1 ps | +57.4 ps | +57.7 ps |
| Hold slack at FF, func and shift | not negative, 8 ps uncertainty | +6.6 ps | +6.6 ps | +8.0 ps | +6.2 ps | +6.2 ps |
| Pixel rate | 1.04 Gpix/s (sod_1g10: 1.10) | 1.040 Gpix/s | 1.040 Gpix/s | 1.100 Gpix/s | 1.040 Gpix/s | 1.040 Gpix/s |
| State and class latency | 14 and 20 cycles | 13 and 18 | 13 and 18 | 13 and 18 | 13 and 18 | 13 and 18 |
| Port-register spread, core_clk | 30 ps | 3.5 ps SS, 5.4 ps FF | 3.5 ps SS, 5.4 ps FF | 6.6 ps SS, 4.1 ps FF | 7.1 ps SS, 4.2 ps FF | 7.1 ps SS, 4.2 ps FF |
| Clock-pin transition | 60 ps | 49.7 ps at SS | met | 49.6 ps at SS | 56.1 ps at SS | 56.1 ps at SS |
| SLVT share | at most 28% of instances | 3.47% | met | 6.0% | 4.43% | 4.43% |
| Utilization | 54 +/- 2% | 54.20% | 54.21% | 54.44% | 54.37% | 54.37% |
| Die area | at most 23,300 um2 | 23,291 um2 | 23,291 um2 | 23,291 um2 | 23,291 um2 | 23,291 um2 |
| Static IR drop | 3% per rail | 1.09% | 1.09% | 1.15% | 0.63% | 0.63% |
| Power, sustained workload at TT | sod_lp, sod_eco2: at most 60 mW | 81.6 mW | 81.6 mW | 86.3 mW | 51.3 mW | 51.3 mW |
| Placed cells | ceiling 51,000 | 24,777 | 24,777 and 11 added | 25,534 | 25,348 | 25,348, none added, removed, moved or resized |
| Nets rerouted by the ECO | sod_eco2: the nets whose pins changed | - | - | - | - | 24 of 24 |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean |
| Coverage, lines and branches | 90% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% |
| Mutants caught, all and control | 85% and 70% | 100%, 90% | 100%, 90% | 100%, 90% | 93.3%, 90% | 93.3%, 90% |
| Scan shift and reset X check | every chain shifts, no control output unknown | 16 chains, 0 mismatches; none | 16 chains, 0 mismatches; none | 16 chains, 0 mismatches; none | 16 chains, 0 mismatches; none | 16 chains, 0 mismatches; none |
| Sign-off with the release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |

The figures come from the following runs.

- `sod`: `make signoff` on commit dbbc87b (release 1.0) and the `sod` row of
  [runs/signoff.csv](runs/signoff.csv). The project checks of that run gave
  the spread, clock-pin transition, SLVT share and utilization.
- `sod_eco1`: `make signoff` in a clean clone of commit 3a5bc62 (release 1.1)
  and the `sod_eco1` row. The clock-pin and SLVT checks passed in that run,
  and their figures were not recorded.
- `sod_1g10`: `make signoff` in a clean clone of commit 7611ba1 (release 1.2),
  on the layout of d677654, and the `sod_1g10` row.
- `sod_lp`: the sign-off run that wrote the `sod_lp` rows, on the layout of
  commit 8add6d6 (route DEF sha256 2aeaf56f...), and the level's own checks
  on that layout. `make signoff` in a clean clone of commit 8a09854
  (release 1.3) passed at all four levels.
- `sod_eco2`: the sign-off run that wrote the `sod_eco2` rows, on the layout
  of commit b45889c (route DEF sha256 6abf86ba...), and the level's own
  checks and records on that layout ([runs/eco2_change.rst](runs/eco2_change.rst)).
  `make signoff` in a clean clone of commit 867b35f (release 1.4) passed at
  all five levels in 68 minutes 53 seconds.

The release run on 867b35f rebuilt `sod`, `sod_eco1`, `sod_1g10` and
`sod_lp` to the route DEFs of their release builds (sha256 e2d34b2f...,
11f91214..., f7756557... and 2aeaf56f...) and `sod_eco2` to its record
layout (6abf86ba...), so the figures of every column hold at commit
867b35f. The SRAM view has a typical corner only, so
figures on SRAM paths and the SRAM power are estimates.
Sign-off adds 3 mW a macro to the power (3.18 mW for `sod_1g10`), which is
33 of the 81.6 mW of `sod`.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It took 16 minutes 50 seconds on this machine through `.ci/run` in a clean clone of
commit 867b35f, with an empty HOME and an emptied environment (18 minutes
50 seconds on 6e36ef2). It runs what
the following table lists. The floorplan check, the grade's file check, the
SRAM clock monitor, the RTL proof and the reset case are each also shown
refusing a bad input.

| Level | What `make ci` runs |
|---|---|
| all | model self-test, generated cases up to date, synthesis refusing the withdrawn fakeram7_2048x39, the flow's stage guards (`make test-flow-guards`) |
| `sod` | `signoff run signoff/sod.toml --only lock,design,bench,coverage,mutants`; synthesis to placement; floorplan and scan plan check (`make check-floorplan`); `signoff run --early` on the placed DEF; placed netlist equal to the RTL |
| `sod_eco1` | the patched copy; `--only lock,design,bench`; the patched testbench refusing the 1.0 RTL (`make test-occlusion-on-1.0`) |
| `sod_1g10` | generated constraints and description current (`make check-grade-files`); `--only lock,design,bench`; placement, floorplan check, early sign-off and placed equivalence |
| `sod_lp` | the level's copy; `--only lock,design,bench`; SRAM clock monitor on the sustained case (`make lp-sram-monitor`, `test-lp-sram-monitor`); revision 1.1's RTL equal to the level's with the gates as load enables (`make lp-rtl-proof`, `test-lp-rtl-proof`); the bench's hclk reset case refusing a register gate opened by its load alone (`make test-lp-reset-gate`); placement, floorplan check, early sign-off and placed equivalence |
| `sod_eco2` | the level's copy; `--only lock,design,bench`; the bench copy refusing sod_lp's RTL on the ID and the threshold case (`make test-eco2-bench-on-lp`) |

Other targets are listed in the following table.

| Target | What it does |
|---|---|
| `make` | the routed layout, the GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) under `build/sod/views` |
| `make signoff` | every level from a clean checkout, each to GDS and views with the whole sign-off at the release bars and every own check on its layout; fails if any of them fails |
| `make bench` | the twelve testbench runs in Verilator |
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
| `make placement-record`, `make vt-record` | the worst path of every group on a placed layout, and the threshold flavours by path and unit on a routed one |

The hand-off views come from the routed database. The timing views are
written one corner a session, and the timer leaves exceptions with -through
or -to out of them, so they may be tighter than the block. Build results go
under `build/`, which may be a link to a scratch folder. Stages redo when the
content of their inputs changes.

## Open items

The block is signed off at `sod`, `sod_eco1`, `sod_1g10`, `sod_lp` and
`sod_eco2`. The items below stay open, and the release notes give each with
its record.

- On `sod_lp` and `sod_eco2` four mutants survive sign-off's check, among
  them the test enable of u_active_gate inverted. The clock gate monitor
  (`make test-lp-gate-monitor`) kills it, but it runs in the level's own
  bench build, since the sign-off bench may not reach inside the design, so
  sign-off does not count it. Its scan_en windows do not exercise the
  pipeline gate's test enable. The state landing entries are gated at
  24.19% duty on the bench's short frames and load on about 32% of a
  full-size frame's cycles.
- The kit's DRC deck gives no marker for a 200 nm M3 stub 10 nm beside a
  changed wire, so the window check of revision 1.4 cannot show such a
  spacing fault (DR-45).
- Revision 1.4's new M1 shapes (the vias onto the spares' pins) lie within
  drawn M1, so M1's XOR area against release 1.3 is zero while its shapes
  differ. The mask list counts M1 with M2 to M5 and V1 to V4.
- The SRAM view has a typical corner only. SRAM path figures, hold at FF on
  SRAM inputs and SRAM power are estimates, and the GDS holds each SRAM as an
  empty cell with its LEF outline and pins.
- The SRAM clock offsets at FF reach -3 to +37 ps against the plan's 50 ps,
  so 138 hold buffers sit at SRAM inputs, where the worst hold of 1.0 lies.
- The clock-side fix of the state input path planned for the 1.10 GHz grade
  is not in it (two forms tried, both lost slack). The path keeps about
  15 ps of skew and 35 ps of derate.
- The shift hold stage of 1.0 and 1.1 still pads their functional ports, and
  is left as released.
- Two mutants survive in control logic (the line write queue's second entry
  and the class threshold latch). No legal port sequence reaches them.
- In revision 1.1 the option path from the active set to the decay gate
  runs about 31 um to its spare group and is the lowest touched path
  (+85.0 ps at SS).
- The scan chains of 1.1 and of the grade differ from 1.0's, so test patterns
  must be made for each. Chains hold up to 431 flops (433 in 1.1) against
  the first plan's 400.
- In the rtl check, 62 of 19,973 compare points rest on random runs rather
  than a proof.
- The DRC deck runs on 47 of the die's 234 windows a run. Extra draws on the
  1.0 layout covered 117 windows, and the other 117 were never run.
- ASAP7 has no LVS deck. The metal is traced to the cell pins, and no device
  is extracted.
- The sign-off structure check flags nothing on the spare cells, so they
  have no allowance entry, and an entry naming them fails.
- The placed count of 1.0 (24,777) lies below the first estimate of 47,000.
  The planned size is corrected to 25,500, with no logic added or cut.
- The hand-off SDC copies source the sign-off installation's `sdc.tcl` for
  the budget reference, and the timing views leave out exceptions given with
  -through or -to. The integration notes say what the top must do.
- Capture (scan_en = 0 with test_mode = 1) is not a sign-off mode, and the
  shift mode's crossings are not searched.
- One branch (mog_update.v:103) is not covered, and the testbench gaps of
  the verification document (full-size frames, LT_MODES = 2, scan shift in
  the testbench) stay.
- The bump feed of the IR analysis is an integration assumption, and current
  density is not judged, because ASAP7 gives no limit.

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which is the project's
  sign-off. It is configured in `signoff/sod.toml`, `signoff/sod_eco1.toml`,
  `signoff/sod_1g10.toml`, `signoff/sod_lp.toml` and `signoff/sod_eco2.toml`, with the locked limits
  in the `*.limits.toml` files beside them;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
- OpenROAD and KLayout for pictures, the GDS merge and the records'
  sessions, Verilator, Tcl and Python 3 (standard library, and KLayout's
  module under `$PYTHON_EXE` for `scripts/drc_windows.py`,
  `scripts/gds_layers.py` and `scripts/drc_changed_windows.py`);
- the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`),
  from which `flow/derive_kit.tcl` builds the run-time kit under `build/kit`.
