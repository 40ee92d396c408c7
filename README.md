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

The picture shows the routed macro of release 1.0: the logic column on the
west and the column of eight SRAMs on the east, with each buffer port's
logic in the channel between its SRAMs. The four-copy top is drawn in
`runs/quad.png`. The specification is `doc/plan.rst`, the ports and
protocols are in `doc/interface.rst`, the design review in
`doc/design_review.rst`, and what a chip team needs to place and connect
four copies in `doc/integration.rst`.

## Release 1.0

Release 1.0 is commit 26586d6, tagged `v1.0`. `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of that commit gave SIGNOFF PASS
for `acq` and SIGNOFF PASS for `acq_quad`, with every one of the
project's own checks passing, in 134 min (`runs/release-1.0.rst`, which
also lists the hand-off views with their SHA-256 sums). The commits after
it change records, documents and the CI script, not the build.

## Targets and results

Every figure below comes from the release run on commit 26586d6. Timing is
sign-off's, on extracted wires, at the slow corner (1.08 V, 125 C) in mode
`func` unless stated, with hold at the fast corner.

| Target | Specification | Result | Run | Commit | Status |
|---|---|---|---|---|---|
| Block cycles at averaging 5 | at most 11,000 | 9,503 | bench, workload run | 26586d6 | met |
| Transform cycles per block | 7,700 | 7,698 (product pass 521 beside it) | bench, workload run | 26586d6 | met |
| Placed standard cells | about 33,000 | 53,332 (`BUTTERFLIES` = 2) | `make cell-breakdown` on the layout | 26586d6 | 62% over, listed |
| Outline | 1,296.00 x 1,946.70 um, at most 2,523,000 um2 | 1,296.00 x 1,946.70 um, 2,522,923 um2, 57.36% at the start | floorplan check | 26586d6 | met |
| Setup slack, macro | 0 or better | +0.399 ns | sign-off slack group | 26586d6 | met |
| Hold slack, macro, fast corner | 0 or better | +0.142 ns | sign-off slack group | 26586d6 | met |
| Clock levels | the same for every sink | 11 cells below `clk` for all 5,397 sinks | clock check | 26586d6 | met |
| Clock insertion delay, macro | at most 2.7 ns, planned 2.3 | 2.161 ns slow, 1.366 typical, 0.901 fast | clock check | 26586d6 | met |
| Clock skew, macro | within 0.6 ns | 0.267 ns slow, 0.155 typical, 0.089 fast | clock check | 26586d6 | met |
| Data and clock slews | 1.0 ns and 0.33 ns | no pin over | sign-off electrical group | 26586d6 | met |
| `scan_en` timed in the shift mode | 0 or better | hold +0.391 ns fast, setup +29.0 ns slow | scan enable check | 26586d6 | met |
| Static IR drop, macro | at most 2% | 0.059% VDD, 0.061% VSS | whole run `acq` | 26586d6 | met |
| Static IR drop, test top's grid | at most 1% | 0.054% VDD, 0.050% VSS | whole run `acq_quad` | 26586d6 | met |
| Power, macro, typical corner, workload | reported | 54.72 mW | whole run `acq` | 26586d6 | reported |
| Strict antenna rules | no violation | 0 on both levels, 31 rules | antenna check | 26586d6 | met |
| Liberty views against flat timing, hop paths | within 0.255 ns | 0.010 ns worst of 1,728 checks | flat timing | 26586d6 | met |
| Scan chains | eight through every flop | 8 chains of 673 to 674 flops, flushed in one copy and in four | scan flush | 26586d6 | met |
| Output setup, four-copy top | 0 or better | +0.087 ns at copy 3's `e_smp_valid` | sign-off slack group | 26586d6 | met, thin |
| Hold slack, four-copy top, fast corner | 0 or better | +0.022 ns at copy 0's `w_ring_data[7]`, on the Liberty views | sign-off slack group | 26586d6 | met, thin |
| Sign-off of `acq` | SIGNOFF PASS | SIGNOFF PASS, 28 groups passed, 28 min | whole run `acq` | 26586d6 | met |
| Sign-off of `acq_quad` | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed, DRC and LVS clean, 73 min | whole run `acq_quad` | 26586d6 | met |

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
top, the four-state simulations, the clock check, the strict antenna check,
the `scan_en` check, and the whole sign-off of both levels from a clean
checkout.

RTL freeze is declared at commit 6ca55b8. It holds the two RTL changes
asked for since the first freeze (88271a7): the launch fix, which starts
block 0's capture in the launch cycle, and the linked transform stages.

Open, in `signoff/pending` with its figure and cause: the macro places
53,332 cells against the estimate of about 33,000. The breakdown is in the
specification, Section 7.1.

Listed weaknesses (`runs/release-1.0.rst`, Section 7, gives each with its
figure and cause):

- The test top's hold margin on the Liberty views is +0.022 ns at copy 0's
  `w_ring_data[7]`, and its output setup margin is +0.087 ns at copy 3's `e_smp_valid`; flat timing
  gives those pins +0.156 ns of hold or more.
- Of the surviving mutants, 92 is caught by the bench and 22 and 29 of the
  macro's draw are proved equivalent. The test top's survivor 106 is caught
  by the bench with the RTL's assertions kept (`make mutant-benches`),
  though sign-off's mutants group, whose bench keeps none, still lists it;
  107 has an undecided proof and no catching test
  (`runs/mutants-survivors.rst`, Sections 3.3 and 4).
- The clock slew at the typical corner is 143 ps against sign-off's 150 ps.
- The clock tree's insertion delay moved by 0.3 ns between two builds of
  one netlist, while its depth stays at 11 (`runs/clock-tree.rst`,
  Section 3).
- The equivalence check of the placed netlist once searched for more than
  25 minutes in continuous integration, where it takes 30 to 41 s on the
  same inputs; the cause is not known.

Not done: launch-off-shift at speed is not supported, since `scan_en`
needs about 7.3 ns to settle. The clock trunk runs on Metal4, not
TopMetal1 as planned. The linked stage schedule has had no design review
of its own.

## Using it

The tests of continuous integration run with

    make test

which runs the model's tests, the case and address-map checks, the tests
of the project's scripts, the unit and array benches, the sign-off groups
that need only the sources (lock, design, bench and mutants of the macro,
bench of the test top), the flow through placement with its checks, the
equivalence check of the placed netlist, the early sign-off of both levels
and the four-state simulations. It passed on a clean clone of commit
bbc683e with an empty home folder in 5 min 58 s.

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
