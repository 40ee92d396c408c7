# Aveiro-ACQ correlator macro

`acq` is the FFT acquisition correlator of a BeiDou B1C/B3I receiver, built
as an arrayable hard macro in IHP SG13G2 at 117.5 MHz. Each copy takes 4-bit
I/Q samples from the capture memory's stream, wipes off a Doppler
hypothesis, correlates 1,024-point blocks against a B1C pilot or B3I replica
by FFT, accumulates the 512 valid lags coherently and non-coherently, and
reports the two largest lags and the window sum. Configuration and results
travel on a byte ring through the copies. The chip abuts four copies, and
`acq_quad` is that four-copy test top.

![Placed macro](runs/acq-place.png)

The picture shows the placed macro: the logic column on the west and the
column of eight SRAMs on the east, with the channels between the SRAMs
holding the work-buffer logic and the feedthrough band. The specification is in `doc/plan.rst`, the
ports and protocols in `doc/interface.rst`, and the design review in
`doc/design_review.rst`.

## Targets and results

The table compares the specification's targets with the measured results.
Each figure names the commit of the run that made it. Timing is at the slow
corner in the functional mode unless stated.

| Target | Specification | Result | Commit | Status |
|---|---|---|---|---|
| Block cycles at averaging 5 | at most 11,000 | 9,728 (bench, workload run) | 8687064 | met |
| Transform cycles per block | 7,700 | 8,444 (bench, workload run) | 8687064 | missed |
| Placed standard cells | about 33,000 | 40,820 (`BUTTERFLIES` = 2) | 8a781b7 | 24% over, see below |
| Starting utilization | 56% | 55.9% | 8a781b7 | met |
| Outline aspect (height / width) | 1.5 | 1,946.70 / 1,296.00 um = 1.502 | 8a781b7 | met |
| Setup slack after placement (ideal clocks) | no worse than -0.43 ns | +0.669 ns | 8a781b7 | met |
| Setup slack, routed, `func` | 0 or better | not routed yet | | open |
| Hold slack, routed, fast corner | 0 or better | not routed yet | | open |
| Clock insertion delay | at most 2.7 ns | not built yet | | open |
| Clock skew | within 0.6 ns | not built yet | | open |
| Static IR drop | at most 3% per rail | not run yet | | open |
| Liberty views against flat timing, hop paths | within 0.255 ns | not run yet | | open |
| Sign-off `acq` | SIGNOFF PASS | not run yet | | open |
| Sign-off `acq_quad` | SIGNOFF PASS | not run yet | | open |

`BUTTERFLIES` is 2. With one butterfly the macro places at 34,157 cells,
nearer the estimate, but a block then takes 17,920 cycles and misses the
11,000-cycle bound, which is a locked goal. The run records in `runs/`
give both figures.

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
buffer address-map check, the full RTL with all eight SRAMs, unit benches,
the macro's testbench (twelve runs, all passing), the four-copy benches,
constraints for both modes, synthesis with scan-ready registers, the
floorplan, power grid, scan insertion and placement of the macro.

Open: clock tree, routing and GDS of both levels, hand-off views, flat timing
across the four-copy top, the scan flush simulation, the four-state reset
simulation, coverage, the full sign-off at both levels and RTL freeze. The
design is not signed off. Every open item of the sign-off stands in
`signoff/pending` with its reason.

## Using it

The tests of continuous integration run with

    make test

which runs the model's tests, the case and address-map checks, the unit and
array benches, the sign-off groups that need only the sources (lock, design,
bench, mutants), the flow through placement with its checks, the equivalence
check of the placed netlist and the early sign-off of both levels. `make
signoff` rebuilds both levels and runs the whole sign-off.

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Python 3 with pytest and NumPy, KLayout, and the IHP SG13G2 kit
in the layout flow's platform folder (`$FLOW_HOME`). The synthesis,
layout, simulation and equivalence tools, their versions and the steps each
runs are listed in `tools/README.rst`. Results go to `build/`.
