# Aveiro-ACQ correlator macro

`acq` is the FFT acquisition correlator of a BeiDou B1C/B3I receiver, built
as an arrayable hard macro in IHP SG13G2 at 117.5 MHz. Each copy takes 4-bit
I/Q samples from the capture memory's stream, wipes off a Doppler
hypothesis, correlates 1,024-point blocks against a B1C pilot or B3I replica
by FFT, accumulates the 512 valid lags coherently and non-coherently, and
reports the two largest lags and the window sum. Configuration and results
travel on a byte ring through the copies. The chip abuts four copies, and
`acq_quad` is that four-copy test top.

![Routed macro](runs/acq-route.png)

The picture shows the routed macro (run route-third e, the default flow):
the logic column on the west and the column of eight SRAMs on the east,
with the work-buffer logic and the feedthrough band in the channels between
the SRAMs. The four-copy top is drawn in `runs/quad.png`. The specification
is in `doc/plan.rst`, the ports and protocols in `doc/interface.rst`, and
the design review in `doc/design_review.rst`.

## Targets and results

The table compares the specification's targets with the measured results.
Each figure names the run and the commit from which it was made. Timing is
sign-off's, on extracted wires, at the slow corner (1.08 V, 125 C) in mode
`func` unless stated, with hold at the fast corner. The layout in use is
route-third e: the repair rounds of route-first c followed by two rounds of
path repair, which the default flow builds from commit 7b84fe1 on. Its DEF
equals the one that `runs/route-third.rst` records.

| Target | Specification | Result | Run | Commit | Status |
|---|---|---|---|---|---|
| Block cycles at averaging 5 | at most 11,000 | 9,503 | bench, workload run | 13984eb | met |
| Transform cycles per block | 7,700 | 7,698, with the product pass's 521 counted beside them | bench, workload run | 13984eb | met |
| Placed standard cells | about 33,000 | 45,942 routed, without fill (`BUTTERFLIES` = 2) | route-third e | 7b84fe1 | 39% over, see below |
| Starting utilization | 56% | 55.9% | clean-checkout build | e4aecbb | met |
| Outline, height over width | 1.5 | 1,946.70 / 1,296.00 um = 1.502 | clean-checkout build | e4aecbb | met |
| Setup slack, macro | 0 or better | +0.227 ns | sign-off groups (`head.t`) | 7b84fe1 | met |
| Hold slack, macro, fast corner | 0 or better | +0.116 ns | sign-off groups (`head.t`) | 7b84fe1 | met |
| Clock insertion delay, macro | at most 2.7 ns | 2.178 ns slow, 1.364 typical, 0.933 fast | clock check | 7b84fe1 | met |
| Clock skew, macro | within 0.6 ns | 0.420 ns slow, 0.259 typical, 0.190 fast | clock check | 7b84fe1 | met |
| Static IR drop, macro | at most 2% of the 3% budget | 0.068% | whole sign-off, clean checkout | e4aecbb | met |
| Liberty views against flat timing, hop paths | within 0.255 ns | 0.010 ns worst of 1,728 checks | flat, clean checkout | e4aecbb | met |
| Hop paths, setup and hold, four-copy top | 0 or better | setup +4.56 ns slow, hold +0.51 ns fast | flat, clean checkout | e4aecbb | met |
| Output setup, four-copy top | 0 or better | +0.365 ns at `w_smp_ready` | sign-off groups (`head.quad`) | 7b84fe1 | met |
| Hold slack, four-copy top, fast corner | 0 or better | +0.043 ns at `scan_in[1]` | sign-off groups (`rec.quad`) | 7b84fe1 | met, thin |
| Clock period on the macro's view, four-copy top | 8.51 ns | 8.396 ns needed | sign-off groups (`head.quad`) | 7b84fe1 | met |
| Scan chains | eight through every flop | 602 and 7 x 603 flops, flushed | scan flush, clean checkout | e4aecbb | met |
| Strict antenna rules | no violation | 0 on both levels | antenna check | 40ce6f2 | met |
| `scan_en` timed in the shift mode | 0 or better | hold -0.020 ns at one flop, fast corner | scan enable check | 40ce6f2 | missed |
| Sign-off of `acq` | SIGNOFF PASS | SIGNOFF PASS, 28 groups passed | `make signoff`, clean checkout | e4aecbb | met on route-first c |
| Sign-off of `acq`, current layout | SIGNOFF PASS | SIGNOFF FAIL: 25 groups passed; bench, coverage, mutants and gatesim open on the midblock run; record failed on the improved setup slack, since recorded | whole run `acq` | 7b84fe1 | open |
| Sign-off of `acq_quad` | SIGNOFF PASS | SIGNOFF FAIL: 26 groups passed, DRC clean in every deck and failed only for its stale open row (since removed), slack open on route-first c's views | `make signoff`, clean checkout | e4aecbb | open |

`BUTTERFLIES` is 2. With one butterfly the macro places at 34,157 cells,
nearer the estimate, but a block then takes 17,911 cycles and misses the
11,000-cycle bound, which is a locked goal. The run records in `runs/`
give both figures, and `runs/README.rst` lists every run.

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
buffer address-map check, the full RTL with all eight SRAMs, the unit, macro
and four-copy benches, constraints for both modes, synthesis, floorplan,
power grid, scan insertion, placement, clock tree, routing, repair on
extracted wires, path repair and GDS of the macro, its hand-off views (LEF,
Liberty at three corners, netlist, SPEF, SDC; `make views`), the four-copy
top to GDS, flat timing of its hop paths, the scan flush of the macro and
the top, the four-state reset simulation, the clock check, the strict
antenna check and coverage (100% of lines and 99.7% of branches of the
macro's RTL, on the bench before the timed starts were added).

`make signoff` was run as one command from a clean checkout of commit
e4aecbb (`runs/signoff-second.rst`). The macro gave SIGNOFF PASS on
route-first c. The four-copy top gave SIGNOFF FAIL for one stale row: its
DRC was clean in every deck, while the open list still called it unjudged.
Its slack stayed open on route-first c's views. Later commits changed the
default layout to route-third e and added a stricter bench run, so that run
does not stand for the current commit.

Open, each in `signoff/pending` with its figure and cause:

- The bench's midblock run fails. A START that meets a flowing stream
  stalls the chain for one or two cycles before block 0, against the
  Aveiro-ACQ Interface, Sections 3.4 and 3.5. No beat is lost. Mutants,
  gate-level simulation and coverage of the macro judge nothing while that
  run fails, so the macro's sign-off is open on the current commit. A fix of
  the sequencer passed the bench, mutants, coverage and gate-level
  simulation (commit e74952e), but its layout broke the clock limits
  through the tree builder, and it was taken out again
  (`runs/rtl-fix-start.rst`).
- The four-copy top has not been signed off whole on the current layout.
  Every group but DRC was run (`head.quad`, `rec.quad`). All pass except
  levels, which needs the macro's whole run on the same GDS to say PASS.
  Its DRC takes over two hours and was not run to its end on this layout.
  On route-first c, every deck of it was clean.
- `scan_en`, timed in the shift mode with its case analysis released, misses
  hold by 0.020 ns at one flop at the fast corner. A hold buffer on that
  branch is needed.
- The macro places 45,942 cells against the estimate of about 33,000.

RTL freeze is declared at commit 88271a7, and the RTL is that of the freeze.
The only RTL change asked for since, by the failing midblock run, is the
launch fix above, which is not in the design.

Not done: the B3I tap sets are not checked against the B3I interface
document, the clock trunk runs on Metal4 where the plan puts it on
TopMetal1 (an upper-metal trunk made the tree deeper and later in
`runs/route-third.rst`), and the capture unit's hold of a marked beat in
idle would be left without use by the launch fix. Surviving mutants 22, 29
and 92 are judged equivalent by reading only.

The design is not signed off.

## Using it

The tests of continuous integration run with

    make test

which runs the model's tests, the case and address-map checks, the unit and
array benches, the sign-off groups that need only the sources (lock, design,
bench and mutants of the macro, bench of the test top), the flow through
placement with its checks, the equivalence check of the placed netlist, the
early sign-off of both levels and the four-state simulations. It took 10
and 26 minutes in two runs on a clean checkout, most of the difference in
the equivalence proof. `make signoff` rebuilds both levels to GDS
with the views, runs the project's own checks (floorplan, clock, scan flush
of both levels, four-state, flat timing, strict antenna rules, `scan_en` in
the shift mode) and then the whole sign-off of the macro and of the test
top. `make signoff SIGNOFF_FLAGS=--record` also writes the figures of both
runs to `runs/signoff.csv`. The run from a clean checkout took 3 h 34 min
on eight cores, most of it in the DRC of the test top.

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Python 3 with pytest and NumPy, KLayout, ImageMagick for the
pictures, and the IHP SG13G2 kit in the layout flow's platform folder
(`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools,
their versions and the steps each runs are listed in `tools/README.rst`.
Results go to `build/`.
