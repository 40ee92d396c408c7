# Aveiro-ACQ correlator macro

`acq` is the FFT acquisition correlator of a BeiDou B1C/B3I receiver, built
as an arrayable hard macro in IHP SG13G2 at 117.5 MHz. Each copy takes 4-bit
I/Q samples from the capture memory's stream, wipes off a Doppler
hypothesis, correlates 1,024-point blocks against a B1C pilot or B3I replica
by FFT, accumulates the 512 valid lags coherently and non-coherently, and
reports the two largest lags and the window sum. Configuration and results
travel on a byte ring through the copies. The chip abuts four copies, and
`acq_quad` is that four-copy test top.

<img src="runs/acq-spares.png" alt="Routed macro of release 3.1 with its spare groups" width="320">

The picture shows the routed macro of release 3.1: the logic column on the
west and the column of eight SRAMs on the east, with each buffer port's
logic in the channel between its SRAMs. The red rings mark the 72 groups of
spare cells, three columns of ten in the logic column and two groups at each
place along the middle of every pin channel and of the feedthrough band;
none of them is used. The four-copy top is drawn in `runs/quad.png`. The
specification is `doc/plan.rst`, the ports and protocols are in
`doc/interface.rst`, the design reviews in `doc/design_review.rst`, and
what a chip team needs to place and connect four copies in
`doc/integration.rst`.

## Release 3.1

Release 3.1 is commit ad521bd. It is release 3.0's layout, the same
placement, clock tree, scan chains and detailed routes, with its repair on
extracted wires done again to aim at +0.40 ns of setup in place of +0.15
ns. Release 3.0's slow Liberty view gave `clk` a minimum period of 8.403
ns, over the specification's budget of 8.36 ns; release 3.1's gives 8.289
ns, and sign-off's setup at the slow corner rose from +0.180 to +0.293 ns.
`make signoff` now also runs `make check-view-period`, which fails on a
slow view whose minimum period is over 8.36 ns (it fails on release 3.0's
view). `make signoff SIGNOFF_FLAGS=--record` on a clean clone of ad521bd
built the macro, its hand-off views and the test top from the tree and
gave SIGNOFF PASS for `acq` and for `acq_quad`, with every one of the
project's own checks passing (`runs/release-3.1.rst`, which also lists the
hand-off views with their SHA-256 sums). The commits after ad521bd change
records and documents alone. The release run ended, in 87 min 22 s:

    check_view_period: pass: minimum period of clk 8.289 ns, at most 8.360 ns, in build/acq/views/acq_slow.lib
    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_quad: 30 passed; not applicable: frozen, rebuilt, faults, record
    make signoff: every step passed

Release 3.0 is commit 6f6f3e6 (`runs/release-3.0.rst`), a new base layout
of all layers. Its RTL is release 2.1's function, with STATUS[7] POWER_SATURATED and
IDENT[15:8] REVISION now in `rtl/` (REVISION reads 0x02), and two mends:

- A STOP or framing error that halts a search in the cycle before a unit's
  done arrives no longer loses work that has landed. BLOCKS counts an
  accumulation pass whose 512 lags were written, the final pass included,
  and BLOCK_CYCLES, TRANSFORM_CYCLES and PRODUCT_CYCLES take the figures of
  an inverse transform whose writes were made (Interface, Sections 5.4 and
  6.3). This was design review item T9.
- After a framing error the beat behind the offending one crosses to the
  east side in three cycles like every other, where it was held for one
  (Interface, Sections 3.4 and 3.7).

The project's own testbench runs them: `back_to_back` stops at the end of
pass 29, of the final pass and of an inverse transform, and `midblock`
checks every beat behind a framing error at averaging 2 to 5. Each case
failed on release 2.1's RTL. The layout flow gained two path-repair steps
(the scan outputs held to a budget moved as the edge outputs' is, and hold
cells left over on the edge inputs taken off), the floorplan check holds the
starting utilization to 56% within one point with the spares counted, and
the test top's grid is fed at its die edges, where a chip's pad ring meets
it, so that its IR drop is measured along the grid.

Release 2.1 is commit c2c64bc (`runs/release-2.1.rst`), a revision of
release 2.0 in the metal and via layers alone on its spare cells. Its ECO
stage (`tools/eco.mk`, `scripts/eco_logic.py`, `flow/eco_spares.tcl`, the
patches in `eco/power_saturation` and their tests in `tests/eco`) stays in
the tree outside the build and CI, and runs at commit c2c64bc. Release 2.0
is commit 55505f2 (`runs/release-2.0.rst`), release 1.3 commit 9a9e9d5
(`runs/release-1.3.rst`), release 1.2 commit 14909f6
(`runs/release-1.2.rst`), release 1.1 commit 4b39d5b
(`runs/release-1.1.rst`) and release 1.0 commit 26586d6
(`runs/release-1.0.rst`). Releases are named by commit; the repository
carries no tags. An earlier release is built and judged from a clean
checkout with `git checkout COMMIT` and then `make signoff`.

## Targets and results

Every figure below comes from the release run on commit ad521bd, release 3.1,
except the flag mutants, which name their own commit. Timing is sign-off's,
on extracted wires, at the slow corner (1.08 V, 125 C) in mode `func`
unless stated, with hold at the fast corner. Release 3.0's figure is given
beside each that changed, from its own release run on commit 6f6f3e6.

| Target | Specification | Result | Run | Commit | Status |
|---|---|---|---|---|---|
| Block cycles at averaging 5 | at most 11,000; 9,503 kept | 9,503 | bench, workload run | ad521bd | met |
| Transform cycles per block | 7,700; 7,698 kept | 7,698 (product pass 521 beside them) | bench, workload run | ad521bd | met |
| BLOCKS and cycle counts at a STOP | a pass or inverse transform whose work has landed is counted (Interface 5.4, 6.3) | STOPs in the cycle of pass 29's last lag, of the final pass's end and of block 1's counts give BLOCKS 30, 10 of 10 and block 1's counts; one cycle earlier 29, 9 and block 0's | bench, `back_to_back` run | ad521bd | met |
| Beats behind a framing error | east side 3 cycles after the west side, no hold | 0 beats held in six searches at averaging 2 to 5 | bench, `midblock` run | ad521bd | met |
| Mutants | sign-off's mutants group | 28 of 30 caught (93.3%); the two survivors are proved equivalent by `make mutant-proofs` (run on release 3.0's RTL, which release 3.1 keeps) | sign-off mutants group | ad521bd | met |
| Mutants of the flags' lines | every one caught, the no-op mutant passing every run | STATUS[6]: 73 of 73; STATUS[7] and REVISION: 46 of 46 | `make flag-mutants power-mutants` | 367928d | met |
| Coverage | sign-off's coverage group, in CI too | lines 100%, branches 99.68% | sign-off coverage group | ad521bd | met |
| Starting utilization | 56% within one point, spares counted | 56.65% (59.81% with the flops counted as the scan flops placed) | floorplan check | ad521bd | met; the scan flops' share listed |
| Placed cells | at most 42,914: release 1.3's 40,707 plus 1%, and 1,800 spares | 42,249, 40,449 of them other than spares (release 3.0: 42,256 and 40,456) | sign-off placement group | ad521bd | met; 23% over the estimate of about 33,000, listed |
| Power, typical corner, workload | at most 46.0 mW (release 2.0's target) | 45.87 mW (release 3.0: 45.86 mW) | whole run `acq` | ad521bd | met |
| Setup slack, macro | +0.15 ns or better | +0.293 ns at `u_wipeoff.write_point[31]` (release 3.0: +0.180 ns at `u_wipeoff.carry_q[15]`) | sign-off slack group | ad521bd | met |
| Hold slack, macro | 0 or better at every corner and mode | +0.120 ns at the fast corner, output hold of `w_smp_ready` | sign-off slack group | ad521bd | met |
| Clock insertion delay, macro | at most 2.7 ns | 2.410 ns slow, 1.551 typical, 1.043 fast | clock check | ad521bd | met |
| Clock skew, macro | at most 0.6 ns | 0.423 ns slow, 0.290 typical, 0.201 fast | clock check | ad521bd | met |
| Slow view's minimum period | at most 8.36 ns | 8.289 ns (release 3.0: 8.403 ns) | slow Liberty view of the release run, `make check-view-period` | ad521bd | met |
| Slow view against sign-off | worst internal path within 0.1 ns of sign-off's | 0.072 ns below sign-off (release 3.0: 0.073 ns) | view and sign-off timing of the release run | ad521bd | met; close to the bound, listed |
| Static IR drop, macro | at most 2% | 0.063% (VSS, 0.755 mV) | whole run `acq` | ad521bd | met |
| Static IR drop, test top's grid | at most 1.0%, fed at the die edges, the copies' current drawn through it | 0.394% (VDD, 4.72 mV) and 0.363% (VSS), worst at copy 1 | whole run `acq_quad` | ad521bd | met |
| Scan chains | eight through every flop | 8 chains of 683 and 684 flops, flushed in one copy and in four | scan flush | ad521bd | met |
| Strict antenna rules | no violation | 0 on both levels, 31 rules | antenna check | ad521bd | met |
| DRC and LVS | clean | clean at both levels | whole runs | ad521bd | met |
| Four-state simulation | no unknown output after reset | none in 442 cycles, on the RTL (two copies) and the routed netlist | `make xcheck xcheck-netlist` | ad521bd | met |
| Flat timing of the four-copy top | hop and edge pins within 0.255 ns of the views, edge pins 0 or better flat | 1,728 hop and 1,248 edge checks, worst difference 0.170 ns, every pin met flat | flat timing | ad521bd | met |
| Output setup, four-copy top | 0 or better | +0.591 ns at the top's output `e_smp_data[13]` from copy 3, counted from copy 1's `clk` pin (release 3.0: +0.583 ns) | sign-off slack group | ad521bd | met |
| Minimum period, four-copy top | the copies' view period met at the slow corner | +0.221 ns at copy 0's `clk` pin on the slow view (release 3.0: +0.107 ns) | sign-off slack group | ad521bd | met |
| Hold slack, four-copy top, fast corner | 0 or better | +0.064 ns at the top's input `scan_in[0]` into copy 0, on the Liberty views (release 3.0: +0.067 ns) | sign-off slack group | ad521bd | met |
| Sign-off of `acq` | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed, lock among them, 23 min | whole run `acq` | ad521bd | met |
| Sign-off of `acq_quad` | SIGNOFF PASS | SIGNOFF PASS, 30 groups passed, lock among them, DRC and LVS clean, 46 min | whole run `acq_quad` | ad521bd | met |
| Locked limits | unchanged | lock group PASS, 2 of 2 items, at both levels, the clone lying beside the locked limits | whole runs | ad521bd | met |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
B3I code against the B3I interface control document, the buffer
address-map check on every slot order, the full RTL with all eight SRAMs,
the saturation flags and the stop and framing mends, the unit, macro and
four-copy benches, constraints for both modes, synthesis with clock gating,
the fixed floorplan with its placement regions, power grid, spare cells,
scan insertion, placement with shared ties, the clock and scan enable trees
of fixed depth, scan chains ordered by clock leaf, routing, repair on
extracted wires, path repair and GDS of the macro, the hand-off views with
the spare list (`make views`, with `make view-manifest`), the four-copy top
to GDS with its grid fed at the die edges, flat timing of its hop and edge
paths, the scan flush of the macro and the top, the four-state
simulations, the clock check, the strict antenna check, the `scan_en`
check, the check of the slow view's minimum period, the design reviews of the plan, of the spare plan, of the linked
stage schedule and of release 2.1's change, and the whole sign-off of both
levels from a clean checkout.

Open, in `signoff/pending` with figure and cause:

- The macro places 40,456 cells other than spares against the
  requirements' estimate of about 33,000. The breakdown is in the
  specification, Section 7.1.
- `tool:` Sign-off's run of the four-copy top times its edge ports on the
  copies' views from copy 1's `clk` pin, about 2.0 ns before the copies'
  registers at the slow corner, and its budget check counts the top's
  port delays from the top's own registers, of which it has none. Three
  ways to give it the copies' registers failed in it
  (`runs/edge-timing.rst`, Section 2.2), and the first was tried again on
  release 3.1's top with sign-off 1.6d and failed as before
  (`runs/release-3.1.rst`). The project's flat timing stands in.

Listed misses and weaknesses (`runs/release-3.1.rst` gives each with its
figure and cause):

- The starting utilization of 56.65% counts the flops at their synthesized
  size. The flops placed at the start are their scan twins, which take it
  to 59.81%.
- The fast-corner hold on the hops between copies fell (ready hops 0.672
  to 0.438 ns, forward hops 0.493 to 0.439 ns); the cause was not traced.
- The mutant that keeps the engine's issued slots after a STOP is caught
  by the engine's unit bench (`make t1-mutant`) but cannot be seen at the
  macro's ports, so the macro's bench does not catch it; `make t1-mutant`
  shows both on release 3.0's RTL.
- The slow Liberty view times the macro's worst internal path 0.072 ns
  below sign-off, within the specification's 0.1 ns. The views' wires are
  extracted by the layout tool, whose resistance over the macro's nets
  totals about a quarter of sign-off's extraction, with 3% more
  capacitance; on that path the view's data arrive 0.080 ns later.
- The write-mask pins of the SRAMs, many of which always carry one value,
  are still driven one register a pin (`runs/power-area-recovery.rst`,
  Section 3.5).
- The edge pins of the four-copy top keep delay cells that only sign-off's
  reference needs, and the macro's path repair holds its edge and scan
  outputs to budgets moved by 2.65 ns for the same reason.
- Of the surviving mutants, 22 and 28 of the macro's draw (proofs `acq_22` and `acq_29`, named by release 2.0's draw) and the test top's survivors 106 and 107 are proved equivalent by
  induction from an all-zero start with `scan_en` at 0 (`make
  mutant-proofs`, `runs/mutants-survivors.rst`). Sign-off's mutants group,
  whose bench and proof are its own, still lists them.
- The rtl check rests 340 compare points, the accumulator's squares,
  on random cycles.
- The test top's 66 power sources in its sign-off configuration repeat the
  grid's strap pitch and must follow a change of the grid by hand.

Not done: launch-off-shift at speed is not supported, since `scan_en`
needs about 6.1 ns to settle. A clock trunk on TopMetal1 was not tried.

## Using it

The tests of continuous integration run with

    make test

which runs the model's tests, the case and address-map checks, the tests
of the project's scripts, the mutants of the two saturation flags' lines in
`rtl/`, the unit and array benches, the sign-off groups that need only the
sources (lock, design, bench, mutants and coverage of the macro, lock,
design, bench and coverage of the test top), the flow through placement
with its checks (the spare plan and the starting utilization among them),
the equivalence check of the placed netlist, the early sign-off of both
levels and the four-state simulations, and the tests of the project's
scripts include the slow view's period check on twelve made-up views. A
local run of `.ci/run` on a clean clone with an empty home folder passed on
commit ad521bd in 47 min 39 s, most of it the builds of the two flag mutant
benches, each of which compiles one large unit on one core; the commits
after ad521bd change records and documents alone.

`make signoff` builds the macro, its views and the test top, runs the
project's own checks (floorplan and spare plan on the placed and the final
layout, clock insertion and skew, scan flush of both levels, four-state,
flat timing of the top's hop and edge pins, strict antenna rules, `scan_en`
in the shift mode, the slow view's minimum period) and then the whole
sign-off of the macro and of the test top. `make signoff SIGNOFF_FLAGS=--record` also writes the figures of both
runs to `runs/signoff.csv`. `make cell-breakdown` counts the macro's cells
by origin at each stage, spares apart, `make picture-spares` draws the
macro with its spare groups, `make quad-cells` counts the four-copy top's
own cells by origin, `make mutant-proofs` repeats the proofs of the
surviving mutants, `make t1-mutant` runs the engine mutant of item T1,
`make tie-nets` reports the shared tie nets of the routed macro, and `make
power-by-unit` sets the cells, gated registers and power of two builds side
by side by unit. `scripts/tree_compare.sh` and `scripts/tree_names.sh`
hold the clock tree of other builds against the current one.

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Python 3 with pytest and NumPy, KLayout, ImageMagick for the
pictures, and the IHP SG13G2 kit in the layout flow's platform folder
(`$FLOW_HOME`). The ECO stage of release 2.1, run at its commit, also needs
the Z3 solver and `patch`. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each runs are listed in
`tools/README.rst`. Results go to `build/`. The run records are listed in
`runs/README.rst`.
