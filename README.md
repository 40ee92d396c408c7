# Aveiro-ACQ correlator macro

`acq` is the FFT acquisition correlator of a BeiDou B1C/B3I receiver, built
as an arrayable hard macro in IHP SG13G2 at 117.5 MHz. Each copy takes 4-bit
I/Q samples from the capture memory's stream, wipes off a Doppler
hypothesis, correlates 1,024-point blocks against a B1C pilot or B3I replica
by FFT, accumulates the 512 valid lags coherently and non-coherently, and
reports the two largest lags and the window sum. Configuration and results
travel on a byte ring through the copies. The chip abuts four copies, and
`acq_quad` is that four-copy test top.

<img src="runs/acq-spares.png" alt="Routed macro with its spare groups marked" width="320">

The picture shows the routed macro of release 2.0: the logic column on the
west and the column of eight SRAMs on the east, with each buffer port's
logic in the channel between its SRAMs. The red rings mark the 72 groups of
spare cells, three columns of ten in the logic column and two groups at each
place along the middle of every pin channel and of the feedthrough band. The
four-copy top is drawn in `runs/quad.png`. The specification is
`doc/plan.rst`, the ports and protocols are in `doc/interface.rst`, the
design reviews in `doc/design_review.rst`, and what a chip team needs to
place and connect four copies in `doc/integration.rst`.

## Release 2.0

Release 2.0 is commit 55505f2, the base layout of the next tape-out.
`make signoff SIGNOFF_FLAGS=--record` on a clean clone of that commit gave
SIGNOFF PASS for `acq` and for `acq_quad`, with every one of the project's
own checks passing (`runs/release-2.0.rst`, which also lists the hand-off
views with their SHA-256 sums and the spares as built). The commits after it
change records, documents, reports and tests, not the layout or its
checks. At 55505f2 itself `make test` stops at the accumulation unit
bench, which did not connect the accumulator's new `saturated` output;
commit 954e730 connects it, a change of that bench alone.

The function is release 1.3's: STATUS[6] SATURATED, which release 1.3 made
as a functional ECO, is now part of `rtl/`, `tb/`, `model/` and `tests/`,
and `rtl/` equals release 1.3's patched copy file by file. The layout is
built again from that RTL, with 72 groups of spare cells (1,800 cells,
2.7% of the standard-cell area) so that a later fix can be made in the
metal layers alone. Every group holds a scan flop with reset, inverters,
buffers, NAND2, NOR2, AOI21, OAI21, AOI22, XOR2 and MUX2 cells with its own
tie cells, and every standard cell lies within 150 um of a group
(Specification, Section 7.5). The spare flops hang on leaves of the clock
tree and sit in the scan chains from the start. The spare plan and the
linked transform stage schedule were reviewed before the flow ran
(`doc/design_review.rst`, Sections 5 and 6). The flow gained a spare stage,
sends the SRAM clock branch 0.20 ns ahead of the latest register, repairs
setup at the clock tree and on the global routes only where it is missed,
takes the scan chains again leaf by leaf after the tree, and repairs
`scan_en`'s tree with its case analysis lifted, which together keep the
cells other than spares within 1% of release 1.3. The outline, pins and
pin order are release 1.3's, so a chip floorplan made on its LEF stands.
The ECO stage of release 1.3 has left the tree: a fix in metal alone on
release 2.0 rewires spares and keeps every cell in place, which is a stage
of another kind, and release 1.3's scripts stay at commit 9a9e9d5.

Releases are named by commit; the repository carries no tags. Release 1.3
is commit 9a9e9d5 (`runs/release-1.3.rst`), release 1.2 commit 14909f6
(`runs/release-1.2.rst`), release 1.1 commit 4b39d5b
(`runs/release-1.1.rst`) and release 1.0 commit 26586d6
(`runs/release-1.0.rst`). An earlier release is built and judged from a
clean checkout with `git checkout COMMIT` and then `make signoff`.

## Targets and results

Every figure below comes from the release run on commit 55505f2. Timing is
sign-off's, on extracted wires, at the slow corner (1.08 V, 125 C) in mode
`func` unless stated, with hold at the fast corner. Release 1.3's figure is
given where the target compares with it.

| Target | Specification | Result | Run | Commit | Status |
|---|---|---|---|---|---|
| Block cycles at averaging 5 | at most 11,000; 9,503 kept | 9,503 | bench, workload run | 55505f2 | met |
| Transform cycles per block | 7,700; 7,698 kept | 7,698 (product pass 521 beside them) | bench, workload run | 55505f2 | met |
| STATUS[6] SATURATED in `rtl/` | release 1.3's function, `rtl/` equal to its patched copy | 21 of 21 files equal; every STATUS read compared with the model; 73 of 73 mutants of the flag's lines caught | bench, `make flag-mutants` | 55505f2 | met |
| Spare cells | kinds of release 1.3's patch and common fixes, about 2% of the cell area, every cell within about 150 um of a full group | 72 groups of 25 cells, 1,800 cells, 19,204 um2 (2.7%); largest distance 127.1 um (logic column), 122.7 um (channel A), 112 to 117 um (other channels); 432 tie nets of at most 8 inputs, 1,296 open outputs; every spare kept in cell and place to the end | floorplan check, placed and final | 55505f2 | met |
| Outline, pins and pin order | release 1.3's, die area within 2,523,000 um2 | equal to release 1.3's LEF (111 pins, 238 shapes); 2,522,923 um2 | `scripts/lef_compare.py` | 55505f2 | met |
| Placed cells other than spares | within 1% of release 1.3's 40,707 | 40,774 (+0.16%), with 1,800 spares 42,574; starting utilization 55.9%, 56.7% with spares | sign-off placement group, cell breakdown | 55505f2 | met; 24% over the estimate of about 33,000, listed |
| Power, typical corner, workload | at most 46.0 mW, the spares' share stated | 46.13 mW, of it 0.38 mW the spares' (release 1.3: 45.23 mW) | whole run `acq` | 55505f2 | missed by 0.13 mW, listed |
| Setup slack, macro | +0.15 ns or better | +0.255 ns (`u_wipeoff.group_position[0]` to `u_wipeoff.carry_i[15]`; release 1.3: +0.307 ns) | sign-off slack group | 55505f2 | met |
| Hold slack, macro | 0 or better at every corner and mode | +0.120 ns at the fast corner, output hold of `e_ring_data[1]` (release 1.3: +0.127 ns) | sign-off slack group | 55505f2 | met |
| Slow view's minimum period | at most 8.36 ns, worst internal path within 0.1 ns of sign-off's or the cause stated | 8.356 ns (release 1.3: 8.394 ns); the view times the worst path 0.102 ns below sign-off, with equal data arrival, because the views' extraction and sign-off's time its two clock branches apart | views, slack group | 55505f2 | met; cause stated |
| Clock insertion delay, macro | at most 2.7 ns | 2.507 ns slow, 1.598 typical, 1.058 fast (release 1.3: 2.440, 1.541, 1.027) | clock check | 55505f2 | met |
| Clock skew, macro | within 0.6 ns | 0.463 ns slow, 0.303 typical, 0.198 fast (release 1.3: 0.432, 0.272, 0.180) | clock check | 55505f2 | met |
| Clock levels | 11 for every sink | 11 cells below `clk` for all 5,473 sinks (72 spare flops among them) | clock check | 55505f2 | met |
| Data and clock slews | 1.0 ns and 0.33 ns | no pin over; clock slew 123.8 ps at the typical corner against sign-off's 150 | sign-off electrical and clocks groups | 55505f2 | met |
| Static IR drop, macro | at most 2% | 0.104% (VSS; VDD 0.052%) | whole run `acq` | 55505f2 | met |
| Scan chains | eight through every flop | 8 chains of 683 and 684 flops (5,465 with the spare flops), flushed in one copy and in four | scan flush | 55505f2 | met |
| `scan_en` timed in the shift mode | 0 or better | hold +0.716 ns fast, setup +31.758 ns slow (release 1.3: +0.666 and +30.296 ns) | scan enable check | 55505f2 | met |
| Strict antenna rules | no violation | 0 on both levels, 31 rules | antenna check | 55505f2 | met |
| Static IR drop, test top's grid | at most 1% | 0.049% VDD, 0.050% VSS (release 1.3: 0.049% and 0.047%) | whole run `acq_quad` | 55505f2 | met |
| Liberty views against flat timing, hop paths | within 0.255 ns | 0.010 ns worst of 1,728 checks | flat timing | 55505f2 | met |
| Liberty views against flat timing, edge pins | within 0.255 ns | 0.120 ns worst of 1,248 checks, the views counted from the copies' registers (release 1.3: 0.130 ns) | flat timing | 55505f2 | met; sign-off's own run counts from copy 1's `clk` pin, listed (`tool:`) |
| Flat slack of the edge pins, four-copy top | 0 or better at every corner and mode | setup +0.132 ns at copy 0's `w_smp_data[13]`, hold +0.071 ns at copy 3's `scan_out[2]` (release 1.3: +0.172 and +0.086 ns) | flat timing | 55505f2 | met |
| Output setup, four-copy top | 0 or better, not worse than release 1.0's +0.087 ns | +0.131 ns at copy 3's `scan_out[5]`, counted from copy 1's `clk` pin (release 1.3: +0.577 ns at `e_ring_data[1]`) | sign-off slack group | 55505f2 | met; fell with chain 5's new last flop, listed |
| Hold slack, four-copy top, fast corner | 0 or better, not worse than release 1.0's +0.022 ns | +0.060 ns at the top's input `e_smp_ready` into copy 3, on the Liberty views, hold repaired on the fast corner's extracted wires (release 1.3: +0.066 ns) | sign-off slack group | 55505f2 | met |
| Power, four-copy top | typical on the workload | 184.72 mW, each copy at its own run's 46.13 mW (release 1.3: 181.09 mW) | whole run `acq_quad` | 55505f2 | stated |
| Sign-off of `acq` | SIGNOFF PASS | SIGNOFF PASS, 28 groups passed (equiv and rtl among them; frozen not applicable to a new base layout), 19 min | whole run `acq` | 55505f2 | met |
| Sign-off of `acq_quad` | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed, DRC and LVS clean, 45 min | whole run `acq_quad` | 55505f2 | met |
| Locked limits | unchanged | lock group PASS, 2 of 2 items, at both levels, from a checkout of 55505f2 beside the locked limits | `signoff run --only lock` | 55505f2 | met |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
B3I code against the B3I interface control document, the buffer
address-map check on every slot order, the full RTL with all eight SRAMs
and the saturation flag, the unit, macro and four-copy benches,
constraints for both modes, synthesis with clock gating, the fixed
floorplan with its placement regions, power grid, spare cells, scan
insertion, placement with shared ties, the clock and scan enable trees of
fixed depth, scan chains ordered by clock leaf, routing, repair on
extracted wires, path repair and GDS of the macro, its hand-off views with
the spare list (`make views`, with `make view-manifest`), the four-copy
top to GDS, flat timing of its hop and edge paths, the scan flush of the
macro and the top, the four-state simulations, the clock check, the strict
antenna check, the `scan_en` check, the design reviews of the plan, of the
spare plan and of the linked stage schedule, and the whole sign-off of
both levels from a clean checkout.

The RTL freeze of commit 6ca55b8 was lifted for release 2.0 to fold in
the saturation flag of release 1.3, and for nothing else: no review
finding needed an RTL change.

Open, in `signoff/pending` with figure and cause:

- Power on the workload is 46.13 mW at the typical corner against release
  2.0's target of 46.0 mW. The spares take 0.38 mW, nearly all of it the
  clock pins of the 72 spare flops, which stay on the tree so that a fix
  in metal alone can use them, and the free tree grew by 36 leaves for
  them. Sign-off's goal holds the release at 46.2 mW.
- The macro places 40,774 cells other than spares against the
  requirements' estimate of about 33,000. The breakdown is in the
  specification, Section 7.1.
- `tool:` Sign-off's run of the four-copy top times its edge ports on the
  copies' views from copy 1's `clk` pin, about 2.1 ns before the copies'
  registers at the slow corner. Its budget check reads the top's port
  delays as written and counts them from the top's own registers, of which
  the top has none, and three ways to give it the copies' registers failed
  in it (`runs/edge-timing.rst`, Section 2.2). The project's flat timing
  stands in. The first of the three ways was tried again on the release
  2.0 top with sign-off 1.6d, twice, and failed as before (`runs/release-2.0.rst`, Section 5).

Listed weaknesses (`runs/release-2.0.rst`, Section 7, gives each with
its figure and cause):

- The slow Liberty view times the macro's worst internal path 0.102 ns
  below sign-off. The data arrival is equal in both. The views' extraction
  and sign-off's time the path's two clock branches, the free tree that
  launches it and the wipe-off gate's branch that captures it, 0.1 ns
  apart.
- The four-copy top's output setup fell from +0.577 to +0.131 ns: chain 5
  of the macro, taken again leaf by leaf, now ends at
  `u_accum.stage_valid[4]`, and its `scan_out[5]` is the top's least
  setup as sign-off times it from copy 1's `clk` pin.
- A fix in metal alone has not been made on release 2.0; the spare plan
  rests on the design review's worked cases. A fix must keep the list of
  the spares that it uses, and the spare checks must then leave those out.
- The restart in the ring packet after a STOP passes in the testbench, but
  a mutant that keeps the engine's issued slots passes too, so the bench
  does not reach the collision that review item T1 shows, and the RTL's
  dropping of the slots rests on reading it.
- The clock tree has more insertion and skew than release 1.0's (2.507
  and 0.463 ns against 2.161 and 0.267 ns at the slow corner), within the
  limits of 2.7 and 0.6 ns.
- The write-mask pins of the SRAMs, many of which always carry one value,
  are still driven one register a pin; sharing a register would take an
  RTL change of the buffer ports (`runs/power-area-recovery.rst`,
  Section 3.5).
- The edge pins of the four-copy top keep delay cells that only sign-off's
  reference needs.
- Of the surviving mutants, 22 and 29 of the macro's draw are proved
  equivalent, and the test top's survivors 106 and 107 are proved
  equivalent at the macro's ports by induction from an all-zero start
  with `scan_en` at 0 (`make mutant-proofs`, `runs/mutants-survivors.rst`).
  Sign-off's mutants group, whose bench and proof are its own, still lists
  them.
- The rtl check rests 344 compare points, the accumulator's squares, on
  random cycles.

Not done: launch-off-shift at speed is not supported, since `scan_en`
needs about 6.1 ns to settle. A clock trunk on TopMetal1 was not tried.

## Using it

The tests of continuous integration run with

    make test

which runs the model's tests, the case and address-map checks, the tests
of the project's scripts, the mutants of the saturation flag's lines in
`rtl/`, the unit and array benches, the sign-off groups that need only the
sources (lock, design, bench and mutants of the macro, bench of the test
top), the flow through placement with its checks (the spare plan among
them), the equivalence check of the placed netlist, the early sign-off of
both levels and the four-state simulations. A local run of `.ci/run` on a clean clone with an empty home folder passed on commit 954e730 in 11 min 41 s; the commits after it change documents and run records only.

`make signoff` builds the macro and its views, builds the test top on
them, runs the project's own checks (floorplan and spare plan on the placed
and the final layout, clock, scan flush of both levels, four-state, flat
timing of the top's hop and edge pins, strict antenna rules, `scan_en` in
the shift mode) and then the whole sign-off of the macro and of the test
top. `make signoff SIGNOFF_FLAGS=--record` also writes the figures of both
runs to `runs/signoff.csv`. `make cell-breakdown` counts the macro's cells
by origin at each stage, spares apart, `make picture-spares` draws the
macro with its spare groups, `make quad-cells` counts the four-copy top's
own cells by origin, `make mutant-proofs` repeats the proofs of the
surviving mutants, `make tie-nets` reports the shared tie nets of the
routed macro, and `make power-by-unit` sets the cells, gated registers and
power of two builds side by side by unit. `scripts/lef_compare.py` holds
two LEF abstracts' outline, pins and pin order against each other.
`scripts/tree_compare.sh` and `scripts/tree_names.sh` hold the clock tree
of other builds against the current one.

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Python 3 with pytest and NumPy, KLayout, ImageMagick for the
pictures, and the IHP SG13G2 kit in the layout flow's platform folder
(`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools,
their versions and the steps each runs are listed in `tools/README.rst`.
Results go to `build/`. The run records are listed in `runs/README.rst`.
