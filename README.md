# Aveiro-ACQ correlator macro

`acq` is the FFT acquisition correlator of a BeiDou B1C/B3I receiver, built
as an arrayable hard macro in IHP SG13G2 at 117.5 MHz. Each copy takes 4-bit
I/Q samples from the capture memory's stream, wipes off a Doppler
hypothesis, correlates 1,024-point blocks against a B1C pilot or B3I replica
by FFT, accumulates the 512 valid lags coherently and non-coherently, and
reports the two largest lags and the window sum. Configuration and results
travel on a byte ring through the copies. The chip abuts four copies, and
`acq_quad` is that four-copy test top.

<img src="runs/acq-route.png" alt="Routed macro" width="320">

The picture shows the routed macro of run closure-first: the logic column
on the west and the column of eight SRAMs on the east, with each buffer
port's logic in the channel between its SRAMs. The four-copy top is drawn
in `runs/quad.png`. The specification is `doc/plan.rst`, the ports and
protocols are in `doc/interface.rst`, the design review in
`doc/design_review.rst`, and what a chip team needs to place and connect
four copies in `doc/integration.rst`.

## Targets and results

Each figure names the run and the commit that made it. Timing is
sign-off's, on extracted wires, at the slow corner (1.08 V, 125 C) in mode
`func` unless stated, with hold at the fast corner. The layout is run
closure-first (`runs/closure-first.rst`).

| Target | Specification | Result | Run | Commit | Status |
|---|---|---|---|---|---|
| Block cycles at averaging 5 | at most 11,000 | 9,503 | bench, workload run | 6687e95 | met |
| Transform cycles per block | 7,700 | 7,698 (product pass 521 beside it) | bench, workload run | 6687e95 | met |
| Placed standard cells | about 33,000 | 53,339 (`BUTTERFLIES` = 2) | closure-first | 6687e95 | 62% over, listed |
| Outline | 1,296.00 x 1,946.70 um, at most 2,523,000 um2 | 1,296.00 x 1,946.70 um, 2,522,923 um2, 57.4% at the start | floorplan check | 6687e95 | met |
| Setup slack, macro | 0 or better | +0.399 ns | sign-off slack group | 6687e95 | met |
| Hold slack, macro, fast corner | 0 or better | +0.142 ns | sign-off slack group | 6687e95 | met |
| Clock levels | the same for every sink | 11 cells below `clk` for all 5,397 sinks | clock check | 6687e95 | met |
| Clock insertion delay, macro | at most 2.7 ns, planned 2.3 | 2.161 ns slow, 1.366 typical, 0.901 fast | clock check | 6687e95 | met |
| Clock skew, macro | within 0.6 ns | 0.267 ns slow, 0.155 typical, 0.089 fast | clock check | 6687e95 | met |
| Data and clock slews | 1.0 ns and 0.33 ns | no pin over | sign-off electrical group | 6687e95 | met |
| `scan_en` timed in the shift mode | 0 or better | hold +0.391 ns fast, setup +29.0 ns slow | scan enable check | 6687e95 | met |
| Static IR drop, macro | at most 2% | 0.059% VDD, 0.061% VSS | whole run `acq` | 6687e95 | met |
| Power, macro, typical corner, workload | reported | 54.72 mW | whole run `acq` | 6687e95 | reported |
| Strict antenna rules | no violation | 0 on both levels, 31 rules | antenna check | 6687e95 | met |
| Liberty views against flat timing, hop paths | within 0.255 ns | 0.010 ns worst of 1,728 checks | flat timing | 6687e95 | met |
| Scan chains | eight through every flop | 8 chains of 673 to 674 flops, flushed in one copy and in four | scan flush | 6687e95 | met |
| Sign-off of `acq` | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed, 52 min | whole run `acq` | 6687e95 | met |
| Output setup, four-copy top | 0 or better | -0.012 ns at copy 3's `e_ring_data[1]` | sign-off slack group (`quad-part`) | 6687e95 | missed, listed |
| Hold slack, four-copy top, fast corner | 0 or better | +0.022 ns at copy 0's `w_ring_data[7]` | sign-off slack group (`quad-part`) | 6687e95 | met, thin |
| Sign-off of `acq_quad` | SIGNOFF PASS | SIGNOFF OPEN: 29 groups passed, DRC and LVS clean, slack open on the listed output row | whole run `acq_quad` | 6687e95 | open |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
B3I code against the B3I interface control document, the buffer
address-map check on every slot order, the full RTL with all eight SRAMs,
the unit, macro and four-copy benches, constraints for both modes,
synthesis, the fixed floorplan with its placement regions, power grid, scan
insertion, placement, the clock and scan enable trees of fixed depth,
routing, repair on extracted wires, path repair and GDS of the macro, its
hand-off views (`make views`, with `make view-manifest`), the four-copy top
to GDS, flat timing of its hop paths, the scan flush of the macro and the
top, the four-state simulations, the clock check, the strict antenna check
and the `scan_en` check.

RTL freeze is declared at commit 6ca55b8. It holds the two RTL changes
asked for since the first freeze (88271a7): the launch fix, which starts
block 0's capture in the launch cycle, and the linked transform stages.

Open, each in `signoff/pending` with its figure and cause:

- The four-copy top misses output setup by 0.012 ns at copy 3's
  `e_ring_data[1]`. In the macro that pin is reached through four small
  repair inverters and two hold buffers, and the macro's path repair ends
  short of its edge aim (`runs/closure-first.rst`, Section 6).
- The macro places 53,339 cells against the estimate of about 33,000. The
  breakdown is in the specification, Section 7.1.

In the working tree the macro's whole run gave SIGNOFF PASS and the test
top's SIGNOFF OPEN on that one row. A `make signoff` from a clean checkout
has not been run on this commit.

Of the surviving mutants, 92 is caught by the bench and 22 and 29 of the
macro's draw are proved equivalent. The test top's survivors 106 and 107
have undecided proofs and no catching test (`runs/mutants-survivors.rst`).

Not done: launch-off-shift at speed is not supported, since `scan_en`
needs about 7.3 ns to settle. The clock trunk runs on Metal4. The linked
stage schedule has had no design review of its own. The clock tree's
insertion delay moved by 0.3 ns between two builds of one netlist, while
its depth stays at 11 (`runs/clock-tree.rst`, Section 3). The clock slew
at the typical corner is 143 ps against sign-off's 150 ps.

## Using it

The tests of continuous integration run with

    make test

which runs the model's tests, the case and address-map checks, the tests
of the project's scripts, the unit and array benches, the sign-off groups
that need only the sources (lock, design, bench and mutants of the macro,
bench of the test top), the flow through placement with its checks, the
equivalence check of the placed netlist, the early sign-off of both levels
and the four-state simulations. It passed on a clean clone of commit
6624169 with an empty home folder in 8 min 39 s.

`make signoff` rebuilds both levels to GDS with the views, runs the
project's own checks (floorplan, clock, scan flush of both levels,
four-state, flat timing, strict antenna rules, `scan_en` in the shift mode)
and then the whole sign-off of the macro and of the test top.
`make signoff SIGNOFF_FLAGS=--record` also writes the figures of both runs
to `runs/signoff.csv`. `scripts/tree_compare.sh` builds the RTL of the
first freeze with the current flow and holds its clock tree to the current
one.

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Python 3 with pytest and NumPy, KLayout, ImageMagick for the
pictures, and the IHP SG13G2 kit in the layout flow's platform folder
(`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools,
their versions and the steps each runs are listed in `tools/README.rst`.
Results go to `build/`. The run records are listed in `runs/README.rst`.
