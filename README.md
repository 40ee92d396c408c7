# Aveiro-ACQ correlator macro

`acq` is the FFT acquisition correlator of a BeiDou B1C/B3I receiver, built
as an arrayable hard macro in IHP SG13G2 at 117.5 MHz. Each copy takes 4-bit
I/Q samples from the capture memory's stream, wipes off a Doppler
hypothesis, correlates 1,024-point blocks against a B1C pilot or B3I replica
by FFT, accumulates the 512 valid lags coherently and non-coherently, and
reports the two largest lags and the window sum. Configuration and results
travel on a byte ring through the copies. The chip abuts four copies, and
`acq_quad` is that four-copy test top.

<img src="runs/acq-spares.png" alt="Routed macro of release 3.0 with its spare groups" width="320">

The picture shows the routed macro of release 3.0: the logic column on the
west and the column of eight SRAMs on the east, with each buffer port's
logic in the channel between its SRAMs. The red rings mark the 72 groups of
spare cells, three columns of ten in the logic column and two groups at each
place along the middle of every pin channel and of the feedthrough band;
none of them is used. The four-copy top is drawn in `runs/quad.png`. The
specification is `doc/plan.rst`, the ports and protocols are in
`doc/interface.rst`, the design reviews in `doc/design_review.rst`, and
what a chip team needs to place and connect four copies in
`doc/integration.rst`.

## Release 3.0

Release 3.0 is commit 6f6f3e6, a new base layout of all layers. `make
signoff SIGNOFF_FLAGS=--record` on a clean clone of that commit built the
macro, its hand-off views and the test top from the tree and gave SIGNOFF
PASS for `acq` and for `acq_quad`, with every one of the project's own
checks passing (`runs/release-3.0.rst`, which also lists the hand-off views
with their SHA-256 sums). The commits after it change records, documents,
the pending list and a comment of the sign-off configuration, and mend
tests of continuous integration that the release run does not run (the
model's IDENT test, the IDENT values of the unit and array benches, the
accumulation unit bench's new port and the flag mutants' line list); they
change neither the build nor the sign-off.

Its RTL is release 2.1's function, with STATUS[7] POWER_SATURATED and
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

Every figure below comes from the release run on commit 6f6f3e6. Timing is
sign-off's, on extracted wires, at the slow corner (1.08 V, 125 C) in mode
`func` unless stated, with hold at the fast corner. Release 2.1's figure is
given beside each, from its own release run.

| Target | Specification | Result | Run | Commit | Status |
|---|---|---|---|---|---|
| Block cycles at averaging 5 | at most 11,000; 9,503 kept | 9,503 | bench, workload run | 6f6f3e6 | met |
| Transform cycles per block | 7,700; 7,698 kept | 7,698 (product pass 521 beside them) | bench, workload run | 6f6f3e6 | met |
| BLOCKS and cycle counts at a STOP | a pass or inverse transform whose work has landed is counted (Interface 5.4, 6.3) | STOPs in the cycle of pass 29's last lag, of the final pass's end and of block 1's counts give BLOCKS 30, 10 of 10 and block 1's counts; one cycle earlier 29, 9 and block 0's | bench, `back_to_back` run | 6f6f3e6 | met |
| Beats behind a framing error | east side 3 cycles after the west side, no hold | 0 beats held in six searches at averaging 2 to 5 | bench, `midblock` run | 6f6f3e6 | met |
| Mutants | sign-off's mutants group | 28 of 30 caught (93.3%); the two survivors are proved equivalent by `make mutant-proofs` | sign-off mutants group | 6f6f3e6 | met |
| Mutants of the flags' lines | every one caught, the no-op mutant passing every run | STATUS[6]: 73 of 73; STATUS[7] and REVISION: 46 of 46 | `make flag-mutants power-mutants` | 367928d | met |
| Coverage | sign-off's coverage group, in CI too | lines 100%, branches 99.68% | sign-off coverage group | 6f6f3e6 | met |
| Starting utilization | 56% within one point, spares counted | 56.65% (59.81% with the flops counted as the scan flops placed) | floorplan check | 6f6f3e6 | met; the scan flops' share listed |
| Placed cells | at most 42,914: release 1.3's 40,707 plus 1%, and 1,800 spares | 42,256, 40,456 of them other than spares (release 2.1: 42,574 and 40,774) | sign-off placement group | 6f6f3e6 | met; 23% over the estimate of about 33,000, listed |
| Power, typical corner, workload | at most 46.0 mW (release 2.0's target) | 45.86 mW (release 2.1: 46.13 mW) | whole run `acq` | 6f6f3e6 | met |
| Setup slack, macro | +0.15 ns or better | +0.180 ns at `u_wipeoff.carry_q[15]` (release 2.1: +0.255 ns) | sign-off slack group | 6f6f3e6 | met |
| Hold slack, macro | 0 or better at every corner and mode | +0.120 ns at the fast corner, output hold of `w_smp_ready` (release 2.1: +0.120 ns) | sign-off slack group | 6f6f3e6 | met |
| Clock insertion delay, macro | at most 2.7 ns | 2.410 ns slow, 1.551 typical, 1.043 fast (release 2.1: 2.507, 1.598, 1.058) | clock check | 6f6f3e6 | met |
| Clock skew, macro | at most 0.6 ns | 0.423 ns slow, 0.290 typical, 0.201 fast (release 2.1: 0.463, 0.303, 0.198) | clock check | 6f6f3e6 | met |
| Slow view's minimum period | at most 8.36 ns | 8.403 ns (release 2.1: 8.356 ns) | slow Liberty view of the release run | 6f6f3e6 | missed by 0.043 ns, listed; the test top meets its period with 0.107 ns of slack |
| Static IR drop, macro | at most 2% | 0.063% (VSS, 0.755 mV) | whole run `acq` | 6f6f3e6 | met |
| Static IR drop, test top's grid | at most 1.0%, fed at the die edges, the copies' current drawn through it | 0.394% (VDD, 4.72 mV) and 0.363% (VSS), worst at copy 1 (release 2.1: 0.052%, every strap held at the supply) | whole run `acq_quad` | 6f6f3e6 | met |
| Scan chains | eight through every flop | 8 chains of 683 and 684 flops, flushed in one copy and in four | scan flush | 6f6f3e6 | met |
| Strict antenna rules | no violation | 0 on both levels, 31 rules | antenna check | 6f6f3e6 | met |
| DRC and LVS | clean | clean at both levels | whole runs | 6f6f3e6 | met |
| Four-state simulation | no unknown output after reset | none in 442 cycles, on the RTL (two copies) and the routed netlist | `make xcheck xcheck-netlist` | 6f6f3e6 | met |
| Flat timing of the four-copy top | hop and edge pins within 0.255 ns of the views, edge pins 0 or better flat | 1,728 hop and 1,248 edge checks, worst difference 0.170 ns (release 2.1: 0.130 ns), every pin met flat | flat timing | 6f6f3e6 | met |
| Output setup, four-copy top | 0 or better | +0.583 ns at the top's output `e_smp_data[11]` from copy 3, counted from copy 1's `clk` pin (release 2.1: +0.097 ns) | sign-off slack group | 6f6f3e6 | met |
| Hold slack, four-copy top, fast corner | 0 or better | +0.067 ns at the top's input `scan_in[7]` into copy 0, on the Liberty views (release 2.1: +0.062 ns) | sign-off slack group | 6f6f3e6 | met |
| Sign-off of `acq` | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed, lock among them, 26 min | whole run `acq` | 6f6f3e6 | met |
| Sign-off of `acq_quad` | SIGNOFF PASS | SIGNOFF PASS, 30 groups passed, lock among them, DRC and LVS clean, 57 min | whole run `acq_quad` | 6f6f3e6 | met |
| Locked limits | unchanged | lock group PASS, 2 of 2 items, at both levels, the clone lying beside the locked limits | whole runs | 6f6f3e6 | met |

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
check, the design reviews of the plan, of the spare plan, of the linked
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
  release 3.0's top with sign-off 1.6d and failed as before
  (`runs/release-3.0.rst`). The project's flat timing stands in.

Listed misses and weaknesses (`runs/release-3.0.rst` gives each with its
figure and cause):

- The slow Liberty view gives the macro a minimum period of 8.403 ns
  against the specification's 8.36 ns, because sign-off's setup at the slow
  corner fell from +0.255 to +0.180 ns in the new layout.
- The starting utilization of 56.65% counts the flops at their synthesized
  size. The flops placed at the start are their scan twins, which take it
  to 59.81%.
- The fast-corner hold on the hops between copies fell (ready hops 0.672
  to 0.438 ns, forward hops 0.493 to 0.439 ns); the cause was not traced.
- The mutant that keeps the engine's issued slots after a STOP is caught
  by the engine's unit bench (`make t1-mutant`) but cannot be seen at the
  macro's ports, so the macro's bench does not catch it; `make t1-mutant`
  shows both on release 3.0's RTL.
- The slow Liberty view times the macro's worst internal path 0.073 ns
  below sign-off; on release 2.0 the two extractions were seen to time its
  two clock branches apart, and the cause was not traced again.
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
levels and the four-state simulations. A local run of `.ci/run` on a
clean clone with an empty home folder passed on commit 14ac5fd in 51 min
54 s, 38 minutes of it the builds of the two flag mutant benches, each of
which compiles one large unit on one core; the commits after 14ac5fd change
records and documents alone.

`make signoff` builds the macro, its views and the test top, runs the
project's own checks (floorplan and spare plan on the placed and the final
layout, clock insertion and skew, scan flush of both levels, four-state,
flat timing of the top's hop and edge pins, strict antenna rules, `scan_en`
in the shift mode) and then the whole sign-off of the macro and of the test
top. `make signoff SIGNOFF_FLAGS=--record` also writes the figures of both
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
