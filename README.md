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
keeps the pins, pin order, outline and abstract (LEF) of release 1.0, and
`sod_lp` is planned to keep them too.

| Level | Release | Content |
|---|---|---|
| `sod` | 1.0 | the block at 1.04 GHz, ID 0x50D0_0001 |
| `sod_eco1` | 1.1 | revision 1.1, the option occlusion_hold and ID 0x50D0_0002, made as a functional ECO on the routed database of 1.0 |
| `sod_1g10` | 1.2 | revision 1.1 built again at 1.10 GHz (909.0 ps) |
| `sod_lp` | 1.3, planned | revision 1.1 built again at 961.5 ps with clock gates on the SRAMs and on seldom-loaded registers |

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst) and the history of each
release in [doc/release_notes.rst](doc/release_notes.rst).

## Results

The targets are compared with the measured results of each level in the
following table. SS is 0.63 V and 100 C, FF 0.77 V and 25 C, with 5% OCV.

| Target | Limit | sod | sod_eco1 | sod_1g10 | sod_lp |
|---|---|---|---|---|---|
| Setup slack at SS | not negative at 961.5 ps (sod_1g10: 909.0 ps) | +48.9 ps | +48.7 ps | +25.1 ps | to be measured |
| Hold slack at FF, func and shift | not negative, 8 ps uncertainty | +6.6 ps | +6.6 ps | +8.0 ps | to be measured |
| Pixel rate | 1.04 Gpix/s (sod_1g10: 1.10) | 1.040 Gpix/s | 1.040 Gpix/s | 1.100 Gpix/s | to be measured |
| State and class latency | 14 and 20 cycles | 13 and 18 | 13 and 18 | 13 and 18 | to be measured |
| Port-register spread, core_clk | 30 ps | 3.5 ps SS, 5.4 ps FF | 3.5 ps SS, 5.4 ps FF | 6.6 ps SS, 4.1 ps FF | to be measured |
| Clock-pin transition | 60 ps | 49.7 ps at SS | met | 49.6 ps at SS | to be measured |
| SLVT share | at most 28% of instances | 3.47% | met | 6.0% | to be measured |
| Utilization | 54 +/- 2% | 54.20% | 54.21% | 54.44% | to be measured |
| Die area | at most 23,300 um2 | 23,291 um2 | 23,291 um2 | 23,291 um2 | to be measured |
| Static IR drop | 3% per rail | 1.09% | 1.09% | 1.15% | to be measured |
| Power, sustained workload at TT | sod_lp: at most 60 mW | 81.6 mW | 81.6 mW | 86.3 mW | to be measured |
| Placed cells | ceiling 51,000 | 24,777 | 24,777 and 11 added | 25,534 | to be measured |
| DRC, LVS, routing | clean | clean | clean | clean | to be measured |
| Coverage, lines and branches | 90% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | to be measured |
| Mutants caught, all and control | 85% and 70% | 100%, 90% | 100%, 90% | 100%, 90% | to be measured |
| Scan shift and reset X check | every chain shifts, no control output unknown | 16 chains, 0 mismatches; none | 16 chains, 0 mismatches; none | 16 chains, 0 mismatches; none | to be measured |
| Sign-off with the release bars | SIGNOFF PASS | PASS | PASS | PASS | to be measured |

The figures come from the following runs.

- `sod`: `make signoff` on commit dbbc87b (release 1.0) and the `sod` row of
  [runs/signoff.csv](runs/signoff.csv). The project checks of that run gave
  the spread, clock-pin transition, SLVT share and utilization.
- `sod_eco1`: `make signoff` in a clean clone of commit 3a5bc62 (release 1.1)
  and the `sod_eco1` row. The clock-pin and SLVT checks passed in that run,
  and their figures were not recorded.
- `sod_1g10`: `make signoff` in a clean clone of commit 7611ba1 (release 1.2),
  on the layout of d677654, and the `sod_1g10` row.
- `sod_lp`: not yet built. Its column is filled in from its first sign-off.

The same run on 7611ba1 rebuilt `sod` and `sod_eco1` to the route DEFs of
their release builds (sha256 e2d34b2f... and 11f91214...), so the figures of
the first three columns hold at commit 7611ba1. The SRAM view has a typical
corner only, so figures on SRAM paths and the SRAM power are estimates.
Sign-off adds 3 mW a macro to the power (3.18 mW for `sod_1g10`), which is
33 of the 81.6 mW of `sod`.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It took 9 minutes 51 seconds on this machine through `.ci/run` in a clean
clone of commit 7611ba1, with an empty HOME and an emptied environment. It
runs the model self-test, checks that the generated cases are up to date,
shows that synthesis refuses the withdrawn fakeram7_2048x39, and runs
`signoff run signoff/sod.toml --only lock,design,bench,coverage,mutants`. It
then takes the design through synthesis, floorplan, scan, global placement,
stitching, spare cells and repair, where a stage stops on a constraint that
matches nothing, an unconstrained endpoint, an illegal macro or a supply pin
on no net (`make test-flow-guards` shows each refusal once). Last, it holds
the placed design to the floorplan and scan plan (`make check-floorplan`,
with its own failing case), runs `signoff run --early` on the placed DEF and
proves the placed netlist equal to the RTL. For revision 1.1 it makes the
patched copy of the sources, runs `signoff run signoff/sod_eco1.toml --only
lock,design,bench` on it, and shows that the patched testbench refuses the
1.0 RTL (`make test-occlusion-on-1.0`). For the 1.10 GHz grade it checks
that the generated constraints and design description are current
(`make check-grade-files`), runs `signoff run signoff/sod_1g10.toml --only
lock,design,bench`, takes the grade through placement with its floorplan
check, runs the early sign-off on its placed DEF and proves its placed
netlist equal to the patched RTL.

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
| `make placement-record`, `make vt-record` | the worst path of every group on a placed layout, and the threshold flavours by path and unit on a routed one |

The hand-off views come from the routed database. The timing views are
written one corner a session, and the timer leaves exceptions with -through
or -to out of them, so they may be tighter than the block. Build results go
under `build/`, which may be a link to a scratch folder. Stages redo when the
content of their inputs changes.

## Open items

The block is signed off at `sod`, `sod_eco1` and `sod_1g10`. The items below
stay open, and the release notes give each with its record.

- `sod_lp` is not built yet. Its register gates, power by group, hold and
  surviving mutants on the gates are to be measured.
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
  `signoff/sod_1g10.toml` and `signoff/sod_lp.toml`, with the locked limits
  in the `*.limits.toml` files beside them;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
- OpenROAD and KLayout for pictures, the GDS merge and the records'
  sessions, Verilator, Tcl and Python 3 (standard library, and KLayout's
  module under `$PYTHON_EXE` for `scripts/drc_windows.py`);
- the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`),
  from which `flow/derive_kit.tcl` builds the run-time kit under `build/kit`.
