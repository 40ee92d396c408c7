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

The picture shows the routed macro (run route-first c): the logic column on
the west and the column of eight SRAMs on the east, with the work-buffer
logic and the feedthrough band in the channels between the SRAMs. The
four-copy top is drawn in `runs/quad.png`. The specification is in
`doc/plan.rst`, the ports and protocols in `doc/interface.rst`, and the
design review in `doc/design_review.rst`.

## Targets and results

The table compares the specification's targets with the measured results.
Each figure names the commit from which its run was made. Timing is sign-off's,
on extracted wires, at the slow corner (1.08 V, 125 C) in mode `func` unless
stated, with hold at the fast corner.

| Target | Specification | Result | Run | Commit | Status |
|---|---|---|---|---|---|
| Block cycles at averaging 5 | at most 11,000 | 9,728 | bench, workload run | 8b992d5 | met |
| Transform cycles per block | 7,700 | 8,444 | bench, workload run | 8b992d5 | missed |
| Placed standard cells | about 33,000 | 45,909 routed, without fill (`BUTTERFLIES` = 2) | route-first c | 8b992d5 | 39% over, see below |
| Starting utilization | 56% | 55.9% | place-first b2 | 8a781b7 | met |
| Outline, height over width | 1.5 | 1,946.70 / 1,296.00 um = 1.502 | place-first b2 | 8a781b7 | met |
| Setup slack, macro | 0 or better | +0.021 ns | sign-off of `acq` | 8b992d5 | met, thin |
| Hold slack, macro, fast corner | 0 or better | +0.134 ns | sign-off of `acq` | 8b992d5 | met |
| Clock insertion delay, macro | at most 2.7 ns | 2.178 ns slow, 1.364 typical, 0.933 fast | clock check | 8b992d5 | met |
| Clock skew, macro | within 0.6 ns | 0.420 ns slow, 0.259 typical, 0.190 fast | clock check | 8b992d5 | met |
| Static IR drop, macro | at most 2% of the 3% budget | 0.068% | sign-off of `acq` | 8b992d5 | met |
| Liberty views against flat timing, hop paths | within 0.255 ns | 0.010 ns worst of 1,728 checks | flat | 8a7f4f0 | met |
| Hop paths, setup and hold, four-copy top | 0 or better | setup +4.56 ns slow, hold +0.51 ns fast | flat | 8a7f4f0 | met |
| Output setup, four-copy top | 0 or better | -0.586 ns at `e_ring_valid` | quad roots | c1f998d | missed |
| Clock period on the macro's view, four-copy top | 8.51 ns | 8.615 ns needed | quad roots | c1f998d | missed |
| Scan chains | eight through every flop | 602 and 7 x 603 flops, flushed | scan flush | 8b992d5 | met |
| Sign-off of `acq` | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed | `signoff run signoff/acq.toml` | 8b992d5 | met |
| Sign-off of `acq_quad` | SIGNOFF PASS | SIGNOFF FAIL: 27 groups pass, levels among them; slack open (two rows in `signoff/pending`); DRC not judged, since its longest two decks were stopped before they ended | `signoff run signoff/acq_quad.toml` | 1b0b124 | open |

`BUTTERFLIES` is 2. With one butterfly the macro places at 34,157 cells,
nearer the estimate, but a block then takes 17,920 cycles and misses the
11,000-cycle bound, which is a locked goal. The run records in `runs/`
give both figures, and `runs/README.rst` lists every run.

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
buffer address-map check, the full RTL with all eight SRAMs, the unit, macro
and four-copy benches, constraints for both modes, synthesis, floorplan,
power grid, scan insertion, placement, clock tree, routing, repair on
extracted wires and GDS of the macro, its hand-off views (LEF, Liberty at
three corners, netlist, SPEF, SDC; `make views`), the four-copy top to GDS,
flat timing of its hop paths, the scan flush of the macro and the top, the
four-state reset simulation, the clock check and coverage (100% of lines and
99.7% of branches of the macro's RTL).

Open, each in `signoff/pending` with its figure and cause:

- The four-copy top misses output setup by 0.586 ns and the clock period on
  the macro's slow view by 0.105 ns. Its port budget counts from the top's
  ideal clock, so the copies' clock insertion (2.18 ns) and their edge
  output paths count against it. The fix lies in the macro: shorter edge
  output paths, a shorter clock trunk on TopMetal1, and about 0.15 ns more
  setup slack in butterfly 1. Five layouts that tried it are recorded in
  `runs/route-second.rst`; none kept the macro's own setup slack at zero.
- The DRC of the four-copy top has no verdict: its two longest rule decks
  were stopped by hand before they ended, in both whole runs. Every other
  deck passed, and the copies are DRC clean in their own run.
- Transforms take 8,444 cycles per block against 7,700.
- The macro places 45,909 cells against the estimate of about 33,000.

RTL freeze is declared at commit 88271a7, the last change to `rtl/`. The
routed runs of both levels asked for no RTL change: the misses above lie in
the macro's layout. A later RTL change needs a reason from a report, a
review or a failing test.

Not done: the B3I tap sets are not checked
against the B3I interface document, the scan enable tree (up to 30 cells
deep) is not timed because both modes hold `scan_en` by case analysis, and
the clock trunk runs on Metal4 where the plan puts it on TopMetal1.

The macro `acq` is signed off: its whole sign-off run on route-first c
gave SIGNOFF PASS (`runs/signoff-first.rst`, figures in `runs/signoff.csv`).
The four-copy top is not, so the design as a whole is not signed off.
`make signoff` has not yet been run as one command from a clean checkout;
its steps were run one by one on the same build.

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
of both levels, four-state, flat timing) and then the whole sign-off of the
macro and of the test top.

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Python 3 with pytest and NumPy, KLayout, ImageMagick for the
pictures, and the IHP SG13G2 kit in the layout flow's platform folder
(`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools,
their versions and the steps each runs are listed in `tools/README.rst`.
Results go to `build/`.
