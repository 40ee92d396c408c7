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

The picture shows the routed macro of release 1.2: the logic column on the
west and the column of eight SRAMs on the east, with each buffer port's
logic in the channel between its SRAMs. The four-copy top is drawn in
`runs/quad.png`. The specification is `doc/plan.rst`, the ports and
protocols are in `doc/interface.rst`, the design review in
`doc/design_review.rst`, and what a chip team needs to place and connect
four copies in `doc/integration.rst`.

## Release 1.2

Release 1.2 is commit 14909f6. `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of that commit gave SIGNOFF PASS for `acq` and SIGNOFF PASS
for `acq_quad`, with every one of the project's own checks passing, in
77 min (`runs/release-1.2.rst`, which also lists the hand-off views with
their SHA-256 sums). The commits after it change records, documents and
the mutant proofs, not the build.

Release 1.2 takes the array's edge ports under a judged check. Flat timing
of the four-copy top now judges the 100 edge pins (108 in mode `shift`) at
every corner, on flat slack and against the Liberty views counted from the
copies' registers, whose insertion each view carries as its clock tree
path arcs. The worst flat setup of an edge pin is +0.185 ns, where release
1.1 missed by 0.134 ns, and the views agree with flat within 0.120 ns.
Sign-off's own run of the top still counts the edge ports from copy 1's
`clk` pin, since its budget check reads them as written from the top's own
registers; that item stands in `signoff/pending` with a `tool:` reason,
and the top keeps 153 delay cells at its edge inputs for it (release 1.1:
197). The macro is unchanged. Each step and its run are in
`runs/edge-timing.rst`.

Releases are named by commit; the repository carries no tags. Release 1.1
is commit 4b39d5b (`runs/release-1.1.rst`) and release 1.0 commit 26586d6
(`runs/release-1.0.rst`). An earlier release is built and judged from a
clean checkout with `git checkout COMMIT` and then `make signoff`.

## Targets and results

Every figure below comes from the release run on commit 14909f6, but for
the insertion between two builds, which `scripts/tree_names.sh` gave on a
working build of commit 4b39d5b, whose macro is the same. Timing is
sign-off's, on extracted wires, at the slow corner (1.08 V, 125 C) in mode
`func` unless stated, with hold at the fast corner.

| Target | Specification | Result | Run | Commit | Status |
|---|---|---|---|---|---|
| Block cycles at averaging 5 | at most 11,000 | 9,503 | bench, workload run | 14909f6 | met |
| Transform cycles per block | 7,700 | 7,698 (product pass 521 beside it) | bench, workload run | 14909f6 | met |
| Placed standard cells | about 33,000; at most 44,000 for release 1.1 | 40,678 (`BUTTERFLIES` = 2; release 1.0: 53,332) | `make cell-breakdown` on the layout | 14909f6 | 23% over the estimate, listed; release target met |
| Power, macro, typical corner, workload | at most 50.0 mW for release 1.1 | 45.20 mW (release 1.0: 54.72 mW) | whole run `acq` | 14909f6 | met |
| Outline | 1,296.00 x 1,946.70 um, at most 2,523,000 um2 | 1,296.00 x 1,946.70 um, 2,522,923 um2, 55.78% at the start | floorplan check | 14909f6 | met |
| Setup slack, macro | 0 or better | +0.333 ns (`u_regs.average[1]` to `u_wipeoff.carry_q[15]`) | sign-off slack group | 14909f6 | met |
| Hold slack, macro, fast corner | 0 or better | +0.127 ns, output hold of `e_smp_data[30]` | sign-off slack group | 14909f6 | met |
| Clock levels | the same for every sink | 11 cells below `clk` for all 5,397 sinks | clock check | 14909f6 | met |
| Clock insertion delay, macro | at most 2.7 ns, specified at 2.44 ns | 2.440 ns slow, 1.542 typical, 1.027 fast | clock check | 14909f6 | met |
| Clock skew, macro | within 0.6 ns | 0.433 ns slow, 0.273 typical, 0.180 fast | clock check | 14909f6 | met |
| Insertion between two builds that differ in names | within 0.1 ns | 0.000 ns at every corner | `scripts/tree_names.sh` | 4b39d5b | met |
| Data and clock slews | 1.0 ns and 0.33 ns | no pin over; clock slew 135.8 ps at the typical corner against sign-off's 150 | sign-off electrical and clocks groups | 14909f6 | met |
| `scan_en` timed in the shift mode | 0 or better | hold +0.666 ns fast, setup +30.293 ns slow | scan enable check | 14909f6 | met |
| Static IR drop, macro | at most 2% | 0.060% VDD, 0.059% VSS | whole run `acq` | 14909f6 | met |
| Static IR drop, test top's grid | at most 1% | 0.047% VDD, 0.047% VSS (release 1.1: 0.053% and 0.050%) | whole run `acq_quad` | 14909f6 | met |
| Strict antenna rules | no violation | 0 on both levels, 31 rules | antenna check | 14909f6 | met |
| Liberty views against flat timing, hop paths | within 0.255 ns | 0.010 ns worst of 1,728 checks | flat timing | 14909f6 | met |
| Liberty views against flat timing, edge pins | within 0.255 ns | 0.120 ns worst of 1,248 checks, the views counted from the copies' registers (release 1.1: 2.49 ns, not judged) | flat timing | 14909f6 | met; sign-off's own run counts from copy 1's `clk` pin, listed (`tool:`) |
| Flat slack of the edge pins, four-copy top | 0 or better at every corner and mode | setup +0.185 ns at copy 0's `w_smp_data[24]`, hold +0.086 ns at copy 3's `e_smp_data[30]` (release 1.1: -0.134 ns at copy 0's `w_smp_valid`, not judged) | flat timing | 14909f6 | met |
| Scan chains | eight through every flop | 8 chains of 673 to 674 flops, flushed in one copy and in four | scan flush | 14909f6 | met |
| Output setup, four-copy top | 0 or better, not worse than release 1.0's +0.087 ns | +0.576 ns at copy 3's `e_ring_data[1]`, counted from copy 1's `clk` pin (release 1.1: +0.264 ns, counted from the ideal edge) | sign-off slack group | 14909f6 | met |
| Hold slack, four-copy top, fast corner | 0 or better, not worse than release 1.0's +0.022 ns | +0.077 ns at the top's input `w_ring_data[0]` into copy 0, on the Liberty views (release 1.1: +0.039 ns) | sign-off slack group | 14909f6 | met |
| Sign-off of `acq` | SIGNOFF PASS | SIGNOFF PASS, 28 groups passed, 16 min | whole run `acq` | 14909f6 | met |
| Sign-off of `acq_quad` | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed, DRC and LVS clean, 43 min | whole run `acq_quad` | 14909f6 | met |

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
area recovery of release 1.1 (both of its targets met), the edge timing of
the four-copy top of release 1.2, judged flat and against the views, and
the whole sign-off of both levels from a clean checkout.

RTL freeze is declared at commit 6ca55b8 and stands for releases 1.1 and
1.2, whose RTL is unchanged: the clock gates of release 1.1 come from
synthesis. The freeze holds the
two RTL changes asked for since the first freeze (88271a7): the launch fix,
which starts block 0's capture in the launch cycle, and the linked
transform stages.

Open, in `signoff/pending` with figure and cause:

- The macro places 40,678 cells against the requirements' estimate of
  about 33,000. The breakdown is in the specification, Section 7.1.
- `tool:` Sign-off's run of the four-copy top times its edge ports on the
  copies' views from copy 1's `clk` pin, about 2.08 ns before the copies'
  registers at the slow corner. Its budget check reads the top's port
  delays as written and counts them from the top's own registers, of which
  the top has none, and three ways to give it the copies' registers failed
  in it (`runs/edge-timing.rst`, Section 2.2). The project's flat timing
  stands in: it judges the edge pins flat and against the views counted
  from the registers. The top keeps 153 delay cells at its edge inputs that
  only sign-off's reference needs.

Listed weaknesses (`runs/release-1.2.rst`, Section 7, gives each with its
figure and cause):

- The clock tree of full nodes has more insertion and skew than release
  1.0's (2.440 and 0.433 ns against 2.161 and 0.267 ns at the slow corner),
  within the limits of 2.7 and 0.6 ns. The specification now states its
  2.44 ns, with the trunk on Metal4 and the reason, in place of the 2.3 ns
  and the TopMetal1 trunk first planned (Section 8.2).
- The write-mask pins of the SRAMs, many of which always carry one value,
  are still driven one register a pin; sharing a register would take an
  RTL change of the buffer ports (`runs/power-area-recovery.rst`,
  Section 3.5).
- The least flat setup of an edge pin of the four-copy top is +0.185 ns,
  at copy 0's `w_smp_data[24]`, behind delay cells that only sign-off's
  reference needs. The top's hold repair reads wires of nominal RC, and
  its margin of 0.10 ns stands in for the fast corner's smaller RC.
- The macro's setup moved by 0.33 ns between two builds with one placement
  as the trees and repairs before it changed; repair on extracted wires
  aims 0.15 ns above zero.
- Of the surviving mutants, 92 is caught by the bench and 22 and 29 of the
  macro's draw are proved equivalent. The test top's survivors 106 and 107
  are proved equivalent at the macro's ports by induction, with conditions
  under which each changed register must equal the design's, from an
  all-zero start with `scan_en` at 0 (`make mutant-proofs`,
  `runs/mutants-survivors.rst`, Sections 4.5 and 4.6); 106 is also caught
  by the bench with the RTL's assertions kept. Sign-off's mutants group,
  whose bench and proof are its own, still lists both.
- The equivalence check of the placed netlist once searched for more than
  25 minutes in continuous integration, where it takes 30 to 41 s on the
  same inputs; the cause is not known.

Not done: launch-off-shift at speed is not supported, since `scan_en`
needs about 6.1 ns to settle. A clock trunk on TopMetal1 was not tried.
The linked stage schedule has had no design review of its own.

## Using it

The tests of continuous integration run with

    make test

which runs the model's tests, the case and address-map checks, the tests
of the project's scripts, the unit and array benches, the sign-off groups
that need only the sources (lock, design, bench and mutants of the macro,
bench of the test top), the flow through placement with its checks, the
equivalence check of the placed netlist, the early sign-off of both levels
and the four-state simulations. It passed on a clean clone of commit
14909f6 with an empty home folder in 4 min 21 s.

`make signoff` rebuilds both levels to GDS with the views, runs the
project's own checks (floorplan, clock, scan flush of both levels,
four-state, flat timing of the top's hop and edge pins, strict antenna
rules, `scan_en` in the shift mode)
and then the whole sign-off of the macro and of the test top.
`make signoff SIGNOFF_FLAGS=--record` also writes the figures of both runs
to `runs/signoff.csv`. `scripts/tree_compare.sh` builds the RTL of the
first freeze with the current flow and holds its clock tree to the current
one, and `scripts/tree_names.sh` builds the current netlist again with
other names for the trees' nets and does the same. `make cell-breakdown`
counts the macro's cells by origin at each stage, `make quad-cells` counts
the four-copy top's own cells by origin, `make mutant-proofs` repeats the
proofs of the surviving mutants, `make tie-nets` reports
the shared tie nets of the routed macro, and `make power-by-unit` sets the
cells, gated registers and power of two builds side by side by unit.

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Python 3 with pytest and NumPy, KLayout, ImageMagick for the
pictures, and the IHP SG13G2 kit in the layout flow's platform folder
(`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools,
their versions and the steps each runs are listed in `tools/README.rst`.
Results go to `build/`. The run records are listed in `runs/README.rst`.
