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

The picture shows the routed macro of release 1.1: the logic column on the
west and the column of eight SRAMs on the east, with each buffer port's
logic in the channel between its SRAMs. The four-copy top is drawn in
`runs/quad.png`. The specification is `doc/plan.rst`, the ports and
protocols are in `doc/interface.rst`, the design review in
`doc/design_review.rst`, and what a chip team needs to place and connect
four copies in `doc/integration.rst`.

## Release 1.1

Release 1.1 is commit 4b39d5b, tagged `v1.1`. `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of that commit gave SIGNOFF PASS
for `acq` and SIGNOFF PASS for `acq_quad`, with every one of the
project's own checks passing, in 79 min (`runs/release-1.1.rst`, which
also lists the hand-off views with their SHA-256 sums). The commits after
it change records and documents, not the build.

Release 1.1 takes back area and power from release 1.0 (commit 26586d6,
tag `v1.0`, `runs/release-1.0.rst`) without a change of RTL: 40,678
placed cells against 53,332, and 45.20 mW against 54.72 mW at the typical
corner. Synthesis puts clock gates on register enables of eight bits or
more; the layout shares tie cells, lets placement add no buffers, builds
the clock and `scan_en` trees from full nodes with each gate of synthesis
one level above the leaves, repairs hold with the kit's slowest delay cell
and places the registers of the west and east outputs at their ports. Each
step and its run are in `runs/power-area-recovery.rst`.

## Targets and results

Every figure below comes from the release run on commit 4b39d5b, but for
the insertion between two builds, which `scripts/tree_names.sh` gave on a
working build of the same commit. Timing is
sign-off's, on extracted wires, at the slow corner (1.08 V, 125 C) in mode
`func` unless stated, with hold at the fast corner.

| Target | Specification | Result | Run | Commit | Status |
|---|---|---|---|---|---|
| Block cycles at averaging 5 | at most 11,000 | 9,503 | bench, workload run | 4b39d5b | met |
| Transform cycles per block | 7,700 | 7,698 (product pass 521 beside it) | bench, workload run | 4b39d5b | met |
| Placed standard cells | about 33,000; at most 44,000 for release 1.1 | 40,678 (`BUTTERFLIES` = 2; release 1.0: 53,332) | `make cell-breakdown` on the layout | 4b39d5b | 23% over the estimate, listed; release target met |
| Power, macro, typical corner, workload | at most 50.0 mW for release 1.1 | 45.20 mW (release 1.0: 54.72 mW) | whole run `acq` | 4b39d5b | met |
| Outline | 1,296.00 x 1,946.70 um, at most 2,523,000 um2 | 1,296.00 x 1,946.70 um, 2,522,923 um2, 55.78% at the start | floorplan check | 4b39d5b | met |
| Setup slack, macro | 0 or better | +0.333 ns (`u_regs.average[1]` to `u_wipeoff.carry_q[15]`; release 1.0: +0.399) | sign-off slack group | 4b39d5b | met |
| Hold slack, macro, fast corner | 0 or better | +0.127 ns, output hold of `e_smp_data[30]` (release 1.0: +0.142) | sign-off slack group | 4b39d5b | met |
| Clock levels | the same for every sink | 11 cells below `clk` for all 5,397 sinks | clock check | 4b39d5b | met |
| Clock insertion delay, macro | at most 2.7 ns, planned 2.3 | 2.440 ns slow, 1.542 typical, 1.027 fast | clock check | 4b39d5b | met, 0.14 ns over the plan |
| Clock skew, macro | within 0.6 ns | 0.433 ns slow, 0.273 typical, 0.180 fast | clock check | 4b39d5b | met |
| Insertion between two builds that differ in names | within 0.1 ns | 0.000 ns at every corner | `scripts/tree_names.sh` | 4b39d5b | met |
| Data and clock slews | 1.0 ns and 0.33 ns | no pin over; clock slew 135.8 ps at the typical corner against sign-off's 150 | sign-off electrical and clocks groups | 4b39d5b | met |
| `scan_en` timed in the shift mode | 0 or better | hold +0.666 ns fast, setup +30.293 ns slow | scan enable check | 4b39d5b | met |
| Static IR drop, macro | at most 2% | 0.060% VDD, 0.059% VSS | whole run `acq` | 4b39d5b | met |
| Static IR drop, test top's grid | at most 1% | 0.053% VDD, 0.050% VSS | whole run `acq_quad` | 4b39d5b | met |
| Strict antenna rules | no violation | 0 on both levels, 31 rules | antenna check | 4b39d5b | met |
| Liberty views against flat timing, hop paths | within 0.255 ns | 0.010 ns worst of 1,728 checks | flat timing | 4b39d5b | met |
| Scan chains | eight through every flop | 8 chains of 673 to 674 flops, flushed in one copy and in four | scan flush | 4b39d5b | met |
| Output setup, four-copy top | 0 or better, not worse than release 1.0's +0.087 ns | +0.264 ns at copy 0's `w_smp_ready` (release 1.0: +0.087 ns) | sign-off slack group | 4b39d5b | met |
| Hold slack, four-copy top, fast corner | 0 or better, not worse than release 1.0's +0.022 ns | +0.039 ns at copy 0's `w_smp_data[23]`, on the Liberty views (release 1.0: +0.022 ns) | sign-off slack group | 4b39d5b | met |
| Sign-off of `acq` | SIGNOFF PASS | SIGNOFF PASS, 28 groups passed, 17 min | whole run `acq` | 4b39d5b | met |
| Sign-off of `acq_quad` | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed, DRC and LVS clean, 44 min | whole run `acq_quad` | 4b39d5b | met |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
B3I code against the B3I interface control document, the buffer
address-map check on every slot order, the full RTL with all eight SRAMs,
the unit, macro and four-copy benches, constraints for both modes,
synthesis with clock gating, the fixed floorplan with its placement regions,
power grid, scan insertion, placement with shared ties, the clock and scan
enable trees of fixed depth, routing, repair on extracted wires, path repair
and GDS of the macro, its hand-off views (`make views`, with `make
view-manifest`), the four-copy top to GDS, flat timing of its hop paths,
the scan flush of the macro and the top, the four-state simulations, the
clock check, the strict antenna check, the `scan_en` check, the power and
area recovery of release 1.1 (both of its targets met), and the whole
sign-off of both levels from a clean checkout.

RTL freeze is declared at commit 6ca55b8 and stands for release 1.1, whose
RTL is unchanged: its clock gates come from synthesis. The freeze holds the
two RTL changes asked for since the first freeze (88271a7): the launch fix,
which starts block 0's capture in the launch cycle, and the linked
transform stages.

Open, in `signoff/pending` with its figure and cause: the macro places
40,678 cells against the requirements' estimate of about 33,000. The
breakdown is in the specification, Section 7.1.

Listed weaknesses (`runs/release-1.1.rst`, Section 7, gives each with its
figure and cause):

- The clock tree of full nodes has more insertion and skew than release
  1.0's (2.440 and 0.433 ns against 2.161 and 0.267 ns at the slow corner),
  within the limits of 2.7 and 0.6 ns but 0.14 ns over the planned 2.3 ns.
- The write-mask pins of the SRAMs, many of which always carry one value,
  are still driven one register a pin; sharing a register would take an
  RTL change of the buffer ports (`runs/power-area-recovery.rst`,
  Section 3.5).
- Flat timing of the test top's own edge inputs, which count from its ideal
  clock and which no check judges, gives -0.134 ns of setup at copy 0's
  `w_smp_valid` (release 1.0: +0.103 ns); the judged hop paths between
  copies keep 4.871 ns of setup and 0.458 ns of hold.
- The macro's setup moved by 0.33 ns between two builds with one placement
  as the trees and repairs before it changed; repair on extracted wires
  aims 0.15 ns above zero.
- Of the surviving mutants, 92 is caught by the bench and 22 and 29 of the
  macro's draw are proved equivalent. The test top's survivor 106 is caught
  by the bench with the RTL's assertions kept (`make mutant-benches`),
  though sign-off's mutants group, whose bench keeps none, still lists it;
  107 has an undecided proof and no catching test
  (`runs/mutants-survivors.rst`, Sections 3.3 and 4).
- The equivalence check of the placed netlist once searched for more than
  25 minutes in continuous integration, where it takes 30 to 41 s on the
  same inputs; the cause is not known.

Not done: launch-off-shift at speed is not supported, since `scan_en`
needs about 6.1 ns to settle. The clock trunk runs on Metal4, not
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
4b39d5b with an empty home folder in 3 min 57 s.

`make signoff` rebuilds both levels to GDS with the views, runs the
project's own checks (floorplan, clock, scan flush of both levels,
four-state, flat timing, strict antenna rules, `scan_en` in the shift mode)
and then the whole sign-off of the macro and of the test top.
`make signoff SIGNOFF_FLAGS=--record` also writes the figures of both runs
to `runs/signoff.csv`. `scripts/tree_compare.sh` builds the RTL of the
first freeze with the current flow and holds its clock tree to the current
one, and `scripts/tree_names.sh` builds the current netlist again with
other names for the trees' nets and does the same. `make cell-breakdown`
counts the macro's cells by origin at each stage, `make tie-nets` reports
the shared tie nets of the routed macro, and `make power-by-unit` sets the
cells, gated registers and power of two builds side by side by unit.

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Python 3 with pytest and NumPy, KLayout, ImageMagick for the
pictures, and the IHP SG13G2 kit in the layout flow's platform folder
(`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools,
their versions and the steps each runs are listed in `tools/README.rst`.
Results go to `build/`. The run records are listed in `runs/README.rst`.
