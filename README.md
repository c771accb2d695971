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

![Routed layout of release 1.0, 179.7 x 129.6 um](runs/layout.png)

The two rows of five line-store banks lie against the north and south
edges, the tile macro stands in its own column at the east end, and the
mixture pipeline fills the west region.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the test plan in
[doc/verification.rst](doc/verification.rst).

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

It took 4 minutes 50 seconds on this machine through `.ci/run` in a clean clone of commit 4517e5d, with an empty HOME. It runs the model
self-test, checks that the generated cases are up to date, shows that
synthesis refuses the withdrawn fakeram7_2048x39, and runs
`signoff run signoff/sod.toml --only lock,design,bench,coverage,mutants`. It
then takes the design through synthesis, floorplan, scan, global placement,
stitching, spare cells and repair, where a stage stops on a constraint that matches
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
| `make signoff` | the whole level from a clean checkout to GDS and views, then the whole sign-off with the release bars and the own checks |
| `make check-layout` | utilization, SLVT share, port-register skew, clock-pin slew and the spare-cell list on the routed layout |
| `make closure-record` | the worst paths by group and the record of the three known risks, from the routed layout |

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
- OpenROAD and KLayout for pictures, the GDS merge and the records'
  sessions, Verilator, Tcl and Python 3 (standard library, and KLayout's
  module under `$PYTHON_EXE` for `scripts/drc_windows.py`);
- the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`),
  from which `flow/derive_kit.tcl` builds the run-time kit under `build/kit`.
