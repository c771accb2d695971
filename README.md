# Chautauqua-SOD

Chautauqua-SOD is the static-object detector pixel pipeline of a
transit-surveillance SoC, on ASAP7 at 1.04 GHz (core_clk 961.5 ps). It takes
one pixel a cycle, updates a long-term (three modes) and a short-term (two
modes) Gaussian mixture background from a 128-bit state word per pixel,
counts persistence, and returns the updated word. Two line stores of five
fakeram_256x64 banks each feed a 3x3 Sobel compare on the frame and on the
long-term mean. The block sends a class byte per pixel and one statistics word
per 16x16 tile, and takes its settings over AHB-Lite on hclk (400 MHz). It is
one flat level, `sod`, with top module `sod_top` and eleven fakeram_256x64
macros.

![Routed layout, 179.7 x 129.6 um](runs/layout.png)

The two rows of five line-store banks lie against the north and south
edges, the tile macro stands in its own column at the east end, and the
mixture pipeline fills the west region.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the test plan in
[doc/verification.rst](doc/verification.rst).

## Targets and results

The level is signed off: `make signoff` on a clean build of commit a0d934a
rebuilt the level to GDS and gave SIGNOFF PASS (29 checks passed, none open),
with every project check passing (run `final_signoff` in [runs/](runs/)).
Every figure below comes from that run. SS is 0.63 V and 100 C, FF 0.77 V
and 25 C, with 5% OCV on cells and nets.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk period | 961.5 ps (1.04 GHz) | setup slack +27.9 ps at SS (TT +106.1, FF +144.7) | sign-off slack |
| hclk period | 2.5 ns | met in the same run | sign-off slack |
| Hold, func | not negative, 8 ps uncertainty | +7.2 ps at FF (SS +21.9, TT +12.1) | sign-off slack |
| Shift mode, 100 MHz | setup and hold met | setup +5.06 ns, hold +6.0 ps at FF | sign-off slack |
| Port budgets | state 625 ps, luma 430 ps, class and tile 385 ps, AHB 1.25 ns | in the SDC, met at every corner | sign-off sdc, slack |
| Port-register skew | 30 ps | 17.7 ps at SS, 8.8 ps at FF (sign-off: 11.1 ps) | `make check-clocks`, sign-off clocks |
| Clock insertion, core_clk | | 277.0 ps at SS, 167.1 ps at FF | `make check-clocks` |
| Throughput | 1 pixel a cycle, 1.04 Gpix/s | 1.0 pixel a cycle on every line, 1.040 Gpix/s | bench sustained, sign-off goals |
| State latency | 14 cycles | 13 cycles | bench sustained |
| Class latency | 20 cycles | 18 cycles | bench sustained |
| SLVT share | at most 28% of instances | 4.34% | `make check-vt-share` |
| Outline | 1.4 to 1, 54% at RTL freeze | core 175.39 x 125.28 um, 54.37% | sign-off placement, `make check-utilization` |
| die_area_um2 | | 23,291 um2 (179.71 x 129.60 um) | sign-off placement |
| Layers | signals M1 to M7, power on M8 and M9 | met | sign-off routing, `make check-floorplan` |
| Static IR drop | 3% per rail | 1.12% (7.9 mV) | sign-off ir |
| Placed cells | about 47,000 (estimate) | 25,488, with LT_MODES = 3 | sign-off placement |
| DRC, LVS, routing | clean | 0 markers, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Scan | 16 chains, each shifts | 16 chains, 0 mismatches | `make scan-sim` |
| Reset X check | no control output unknown after reset | none | `make reset-xcheck` |
| Coverage | 90% lines and branches | 100% lines, 99.8% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 90% | sign-off mutants |
| Power | | 81.9 mW, 65.4 mW of it SRAMs (estimate) | sign-off power |

The SRAM view has a typical corner only, so the figures of the SRAM paths and
the SRAM power are estimates. The command samples the DRC deck on 47 of the
die's 234 windows a run; on the layout of commit 9f1ee9c two more draws
(`--only drc --seed 2` and `--seed 3`) were clean too. The rest of the die
was not checked.

## Status

The RTL is frozen from commit 9f1ee9c. One change has come since, for a
failing test from a review of the RTL (commit 8e0a147, review table R-10:
STATUS shows commit busy in the transfer right after COMMIT). Later RTL
changes need a reason from a report, a review or a failing test.

Closed: the specification and interface, the review table, the reference
model, the full RTL and the testbench; the whole sign-off at the targets;
the own checks of utilization, SLVT share, port-register skew, scan shift
and reset X.

Open and noted:

- Two mutants survive in control logic (the line write queue's second entry
  and the class threshold latch). No legal port sequence reaches them, as
  [doc/verification.rst](doc/verification.rst) explains, and the bars pass.
- The placed cell count (25,488) lies far below the estimate of 47,000, with
  LT_MODES = 3, the larger of the two accepted values.
- The final netlist holds 2,117 hold buffers against the plan's budget of
  about 800: 1,112 from the repair after the clock tree, mostly on input
  ports, 141 in the shift mode, and 858 on global routes, mostly on the
  scan-in (SI) paths of the chains. None sits at an SRAM input.
- The scan chains hold up to 450 flops, against the first plan's 400
  (doc/design_review.rst, R-6).
- The clock-pin slew check of the project is not run, because the
  constraints set no slew limit on clock paths.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It took 5 minutes on this machine on commit 69cc1fd. It runs the model
self-test, checks that the generated cases are up to date, shows that
synthesis refuses the withdrawn fakeram7_2048x39, and runs
`signoff run signoff/sod.toml --only lock,design,bench,coverage,mutants`. It
then takes the design through synthesis, floorplan, scan, global placement,
stitching and repair, where a stage stops on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro or a supply pin on no
net (`make test-flow-guards` shows each refusal once). Last, it holds the
placed design to the floorplan and scan plan (`make check-floorplan`, with
its own failing case), runs `signoff run --early` on the placed DEF and
proves the placed netlist equal to the RTL.

Other targets:

| Target | What it does |
|---|---|
| `make` | the routed layout, the GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) under `build/sod/views` |
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make reset-xcheck` | four-state run: no control output unknown after reset |
| `make cases` | regenerate the test cases from the reference model |
| `make signoff` | the whole level from a clean checkout to GDS, then the whole sign-off and the own checks |

The hand-off views come from the routed database. The timing views are
written one corner a session, and the timer leaves exceptions with -through
or -to out of them, so they may be tighter than the block.

Build results go under `build/`, which may be a link to a scratch folder.
Stages redo when the content of their inputs changes.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/sod.toml` with the
  locked limits in `signoff/sod.limits.toml`;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs;
- OpenROAD and KLayout for pictures and the GDS merge, Verilator, Tcl and
  Python 3 (standard library only);
- the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`),
  from which `flow/derive_kit.tcl` builds the run-time kit under `build/kit`.
