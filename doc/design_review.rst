.. ============================================================================
.. design_review.rst        Review findings, fixes and covering tests
.. ============================================================================

=============================
Chautauqua-SOD design review
=============================

1. Scope
========

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it. A second
reading of the plan gave five more cases (R-1 to R-5), the changes that the
first layouts forced on the plan were reviewed the same way (R-6 to R-8),
a review of the RTL against the specification found two more (R-9 and
R-10), and the closure of the signed-off layout turned up R-11 to R-17.
Revision 1.1 was reviewed as first drafted, an unconditional occlusion hold
made in the metal layers alone, by working cases through the 1.0 RTL,
netlist, DEF and spare list (DR-13 to DR-17); its change turned up DR-18.
The 1.10 GHz grade was reviewed as first drafted, at 1.15 GHz with port
budgets that followed the period, by working its budgets through the worst
paths of the 1.0 final layout (DR-19 to DR-21).
The low-power implementation was reviewed as first drafted, by working its
SRAM and register clock gates through the kit's macro and cell Liberty
views, the reset rules and the locked testbench (DR-27 to DR-32).
Revision 1.4, a change in the metal layers of the low-power layout, was
reviewed by working it through the RTL, the spare placement and revision
1.1's change (DR-38 to DR-42), and its change turned up DR-43 to DR-46.
The job that put every level back under CI and traced sod_hd's unrepaired
hold end was reviewed as first drafted (DR-69 to DR-73).
Each row below gives
the failing case, its severity, the fix that the specification now carries
and the test or run that covers it. Test names are runs of the top-level
testbench (doc/verification.rst); run names are records in runs/.

2. First review
===============

The findings of the first review are listed in the following table.

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
DR-1   A state beat taken during a     serious   state_in_tready is registered   tests sustained and bubbles:
       170-cycle luma line gap waits             and follows the count of luma   14- and 20-cycle bounds on
       183 cycles for its luma beat              beats not yet paired            every beat
DR-2   The next frame's first pixel    serious   both treadies low after a       test sustained: two frames
       waits through the flush line              frame's last pixel until the    back to back, latency on
                                                 flush has drained               every beat
DR-3   The short-term flag of row      serious   the two stored mask bits are    tests widths and random:
       y-1 is lost before its class              the four-state class code       class bytes against the
       byte is built                                                             model
DR-4   Six macros and three channels   serious   tile macro at the east end of   floorplan stage report and
       do not fit beside the west                the centre band, five macros    the CI floorplan check
       region                                    a row
DR-5   Static IR drop over 3% with     serious   feed per rail at 40 um pitch,   sign-off ir on the routed
       one shared bump array                     arrays offset by 20 um, each    layout: 1.12% after R-8
                                                 bump the straps under a 16 um   (runs/power_grid)
                                                 pad
DR-6   Last write of a row and first   serious   reads on a fixed pixel phase,   tests widths and bubbles at
       read of the next meet on one              writes queued until a cycle     640, 320, 641, 3840 and
       macro                                     with no read                    3n, 3n+1, 3n+2 widths
DR-7   The last row's class bytes      serious   pending settings become active  test commit: each frame
       use the next frame's                      only after the flush line has   checked under its own
       thresholds                                drained                         settings
DR-8   An AHB transfer in the reset    serious   hreadyout high in reset, ERROR  test hclk_reset: an access
       window is acknowledged and                for every transfer in the       in each cycle of the window
       lost                                      reset window
DR-9   A core reset or framing error   serious   tuser and tlast on the state    tests core_reset and framing
       misaligns the state stream                streams, resynchronization at
       for good                                  the next frame start
DR-10  The first line of a frame       minor     tile row 0 writes without       test widths: tile words of
       sends the last frame's final              sending                         every frame counted and
       tile row again                                                            checked
DR-11  A 12-bit difference is squared  minor     differences rounded to an       placed timing at SS on the
       in one stage                              8-bit magnitude before the      mixture stages (runs/)
                                                 square
DR-12  The early macro clock branch    minor     offset sized at the fast        hold at FF after the tree:
       shrinks at the fast corner                corner, remaining hold fixed    SRAM inputs +23 ps, no hold
                                                 by buffers                      buffer at an SRAM
                                                                                 (runs/sram_clock_branch)
=====  ==============================  ========  ==============================  ==============================

3. Second review
================

The cases of the second reading are listed in the following table.

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
R-1    After a core reset, luma        serious   frame number in tuser[8:1] of   tests core_reset and framing
       restarts at frame N+2 while               every stream; after a reset or  (a frame missing from the
       state restarts at N+1, and                mismatch the stream that is     state stream)
       the slip is never detected                behind drops whole frames
R-2    Width 3n+1: a full word and a   serious   two-word write queue per line   test widths with 3n, 3n+1 and
       one-pixel word meet a blocking            store                           3n+2 widths and lines back to
       read, and a word is lost                                                  back
R-3    A frame starts after a core     serious   core reset seen by hclk as a    tests core_reset and
       reset before the resent                   synchronized level; treadies    both_resets: frames after the
       settings arrive                           stay low until the resent set   reset use the committed set
                                                 is active
R-4    A frame start between two       serious   COMMIT register: staged         test commit
       register writes activates a               registers are sent as one set
       partly written set                        only when committed
R-5    Height 16n+1: two tile rows     minor     the flush line sends the        test widths (heights 17 and
       are due in the flush line                 previous tile row, a readout    33)
                                                 pass then sends the last one
R-6    6,190 core_clk flops do not     minor     chains of at most 450 flops;    floorplan check in CI (chain
       fit 14 chains of 400 flops                the port list stays fixed       count, domain and length)
R-7    At the freeze outline the       serious   the tile macro stands in a      floorplan check in CI; freeze
       41.3 um centre band cannot                column of its own east of the   layout (runs/freeze_outline)
       hold the 42 um tile macro                 rows, the west region narrows
       with its halos
R-8    A 20 um M8 and M9 pitch drops   serious   8 um mesh pitch; bump rows      sign-off ir on the routed
       3.2% on VDD and 4.5% on VSS               over each macro row, each pad   layout (runs/power_grid)
       under the south macro row                 over two straps of its rail
R-9    Luma and state frame numbers    serious   exactly 128 apart counts the    test framing (a stray state
       exactly 128 apart: dropping               state stream as behind, in the  frame 128 ahead after a cut
       both streams never resolves a             specification, model and RTL    frame); model self-test
       fixed offset of 128
R-10   STATUS read right after COMMIT  minor     a COMMIT in its data phase      test registers (STATUS in the
       shows bit 1 clear, so a                   reads as busy                   transfer after COMMIT)
       polling loop ends early
=====  ==============================  ========  ==============================  ==============================

4. Closure review
=================

The findings of the closure work on the layout of a0d934a, with the new
transition limits and spare cells, are listed in the following table.

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
R-11   The clock ports' BUFx2 drive    serious   a BUFx12f input buffer beside   clock-pin slew check at every
       puts 174 to 183 ps on the tree            each clock pin, a repeater on   corner and mode
       roots at SS, over the 60 ps               long clock wires                (runs/transition_limits)
       clock-path limit
R-12   The tree builder's SRAM branch  serious   SRAM branch built by hand:      hold count by cause, SRAM
       is four levels deep and                   trunk, row buffers, a leaf      offsets after the tree
       zigzags, so the SRAMs are                 locked beside each clock pin    (runs/hold_buffers)
       clocked no earlier than the
       registers (460 hold buffers
       at SRAM inputs)
R-13   Chains stitched by location     minor     chains restitched along the     hold count by cause; scan
       bands cross between the gated             tree after it is built          shift simulation and chain
       and free-running trees: 1,133                                             description of the routed
       hold buffers on far SI links                                              layout
R-14   The placement estimate prices   serious   shift-mode port hold repaired   sign-off slack, shift at FF
       the scan-in wires at three                on global routes, its buffers   (+8.7 ps)
       times their routed delay:                 dont_touch
       shift hold looks met by 35 ps
       and holds by 3
R-15   A NOR2xp33 from synthesis       minor     every repair builds to the      sign-off electrical with the
       drives two SRAM ce_in pins at             SDC's 200 ps data limit         SDC limits
       363 ps at SS
R-16   Timing repair under the case    minor     test nets checked and repaired  test net reports of each
       analysis hides the scan_en                with the case analysis lifted   stage (runs/test_nets)
       tree: 12 pins at 217 ps on                in every stage, the shift
       global routes that placement              stage on global routes
       read as met
R-17   A synthesis run after an SDC    minor     the outline frozen with the     floorplan check in CI;
       edit would move the outline               RTL is kept by default          die_area_um2 goal
       derived from the netlist
=====  ==============================  ========  ==============================  ==============================

5. Revision 1.1 review
======================

The findings on revision 1.1 (specification section 17) are listed in the
following table. The registers run is that of the patched testbench.

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
DR-13  An unconditional hold keeps     serious   the hold is the option          registers run: the occlusion
       P = 50 where both hits are 0,             occlusion_hold (PERSISTENCE     case at option 0 (decays) and
       while the rule of section 4               bit 12, reset 0, staged and     1 (held), write, read-back,
       decays it to 50 - decay                   committed), which needs four    reset and a COMMIT swept over
                                                 new flops, so the change is     the frame start; the case at
                                                 functional                      1 fails on the 1.0 RTL
                                                                                 (make test-occlusion-on-1.0)
DR-14  A gate on the whole QN net of   serious   only the persistence logic's    the equivalence check of the
       active[70:67] also clears the             loads move to the gated bits;   revision's netlist with the
       register's own hold path and              the change stage traces each    patched RTL (make
       breaks the chain through its              load and stops on one that      eco-equivalence) and sign-off
       SI pins                                   reaches other registers         equiv and rtl; scan shift of
                                                                                 every chain of the revision's
                                                                                 netlist
DR-15  The reroute can take the 1.0    minor     only touched nets are routed    runs/eco1_change sections 3
       hold margin of +6.6 ps at FF              again; hold at FF and the       to 5: 69 nets rerouted against
                                                 port-register spread are timed  59 touched, hold at FF +6.6 ps
                                                 again on the revision           before and after, spread
                                                                                 within 5.4 ps
DR-16  The patched bench reads the     minor     the patch points the copy's     test-occlusion-on-1.0 and the
       1.0 cases from tests/cases                bench and design description    registers run of the copy
                                                 at build/sod_eco1/src           under sign-off
DR-17  The spare listing fails every   minor     the listing takes the change    check-spares on both layouts
       spare that the change uses                stage's list of used spares     and the planted faults of
                                                 and still checks the others     signoff/sod_eco1.faults.toml
                                                 are tied
DR-18  The read-back term of the       minor     the term is searched only on    the equivalence check of the
       option, taken as any load of              the net into the reset gate     revision (make
       the sibling's copied                      (decay_next[3]), whose one      eco-equivalence) and sign-off
       next-state cells outside the              other load is the PERSISTENCE   equiv
       register, also finds                      read term
       committed[70]: the inverted
       decay_q[3] feeds the hold path
       and the committed set
=====  ==============================  ========  ==============================  ==============================

6. Speed grade 1.10 GHz
=======================

The findings on the 1.10 GHz grade (specification section 18) are listed in
the following table. DR-19 to DR-21 came from working its budgets through
the worst paths of the 1.0 final layout, and DR-22 to DR-26 from building
and closing it. DR-22, DR-24 and DR-25 are present in the release 1.0
flow as well, where they are left as released (34 shift hold buffers, one
rebuffered port with a single buffer on it, and a tree skew of 8.2 ps).

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
DR-19  A draft grade at 1.15 GHz cut   serious   every port budget stays in ps   sign-off slack of sod_1g10 at
       the state budget with the                 (625, 430 and 385 ps, 1.25      SS; the in.state group before
       period, to 65% of 869.5 ps                ns), and the grade runs at      and after the clock-side fix
       (565.2 ps), although the DMA's            1.10 GHz, where the same path   in the grade's run record
       repeater run is a wire delay              lands at -2.0 ps with its       (runs/grade_instate)
       that still needs 625 ps. With             derate and skew on the clock
       625 ps the worst state path,              side (specification section
       state_out_tready to the skid              18.3)
       buffer's load enables and
       already SLVT, gets 195.5 ps
       for the 235.8 ps it needs,
       -40.3 ps that no Vt change
       recovers and only an RTL
       change could
DR-20  Taken over from the patched     minor     the grade has its own           the locked testbench and its
       copy, the design description              description, design_1g10.json,  reset cases on
       states core_clk at 0.9615 ns,             with core_clk at 0.909 ns, and  design_1g10.json; bench and
       so every bench, gate-level and            the minimum reset lengths are   gatesim of sign-off level
       reset run of the grade would              derived again at its clock      sod_1g10
       see 2.6 core_clk cycles an                ratio (specification section
       hclk cycle instead of 2.75,               18.4)
       and the 16-cycle core reset
       would never be tried at the
       shorter cycle
DR-21  The margins were counted from   minor     each core_clk group loses the   the grade's worst paths by
       the period change alone,                  period change less the          group against those of 1.0
       without the smaller setup                 uncertainty change, 50.9 ps at  (runs/grade_first_placement)
       uncertainty of the shorter                1.10 GHz, and the plan names
       period, and one common margin             the two groups that land at
       was assumed for every group,              zero and the lowest of the
       which out.state did not have              rest
DR-22  The shift hold stage padded     serious   the grade's shift stage pads    trials 2 to 4 of
       every port path in shift at a             the scan inputs and reset pins  runs/grade_instate; sign-off
       20 ps margin, 164 buffers in              alone, at 5 ps on global        hold in shift at SS, TT and FF
       the grade, and left them                  routes; the functional ports    of sod_1g10
       dont_touch. Two sat on the                keep their functional repair
       state_out_tready fan-out, with
       37 to 41 ps of hold slack once
       routed, and took the state
       input path to -12.5 ps
DR-23  The pin placer placed the       serious   the grade takes every signal    sign-off rebuilt of sod_1g10:
       grade's pins from its own                 pin from 1.0's committed        the grade's LEF equals
       netlist and put 447 of 520                abstract (views/sod_top.lef)    views/sod_top.lef
       elsewhere than 1.0, so the                and stops if one is missing
       grade's abstract was no
       drop-in
DR-24  Setup repair in the tree stage  minor     the nets between the ports and  sign-off electrical
       took the input buffers of                 their buffers are dont_touch    (port_buffers) of sod_1g10
       ahb_hwdata[3] and [9] into a              after buffer_ports in the
       rebuffered tree and left logic            grade
       on the pins
DR-25  The repeaters placed after the  minor     the grade's tree builder        make check-clocks on sod_1g10:
       tree (70 um wire limit) put a             buffers wires over 60 um        skew 9.3 ps, port-register
       BUFx3 on one 70 um branch of              itself and balances them        spread 6.0 ps at SS
       the gated tree, 36.6 ps on one
       side, and the core_clk skew
       rose from 4.2 to 38.1 ps at SS
DR-26  The kit's clock gate times its  minor     the record sessions read the    worst-path record section 4.3
       fall under ENA + !ENA*SE. With            sequential libraries without    (shift hold +6.6 ps at FF and
       SE held at 1 in shift the                 that condition and stop when a  +13.5 ps at TT, as sign-off)
       timer drops the gate's rising             constant cuts a gate's clock
       arc, so the record sessions               arc
       left the 4,097 registers
       behind u_pipe_gate unclocked
       and read +9.2 ps of shift
       hold, where sign-off gives
       +6.6 ps at wd_in[28]
=====  ==============================  ========  ==============================  ==============================

7. Low-power implementation
===========================

The findings on the low-power implementation (specification section 19) are
listed in the following table. DR-33 to DR-37 were found while the level
was built.

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
DR-27  The draft put the wrapper's     serious   the flow resizes every SRAM     make check-clock-slew on the
       ICGx1 at each macro's 25 fF               gate to ICGx8DC at its macro's  sod_lp layout: 56.1 ps at SS,
       clock pin. Its transition                 clock pin (about 38 ps of       44.9 at TT, 40.1 at FF in both
       there is 291 to 314 ps at SS              delay and 44 ps of transition   modes, gate outputs included;
       (133 to 144 ps at FF), over               at SS, 18 to 20 ps of delay at  SRAM input hold met at FF with
       the 60 ps clock-pin limit and             FF), and the branch taps are    33 hold buffers there against
       the macro's own 227 ps, and               chosen again with that delay    1.0's 138 (run record SRAM
       its delay of 141 to 154 ps at             in them (specification section  clock branch with the macros'
       SS (66 to 71 ps at FF) exceeds            19.6)                           clock gates)
       the whole offset of the early
       SRAM branch (72 to 100 ps at
       SS, 35 to 54 ps at FF), so all
       814 SRAM inputs would need
       about 70 ps more hold at FF
DR-28  Firmware sets PERSISTENCE bit   serious   every register gate is enabled  make test-lp-rtl-proof and
       12, then hresetn is held for              by its group's load or its      make test-lp-reset-gate refuse
       its minimum length with hclk              domain's synchronized reset,    u_staged_gate enabled by its
       running. Every transfer in                and a group that cannot be      write alone (the proof at a
       reset gets ERROR, so the write            gated so stays ungated          state output, the bench's
       strobe and with it the gate               (specification section 19.3)    hclk_reset at GEOMETRY after
       stay low, the reset value is                                              the reset); the reset cases
       never clocked in, and a read                                              pass on the level's copy
       after release returns bit 12
       set where revision 1.1 returns
       0. The next core reset carries
       the stale option into the
       core, and at power-up the
       register file is never clocked
       and stays X
DR-29  A gate whose enable is tied     serious   the level's patch adds to its   make test-lp-sram-monitor (a
       high clocks its macro every               own bench copy, changing no     tied-open tile RAM gate fails
       cycle as revision 1.1 does, so            existing check, a monitor that  the sustained run), make
       every port value is unchanged             fails when a macro clock rises  lp-rtl-proof and its failing
       and the locked bench passes. A            with ce and scan_en low or      case; the surviving
       gate whose test enable is                 misses a cycle with ce high.    test-enable mutant is listed
       replaced by a constant is                 Revision 1.1's RTL and the      in verification section 11
       never exercised in functional             level's RTL are proved equal
       runs. The proof of the level's            with each gate modelled as a
       netlist against its own RTL               load enable, and surviving
       cannot find DR-28, since both             mutants on the test enables
       contain the same gate                     are listed with their reason
DR-30  The draft counted both line     minor     expected SRAM share from the    sign-off of 8add6d6: 51.29 mW
       stores as read and written                view 4.8 mW and total about 54  in all, 4.25 mW from the
       every three pixels (1.33                  mW. The 60 mW goal includes     macros' views, against about
       accesses a pixel cycle over               the fixed 33 mW, which leaves   54 and 4.8 expected (run
       ten macros) and left out the              27 mW for everything else       record Power of the low-power
       macros' leakage and other pin             (specification section 19.5)    level against release 1.0)
       power. The store of row y-1 is
       only read, so the line stores
       take one access a pixel cycle,
       and 1.42 mW of leakage and
       about 0.2 mW of other pin
       power remain
DR-31  The draft said a macro does     minor     the specification states the    the locked bench (16 of 16)
       nothing on an edge with ce                condition on which the gating   and the gate-level runs (24 of
       low. The kit's model drives               is transparent (section 19.4)   24) of the sign-off run of
       rd_out to X on that edge, so                                              8add6d6 pass
       the gated and ungated designs
       differ on rd_out. They agree
       only because rd_out is
       registered in the cycle after
       a read and never otherwise
DR-32  The draft named a release that  minor     the patch applies to a copy of  make signoff at the four
       the plan never defines and                its own, and the specification  levels in a clean clone, the
       applied the patch to revision             names the levels that stay as   route DEFs of sod, sod_eco1
       1.1's patched copy in place.              they are (section 19)           and sod_1g10 equal to their
       sod_1g10 would then synthesize                                            release builds (release notes,
       gated RTL, and sod_eco1's                                                 release 1.3)
       equivalence of its netlist
       with that copy would fail
DR-33  The monitor of DR-29 stood in   serious   the monitor stays in the        the sign-off runs of 8add6d6
       the copy's bench list. The                copy's tb/ outside the          (design 14 of 14); make
       sign-off command's design                 description's bench list and    lp-sram-monitor and its
       check refused that bench,                 runs in the copy's own bench    failing case
       since it reaches inside the               build (make lp-sram-monitor),
       design (the bind to the macro             among the level's own checks
       cell and the design's                     in make signoff
       scan_en), so the level failed
       sign-off
DR-34  The 1 um left between two       serious   each gate stands on the centre  make check-clock-slew (56.1 ps
       macros' halos in a pin channel            band at the mouth of its pin's  at SS); run record SRAM clock
       takes 1.0's BUFx8 leaf but no             channel, and the row buffers    branch with the macros' clock
       ICG of 2.6 um. The gates went             are BUFx24 (specification       gates, tries 3 to 5
       to the row ends, up to 41 um              section 19.6)
       from their pins, and the south
       row's gate clock pins reached
       64.3 ps at SS, over the 60 ps
       limit
DR-35  Release 1.0's SRAM branch       serious   one BUFx12f between the         run record SRAM clock branch
       already taps the earliest net             core_clk input buffer and the   with the macros' clock gates:
       of the tree, so no later tap              register tree, with the branch  FF offsets 29.7 to 51.6 ps on
       choice can take back the                  tapping the net above it        the final layout
       gate's delay. With the gates              (specification section 19.6)
       in the leaves' place the
       offsets fell by about 50 ps at
       SS
DR-36  With hold repaired to zero on   minor     hold repaired to 5 ps on        sign-off of 8add6d6: hold +6.2
       global routes, as in 1.0, the             global routes, 448 buffers and  ps at FF in both modes
       level met hold at FF by +4.4              0.03 mW more (specification
       ps, less than 1.0's +6.6 ps               section 19.7)
DR-37  The state landing entries load  minor     the entries are gated, as the   run record Register clock
       on 24.19% of the sustained                rule on the sustained workload  gates of the low-power level
       run's cycles, under the                   asks; their saving at full
       quarter, but on about 32% of a            size is about 124 uW each
       full-size frame's, because the            rather than 139
       bench's frames are three lines
       tall
=====  ==============================  ========  ==============================  ==============================

8. Metal-only ECO
=================

Revision 1.4 was reviewed as first drafted (specification section 20), by
working the change through the persistence and AHB RTL, the low-power patch,
the spare placement, revision 1.1's change records and script, and
``sod_lp``'s sign-off records. The findings are listed in the following
table. DR-43 to DR-46 were found while the change was made.

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
DR-38  The ID gates route beside       serious   the change chooses its layers   the level's frozen check
       sod_lp's worst hold path                  first, holds every other net    (layers V5 to M9 unchanged,
       (hresetn, +6.2 ps at FF in                as special wires in a scratch   nets_rerouted 24, the nets
       shift) and the zero detect                session from the patched DEF,   whose pins changed); hold at
       starts at the mouth of the                routes the changed nets alone   FF, port spread and clock-pin
       north row's pin channel, where            and splices their wiring in     slew against sod_lp's in the
       the SRAM gate clocks reach                (specification sections 20.4    run record of revision 1.4
       56.1 ps of the 60 ps limit. An            and 20.6); [frozen] holds the
       incremental detailed route                layers the change does not
       also moves neighbours and                 use, and nets_rerouted is held
       clock trunks (revision 1.1                to the nets whose pins changed
       moved 10 untouched nets), and
       with no cell to add or resize
       a moved trunk cannot be mended
DR-39  The draft allowed the gate at   minor     the zero detect gates the       the bench copy's threshold
       the code register's D pins.               compare output in the fan-in,   case against the model (class
       There code[1] = static |                  each copy if synthesis split    codes 0, 1 and 2 at threshold
       (!lt_bg & st_bg) and code[0] =            it (section 20.2)               0); make eco2-equivalence; the
       static | (!lt_bg & !st_bg), so                                            level's equiv and rtl checks
       masking them turns a candidate
       (2) or moving (1) pixel into
       background (0) at threshold 0
DR-40  The revision 1.1 patch set the  minor     the level's patch points the    the copy's rule refuses a copy
       bench's case folder to its own            bench copy at its own cases,    that names another level's
       copy, and the sod_lp patch                and the copy's make rule        files (flow/eco2.mk); the
       left it, so a new case in this            refuses a copy whose bench or   bench copy refusing sod_lp's
       level's copy would never be               description names another       RTL on the threshold case and
       read                                      level's files                   the ID
DR-41  Sign-off's DRC draws 47 of the  minor     the kit's deck also runs on     make eco2-drc-windows: 11
       die's 234 windows, so a                   every window that a changed     windows, no marker that
       spacing fault on a spliced                shape crosses, and the record   sod_lp's same window lacks
       wire could go undrawn                     lists those windows             (run record of revision 1.4);
                                                                                 the deck's M3 spacing gap is
                                                                                 listed in DR-45
DR-42  The draft called the change     minor     the function is named by the    the release notes, section 8
       revision 1.2, while release               release that brings it:
       1.2 is the 1.10 GHz grade with            revision 1.4, released as 1.4,
       revision 1.1's function                   ID 0x50D0_0003
DR-43  The ID read net, which the      minor     the change routes in M2 to M5   make eco2-mask-layers (the
       ID gate must join, runs on M5             (section 20.4), and the mask    changed GDS layers against
       in sod_lp, so its reroute                 list is M1 to M5 with V1 to V4  release 1.3's); the frozen
       changes M5 and V4 whatever                                                check
       layers the new wires take; and
       every via onto a spare's pin
       adds an M1 landing, so a frame
       that held M1, V4 and M5 failed
       with 21 changes on M1 and 5 on
       V4 and M5
DR-44  The database read back from     minor     the final session reads a copy  the level's rebuilt check
       the spliced DEF lists the                 of the DEF with the supply      (views/sod_top.lef)
       supply pins first, and the                pins last, as the routed
       abstract follows that order,              database had them
       so the level's LEF differed
       from release 1.0's in its pin
       order alone
DR-45  A 200 nm M3 stub 10 nm beside   minor     none in the project: the deck   listed as open in the README
       a changed wire, or 10 nm past             is the kit's; the failing case  and release notes; make
       its end, gives no marker in               of eco2-drc-windows is a 20 nm  test-eco2-drc-windows fails on
       the kit's deck, whose M3                  stub, which breaks M3.A.1       that stub (M3.A.1)
       spacing rules filter by edge              (minimum area)
       length,
       so the window check cannot
       show such a spacing fault
DR-46  The review counted fifteen      minor     the gate monitor watches all    make lp-gate-monitor,
       register gates; the low-power             27 gates; the scan_en windows   eco2-gate-monitor and
       level has sixteen, release                cannot exercise u_pipe_gate's   test-lp-gate-monitor; the
       1.0's pipeline gate                       test enable, whose inverted     backpressure run on a scratch
       (u_pipe_gate) included                    form fails the backpressure     copy (verification section 12)
                                                 run at the ports
=====  ==============================  ========  ==============================  ==============================

9. Derivative for a tall slot
=============================

The derivative was reviewed as first drafted (specification section 21), by
working the outline, region, pin and wire budgets through, and the modes,
clocks, sign-off and hand-off. The die and utilization, row 0's width with
the tile macro, the state port budget, the latencies and the bump pitch were
found sound, and no new fault in scan shift against the east test pins, in a
reset of one domain alone, in the settings crossing or in scan_en on the
gates. The findings are listed in the following table. DR-54 to DR-58 were
found while the level was built.

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
DR-47  South region 42 + row 1 46 +    serious   the band is sized from 1.3's    make check-floorplan with
       band 35 + row 0 46 + north                band area over the core's       FLOOR_PLAN=stacked (band 28
       strip 10 = 179.0 um, over the             width, 28 to 31 um, and takes   to 31 um, south region and
       649 rows (175.23 um) that the             31 um (section 21.2)            north strip at least 40 and 5
       die-area cap allows, since                                                um); the first placement
       each row has cells on both                                                record
       sides and takes both halos
DR-48  At 56% and 1.4 to 1 the core    serious   the die keeps 129.60 um and     make check-floorplan (die
       is 122.81 um wide, under the              only the height follows the     width, height range, area);
       123.32 um of row 0 with the               netlist, 638 to 649 rows; the   the outline table of section
       tile macro; the draft's                   fallback is removed             21.1
       fallback (tile macro in a 46
       um band) gives 25,184 um2 at
       1.50
DR-49  Every target of sod_lp carried  serious   section 21.9 states each value  the level's floorplan and
       1.0's LEF, outline and pin                in a table; the locked limits   layout checks; its [[rebuilt]]
       edges, which the level breaks             hold what sign-off measures;    entries (views/tall)
       on purpose, and left the                  the 1.0-outline items do not
       outline, edges, spread, slew,             apply
       SLVT and scan values open
DR-50  Row 0's 5 um channels would     serious   a channel carries only its      make check-clock-slew (33 to
       carry class and tile data to              pair's nets and the SRAM        35 ps at row 0's pins at SS);
       the north strip beside the                clocks, crossings go over the   the SRAM offsets at FF on the
       SRAM clock wires, which set               macro bodies on M5 to M7; row   first and final routes;
       1.3's worst clock pin (56.1 ps            0's transitions and offsets     make tall-channel-census
       of 60 at SS)                              are read on the first routed
                                                 pass
DR-51  The U ends at the south edge,   minor     budgets of about 90 and 120 um  the first placement's worst
       so the window and line store              with repeaters in the band,     paths by group
       1's inputs see 85 um of wire              timed from the first placement
       and line store 0's write data
       116 um
DR-52  A trunk from the east root      minor     60 ps at every pin of the       make check-clock-slew: six
       crosses a macro row to a                  clock trees at SS, TT and FF    sessions, worst 49.8 ps
       buffer input that a clock-pin             in both modes
       check at SS never reads
DR-53  The revision 1.4 patch names    minor     the level reads revision 1.4's  the level's --only
       its own copy in the design                copy, made by its rule, and     lock,design,bench in CI
       description and the bench's               makes none of its own
       case folder, so a second copy
       would read revision 1.4's
DR-54  With row 0's gates at the band  serious   row 0's gates and row buffer    make check-clock-slew; the
       mouths as in 1.3, bank 4's                stand at the north mouths, in   first route and closure
       clock pin read 60.4 ps at SS              the north strip, beside the     records
       on the first route: bank 4                pins (section 21.5)
       and the tile macro share one
       channel and both clock wires
       run 44 um up it
DR-55  The trunk's wire across row 0   minor     the branch's repeaters go in    the SRAM branch report
       took repeaters after the tap              before the search and the       (mean FF offset found 46.9
       search, which cost about 25 ps            trunk stands beside the root    ps, kept to 0.1 ps)
       of the chosen offset (47 ps                                               
       found, 20 ps kept at FF)
DR-56  The channel strips between the  minor     the rows stop 2.5 um from each  make tall-channel-census (no
       halos held 202 cells of other             macro side, so the strips take  cell; other nets below M5 fell
       logic in the five channels,               no row (section 21.2)           from 554 to 22, listed as open)
       and 554 nets of other cells
       ran below M5 there
DR-57  The plan gives release 1.3 138  minor     the hold budget counts 1.3's    the lp power record, section 5;
       hold buffers at SRAM inputs;              own figures (section 21.6)      the level's closure record
       that is release 1.0's count,
       and 1.3 has 33
DR-58  The level carried more hold     minor     the route stage pads only the   the closure record (430
       buffers than 1.3 (1,328                   ends under its margin, which    buffers; 418 and +5.7 ps
       against 716): with any margin             is 8 ps on global routes        without a margin, 1,328 with
       of 0 or more the router's hold            (specification section 21.6)    1.3's repair); the level's
       repair also pads every end                                                sign-off hold at FF
       that meets it narrowly (1,068
       ends, about 900 buffers)
=====  ==============================  ========  ==============================  ==============================

10. Derivative with 1,920-pixel line stores
===========================================

The derivative was reviewed as first drafted (specification section 22), by
tracing widths 8, 1,918, 1,919, 1,920 and above 1,920, a width change at a
frame start, resets and scan shift through the rebanking, and by working
the outline, region, pin, clock, hold and supply budgets through. No fault
was found in the data path: pixel 1,536 lands at word 512 (bank 4, address
0) and pixel 1,919 at word 639 (bank 4, address 127, tile 119). The
findings are listed in the following table. DR-65 to DR-68 were found while
the level was built.

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
DR-59  The draft sized the outline     serious   the cells are sized from the    the outline table of section
       from sod_tall's synthesis area            level's first routed pass       22.4; make check-floorplan and
       grown by 1.2 and chose rows at            (4,064.0 um2, growth 1.197)     make check-utilization (53.9%
       1.0's die width, which fails              and the outline is frozen from  routed)
       54 +/- 2% at both ends of its             it (specification section
       range at the routed area                  22.4)
DR-60  A die of 1.0's width drops the  serious   the rule is kept on the         make check-floorplan with
       1.4:1 outline rule, and the               level's own netlist, core       FLOOR_PLAN=compact (ratio
       level's cells and macros would            145.152 x 103.68 um, die        1.400, grids, margins, die
       fill a 1.4:1 core of that                 16,143 um2, with 1.0's pin      area, regions, tile macro in
       width to 38%                              edges, the west region 30.55    the band); make test-check-
                                                 um and the band 56.5 um         floorplan-compact; the first
                                                                                 placement record
DR-61  Revision 1.4's bench expects    serious   the bench copy uses the 1,920   the level's --only
       0x0FFF_0F00 and clamp(w, 8,               limit in every expectation      lock,design,bench and make
       3840), and its SRAM clock                 that holds one, and the         test-hd-bench-on-eco2 in CI;
       monitor binds fakeram_256x64,             monitor binds fakeram7_128x64   make hd-sram-monitor and test-
       so both fail on the level's               with a count of 11; the patch   hd-sram-monitor in make
       correct RTL                               lists each change (section      signoff
                                                 22.3)
DR-62  Firmware that compares the      serious   the ID gets variant and         the bench copy's ID read
       whole ID with 0x50D0_0003                 revision fields and firmware    (0x50D1_0003), refused on
       before it writes                          gates threshold 0 on revision   revision 1.4's RTL; interface
       static_threshold 0 never turns            3 or later (interface section   section 3.3; release notes of
       static marking off on this                3.3)                            release 1.6
       part
DR-63  The kit derivation copied each  minor     the kit takes the macro's LEF   the rebuilds of sod, sod_lp,
       macro's .v, which the platform            and Liberty, its model comes    sod_tall and sod_eco2 to their
       ships for this macro as .sv               from the level, and every       released route DEFs; make
       only, and the bump feed,                  shared script takes SRAM_MACRO  signoff's six released route
       census and scan shift                     and SRAM_MODEL from the         DEFs
       simulation named                          level's settings
       fakeram_256x64
DR-64  Bumps anchored at the die's     minor     the first routed pass records   make bump-sources-hd: no VSS
       corner may miss a macro row               the drop per rail and the       bump over either line store or
       for one rail                              bumps of each rail over each    the tile macro; drop 0.90% VDD
                                                 macro row                       and 1.42% VSS on the first
                                                                                 routed pass, 0.85% and 1.39%
                                                                                 at sign-off
DR-65  The kit's planted fault patch   serious   the patch's context takes the   the planted fault under each
       no longer applied once the kit            macro list as it now stands     level's sign-off
       derivation listed a second
       macro, so every level's fault
       of that name would have failed
       to build
DR-66  With 1.0's rows the pin         minor     the rows stop 2.5 um from each  make hd-channel-census: 0
       channels held 51 cells and 192            macro side, as in sod_tall      cells, 9 other nets below M5,
       nets of other cells below M5              (section 22.5)                  listed as open
DR-67  The tap search found a mean FF  minor     none kept: a trunk beside the   the closure record of the
       offset of 48.7 ps, but the two            root (as in sod_tall) kept 51   level (both runs); section
       repeaters that then went on               ps and cut the SRAM buffers to  22.7
       the 100 um wire from the south            6, but left luma_in_tuser[5]
       root to the trunk took about              9.6 ps short of hold at FF, so
       25 ps of it, so the SRAM                  the released flow keeps the
       inputs took 74 hold buffers               trunk at the leaves' centre
DR-68  Sign-off allows 12 bench runs,  minor     the widths run plays the        the level's bench check (12
       which revision 1.4's list                 full_width case after its own   runs); the widths run's log
       already has, so the full-width            cases
       case cannot have a run of its
       own
=====  ==============================  ========  ==============================  ==============================

11. CI at every level, and sod_hd's unrepaired hold end
=======================================================

The job that put every level back under CI and traced sod_hd's unrepaired
hold end was reviewed as first drafted (specification section 23), against
the requirements and the project at commit 86c73fb. The findings are
listed in the following table. The review also found that the README said
``make signoff`` "builds and judges all four levels in full"; it judges
seven, and the README now says so. DR-67's trunk beside the root, which
release 1.6 did not keep, is the layout of release 1.7 with DR-72's fix.

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
DR-69  Side-by-side CI jobs shared     serious   make ci builds the kit and the  make ci through .ci/run in a
       files and relied on the serial            four level copies alone first   clean clone (verification
       order: under make -j in a                 (ci-prepare); lanes run with    section 15)
       clean clone test-check-                   PREPARED set, under which no
       floorplan-compact had no                  rule remakes the kit or a
       prerequisite, test-flow-guards            copy; the kit is derived into
       wrote into a folder that                  build/kit.next and renamed;
       another rule made, each hd-*              each stamp is written through
       rule started its own make on              a temporary name of its own
       build/sod_hd, and the kit                 writer; the floorplan failing
       derivation deleted build/kit              cases name the placed database
       while another job's synthesis             they read and the stage guards
       read it                                   make their folder; a level's
                                                 placement set runs in one
                                                 make, and a level's folder is
                                                 written by one lane
DR-70  The lanes oversubscribed the    serious   three lanes on disjoint cores   the set table of verification
       cores, and load could move                (0-5 and 6-11 at six threads    section 15; sod's and sod_hd's
       sign-off verdicts: ten flow-              for the two placement sets,     placed DEFs of the lanes equal
       tool jobs at six threads and              12-14 at three); each lane's    to those of a serial run
       unpinned sign-off runs and                make and every process under
       simulator builds on two six-              it run under taskset of its
       core sets; the mutant proofs              set, and each sign-off run
       and equivalence have wall-                takes -j of the lane's cores;
       clock bounds, and the stage               each lane runs one part at a
       stamps did not hold the thread            time, so the mutant proofs and
       count                                     equivalence runs have their
                                                 cores to themselves; the
                                                 thread count is in every
                                                 synthesis, layout, ECO and
                                                 equivalence stamp
DR-71  The plan read "inserted no      serious   the variant is a setting        runs/hd_hold_trace.rst, with
       buffer" as a flow slack of at             (sram_trunk_beside_root) and    the path's slack at each step;
       least 8 ps, where the closure             the flow reports a named        make hd-unfixed-route rebuilds
       record gives the trunk-beside-            port's paths after each step    the run (9b9a16a8)
       root run's own final hold as              (hold_trace_ports); the trace
       -6.7 ps, so the flow left an              found that the tree stage's
       end under zero                            hold repair had sized the port
                                                 buffer as the delay cell
                                                 HB1xp67 (+12.3 ps), the route
                                                 stage's hold repair rightly
                                                 left the end at +11.0 ps, and
                                                 the route stage's
                                                 repair_design then resized the
                                                 cell for slew after the last
                                                 hold repair (-10.6 ps; -6.7 ps
                                                 extracted, -9.6 ps in sign-
                                                 off); the setup guard and the
                                                 rollback played no part
DR-72  The release condition could     serious   route_hold_after_design         the sign-off of the trial's
       not be judged (the failed run             (default 0) runs the route      layout
       already met the SRAM buffer               stage's slew repair ahead of    (runs/hd_hold_trace.rst,
       count), and a flow correction             its hold repair, and only       section 5); make signoff of
       applied to sod_hd would move              sod_hd's settings set it; with  release 1.7 (release notes,
       its released 1.6 layout                   the defaults the route stage    section 1)
                                                 runs as released (sod_hd's 1.6
                                                 DEF rebuilt as 5c4addf2 at
                                                 4d893de); the bar is SIGNOFF
                                                 PASS with --release, hold not
                                                 negative in func and shift,
                                                 fewer than 263 hold buffers
                                                 and fewer than 74 at SRAM
                                                 inputs, and the six other
                                                 route DEFs equal
DR-73  Leaving a set out to meet 20    serious   each set was timed alone (31    the CI time in the README;
       minutes traded a required                 min 8 s in all at six           verification section 15
       check for the aim: serial CI              threads), the lanes were
       took 25 min 7 s, and sod's set            planned from those times, no
       and five early runs with their            required set was left out, and
       syntheses would add about 7               the README gives CI's time
       minutes                                   with its commit, the core
                                                 count and the longest lane
=====  ==============================  ========  ==============================  ==============================


12. Hand-off constraints by mode and corner, and sod_hd 1.7's DRC draws
=======================================================================

The job that writes the hand-off constraints by mode and corner at every
level and holds them to the constraints that sign-off read (specification
section 24) was reviewed as first drafted, against the requirements and the
project at commit f7990d2. The findings are listed in the following table.

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
DR-74  The planned comparison          serious   each file is held to sign-      make handoff-check at every
       compared the hand-off file                off's own record of the         level in make signoff; test-
       with itself: flow/view_sdc.tcl            constraints it read at the      handoff-check's case ss_at_ff
       loaded SS, TT and FF in one               same mode and corner (build/si  (the SS file read at FF fails
       session and read each mode's              gnoff/LEVEL/timing/MODE/CORNER  on 964 reference pins)
       constraints once, so                      /effective.sdc): same clock,
       at_mean_arrival returned one              reference pin and value on
       pin for all corners, and a                every port delay, none missing
       comparison session of the same            or extra; slacks are read in
       kind returns the same pin,                one session a file, mode and
       while sign-off counts from                corner
       another register at SS or FF              (scripts/handoff_slack.tcl,
       (sod: join_state[119] at SS,              scripts/check_handoff_sdc.py)
       entry1[23] at FF)
DR-75  One written file a mode cannot  serious   the views step writes six       the check at seven levels, two
       match sign-off at both SS and             files a level, func and shift   modes and three corners, TT
       FF: the port slacks move by               at SS, TT and FF, each from a   included (integration notes,
       the arrival of the one pin                session with that corner's      section 16)
       minus that of sign-off's at               Liberty alone
       each corner, registers reorder            (flow/view_sdc.tcl,
       between corners, and TT, which            tools/views.mk); sod and
       the top uses with the TT                  sod_eco1 take the same step in
       model, was not compared                   place of their copies of the
                                                 constraint files; the sessions
                                                 read sequential Liberty whose
                                                 clock gates keep their falling
                                                 arc without a condition
                                                 (flow/icg_liberty.py), without
                                                 which shift left 8,511
                                                 endpoints of sod untimed and
                                                 chose another reference pin;
                                                 the integration notes say
                                                 which file goes with which
                                                 corner
DR-76  The draft failed the safe       serious   a negative worst setup or hold  test-handoff-check's cases
       direction and accepted                    slack of any group under a      state_725 (budget, value and
       negative hand-off slack:                  file fails, so does a           -7.4 ps setup, 56 ps from
       sod_hd 1.7's shift hold at                difference of over 1 ps from    sign-off) and ss_at_ff
       scan_in[8] signs off at +0.5              sign-off's figure of the same
       ps at FF, so a pin 0.9 ps                 group in either direction, and
       earlier gives -0.4 ps under               every delay value is held to
       the file, and a file with                 the specification's budget of
       state_in's maximum delay at               its interface
       725 ps shows less setup and               (scripts/handoff_groups.txt)
       was allowed
DR-77  The check passed when it        serious   every session proves its        test-handoff-check's cases
       measured nothing: a SPEF that             inputs: no routed net           other_spef (sod's SPEF on
       annotates nothing or another              unannotated or partly           sod_eco1: 53 routed nets
       level's layout (read_spef only            annotated                       unannotated, 32 partly, 86
       warns), a group pattern that              (report_parasitic_annotation,   warnings) and misspelt
       matches no port, an unloaded              drivers of unrouted one-pin     (stat_*: 0 of 140 ports)
       corner or a session that stops            nets counted apart), each
       after one mode gives equal                group with its interface's
       figures or no row                         port count, a session status
                                                 of 0 and a complete facts
                                                 file, no warning or error in
                                                 its log, and a table with
                                                 every mode, corner and group
                                                 of the level
DR-78  'Committed views unchanged      minor     the bar is sign-off's rebuilt   the release 1.8 record
       byte for byte' is not shown by            verdict; the release record     (release notes, section 4)
       SIGNOFF PASS: sign-off's                  (make release-record,
       rebuilt check passes Liberty              scripts/release_record.py)
       within its tolerance, and                 gives the sha256 of each built
       sod's views manifest loses its            LEF and Liberty file beside
       three SDC copies and gains six            the committed one and of each
       files, so the 1.0 manifest no             route DEF beside its release
       longer checks whole                       value
                                                 (runs/route_defs.sha256); the
                                                 release and integration notes
                                                 give the manifest's new lines
=====  ==============================  ========  ==============================  ==============================


13. Tile macro write-back
=========================

The mend of the tile macro's access pipeline (specification section 6) was
checked against the stream rules, the flush line and the readout pass, the
line stores were checked for the same cause, and the kit's deck was run on
the windows that revision 1.4's metal change crosses on the new 1.3 layout.
The findings are listed in the following table.

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
DR-79  A token took the single port    serious   the port goes to the token and  frames 10 to 17 of the widths
       from a write-back due in its              the write-back is held for one  case (18, 19, 34 and 35 pixels
       cycle, so at widths 16n+3 at              cycle in ram_data and           wide, heights 17, 20, 32 and
       full rate, and at 16n+2 with              held_tile; every other pair of  33, every pixel static) in the
       a one-cycle pause before the              group ends is at least eight    widths, bubbles and
       last pixel of a row, a class              cycles apart and a readout      backpressure runs; make
       row's sums in the last full               pass starts four cycles after   test-widths-on-frozen shows
       tile column were lost (19x17,             the last one, so the next       the widths run failing on the
       every pixel static: tile word             cycle is free                   frozen RTL
       (0, 0) read 0x030 for 0x100)              (eco/tile_write_hold.patch,
                                                 applied to the copy that every
                                                 level builds from)
DR-80  The line stores share the       none      none needed: each store's       a monitor on a copy of the RTL
       hazard of a single port that              writes wait in a two-word       saw no push into a full queue
       serves reads and delayed                  queue and take any cycle        in any of the twelve runs
       writes                                    without a read; a store is      (verification, section 7); the
                                                 read once every three pixels    bench has no such monitor
                                                 and written at most once every
                                                 three, bar one short word at
                                                 a row's end, so the queue
                                                 never holds more than two
DR-81  The metal change on the         serious   flow/eco_prl.py lengthens such  make eco2-drc-windows (no new
       mended 1.3 layout ended a                 an end of a changed net along   marker in the 6 windows that
       changed M4 wire 16 nm past a              its own track to 48 nm of run,  changed shapes cross); make
       held wire on the adjacent                 and refuses a lengthening that  test-eco-splice's case of a
       track, a parallel run under               would meet another wire on its  wire in the way
       the deck's 44 nm (M4.S.5, 2               track or start a short run on
       markers), which the router's              the other side
       LEF does not know
=====  ==============================  ========  ==============================  ==============================

14. Dither
==========

The dither of specification section 3.1 was checked at every raster
position, shift and frame number for the same cause that a defect report
on a left object showed, and revision 1.4's metal change was laid again on
the 1.3 layout that the mend gave. A second defect report showed that the
mended dither's top bits followed the frame number's low bits, and the
dither was checked again for values that change with the frame number
(DR-84). A third showed that the multiplier of the new frame term tied one
bit of the dither to one bit of the frame number, and the multiplier was
chosen again over runs of every length from 1 to 128 frames (DR-85). The
findings are listed in the following table.

=====  ==============================  ========  ==============================  ==============================
ID     Failing case                    Severity  Fix                             Covered by
=====  ==============================  ========  ==============================  ==============================
DR-82  The LFSR loaded with {n, ~n}    serious   the LFSR starts from 16'hACE1   frames 64 to 67, 130, 136,
       made the dither at a position             at every frame and gives a      141, 145, 187, 39, 165, 194,
       an affine function of the                 position term; each mixture     146 and 25 of the widths case
       frame number, which missed                XORs a byte of it with the      (two learning chains); make
       some values at some positions             bit-reversed frame number and   test-widths-without-dither-mend;
       for every frame number: at                keeps the top k bits, the       tests/model/test_learning.py,
       64x17, positions 1079 and                 long-term byte widened by its   which the earlier dither fails
       1080 never learnt a lasting               top two bits for k = 9 and 10   at seven of ten positions;
       change and stayed static                  (eco/dither_frame_order.patch;  runs/dither_mend.rst
       (0.59% of positions at                    the frame term and the XOR
       lt_shift 8, 2.58% at 10,                  replaced by DR-84)
       0.08% of the short-term
       mixture's at st_shift 5)
DR-83  On the new 1.3 layout the       serious   where the held wire ends        make test-eco-splice (a wire
       metal change ran a changed M4             first, the changed wire's low   in the way of the low end is
       wire 28 nm beside a held wire             end goes back along it to 48    refused); make
       that ends inside it, and                  nm of run (flow/eco_prl.py)     eco2-drc-windows on the new
       flow/eco_prl.py measured the                                              layout
       room from the run's start and
       stopped the stage
DR-84  The bit-reversed frame term     serious   the frame term is 159 n mod     frames 232, 233, 61 to 63, 235,
       tied the dither's top bits to             256, and each mixture adds its  236 and 52 to 54 of the widths
       the frame number's low bits,              byte of the position term to    case (two alternation chains);
       so a weight whose target                  it modulo 256 before keeping    make
       changed every frame or every              the top k bits                  test-widths-on-reversed-dither;
       few frames saw part of the                (eco/dither_frame_order.patch;  tests/model/test_learning.py,
       dither: at 64x17 a pixel                  the multiplier replaced by      which release 1.10's dither
       alternating between luma 200              DR-85)                          fails at 549 and 1,088
       and 80 each frame kept 200                                                positions;
       long-term foreground at 549                                               runs/dither_alternation.rst
       of 1,088 positions, in pairs
       of frames at all of them
DR-85  159 is -1 modulo 32, so bit 4   serious   the frame term is 79 n mod      frames 33, 34 and 207 to 209 of
       of the dither byte followed               256, 79 chosen among the odd    the widths case (a chain in
       bit 4 of the frame number: at             multipliers over runs of 1 to   runs of 16 frames); make
       32x9 and lt_shift 10, a pixel             128 frames at every shift and   test-widths-on-frame-step-159;
       showing luma 200 and 80 in                position byte, against a        tests/model/test_learning.py,
       turn in runs of 16 frames                 dither drawn at random          which 159 fails at 184 of 288
       kept one of them long-term                (eco/dither_frame_order.patch)  positions; scripts/dither_runs.py;
       foreground at 143 of the 288                                              runs/dither_alternation.rst
       positions
=====  ==============================  ========  ==============================  ==============================
