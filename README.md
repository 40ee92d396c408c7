# Aveiro-ACQ correlator macro

`acq` is the FFT acquisition correlator of a BeiDou B1C/B3I receiver, built
as an arrayable hard macro in IHP SG13G2 at 117.5 MHz. Each copy takes 4-bit
I/Q samples from the capture memory's stream, wipes off a Doppler
hypothesis, correlates 1,024-point blocks against a B1C pilot or B3I replica
by FFT, accumulates the 512 valid lags coherently and non-coherently, and
reports the two largest lags and the window sum. Configuration and results
travel on a byte ring through the copies. The chip abuts four copies, and
`acq_quad` is that four-copy test top.

<img src="runs/eco-spares.png" alt="Routed macro with its spare groups and the spares of release 2.1 marked" width="320">

The picture shows the routed macro of release 2.1: the logic column on the
west and the column of eight SRAMs on the east, with each buffer port's
logic in the channel between its SRAMs. The red rings mark the 72 groups of
spare cells, three columns of ten in the logic column and two groups at each
place along the middle of every pin channel and of the feedthrough band,
and the yellow dots the ten spares that release 2.1 wired in, in groups 25
and 26 of the logic column and 31 and 33 of channel A. The four-copy top is
drawn in `runs/quad.png`. The specification is `doc/plan.rst`, the ports
and protocols are in `doc/interface.rst`, the design reviews in
`doc/design_review.rst`, and what a chip team needs to place and connect
four copies in `doc/integration.rst`.

## Release 2.1

Release 2.1 is commit c2c64bc, a revision of release 2.0 in the metal and
via layers alone. `make signoff SIGNOFF_FLAGS=--record` on a clean clone
of that commit rebuilt release 2.0's layout from the tree, showed its final
DEF equal to release 2.0's, applied the change on its spare cells and gave
SIGNOFF PASS for `acq`, with the frozen group among its groups, and for
`acq_quad`, with every one of the project's own checks passing
(`runs/release-2.1.rst`, which also lists the hand-off views with their
SHA-256 sums). The commits after it change records, documents and the
view manifest's label of the GDS's make target, not the build or its
checks.

The change adds STATUS[7] POWER_SATURATED, sticky, set when an
accumulation pass writes a lag whose non-coherent sum was clamped, so that
software can tell a clamp that asks for fewer dumps from one that asks for
fewer blocks per dump; SATURATED keeps its meaning. IDENT[15:8] REVISION
reads 0x01, against 0x00 in release 2.0. Nothing else changes. `rtl/`,
`tb/` and `model/` stay release 2.0's, so that make still builds release
2.0, and the change stands beside them as the patches in
`eco/power_saturation`, which make applies to a copy (`make eco-sources`).
The ECO stage (`make eco-change`) synthesizes the patched RTL, cuts the new
logic at nets of release 2.0 that a solver proves equal, maps it onto the
spare kinds alone, takes the nearest free spares and routes only the
touched nets. It used two spare flops and eight gates. No cell was added,
removed, moved or resized; the masks of the respin are Metal1 to Metal5
and Via1 to Via4. The spares that it used are listed in
`build/eco/acq/used_spares.csv` and marked in the views' spare list.

Release 2.0 is commit 55505f2 (`runs/release-2.0.rst`), the base layout:
release 1.3's function built again with 72 groups of spare cells. Release
1.3 is commit 9a9e9d5 (`runs/release-1.3.rst`), release 1.2 commit 14909f6
(`runs/release-1.2.rst`), release 1.1 commit 4b39d5b
(`runs/release-1.1.rst`) and release 1.0 commit 26586d6
(`runs/release-1.0.rst`). Releases are named by commit; the repository
carries no tags. An earlier release is built and judged from a clean
checkout with `git checkout COMMIT` and then `make signoff`.

## Targets and results

Every figure below comes from the release run on commit c2c64bc. Timing is
sign-off's, on extracted wires, at the slow corner (1.08 V, 125 C) in mode
`func` unless stated, with hold at the fast corner. Release 2.0's figure is
given beside each, from its own release run.

| Target | Specification | Result | Run | Commit | Status |
|---|---|---|---|---|---|
| Block cycles at averaging 5 | at most 11,000; 9,503 kept | 9,503 | bench, workload run | c2c64bc | met |
| Transform cycles per block | 7,700; 7,698 kept | 7,698 (product pass 521 beside them) | bench, workload run | c2c64bc | met |
| STATUS[7] POWER_SATURATED and IDENT[15:8] REVISION | both fields, SATURATED unchanged, every STATUS and IDENT read compared with the model | every run of both benches passes on the patched copy; 45 of 45 mutants of the patch's lines caught | bench, `make eco-mutants` | c2c64bc | met |
| Metal-only change | no cell added, removed, moved or resized; only metal and via layers differ | cells added, removed, moved, resized 0; 29 nets rerouted; Metal1 to Metal5 and Via1 to Via4 differ, TopVia1 to TopMetal2 and every base layer equal to release 2.0's | sign-off frozen group | c2c64bc | met |
| Start of the ECO | release 2.0's final DEF rebuilt from the tree | SHA-256 `2db54508dd5322cc...`, release 2.0's | `make eco-start` | c2c64bc | met |
| Spares used | spare kinds only, by distance | 2 flops and 8 gates in groups 25, 26 (logic column), 31 and 33 (channel A); largest reach 224.1 um | ECO stage, floorplan check on the final layout | c2c64bc | met |
| Outline, pins and pin order | release 2.0's | equal to release 2.0's LEF made in the same run (111 pins, 238 shapes) | `make lef-compare` | c2c64bc | met |
| Placed cells | release 2.0's | 42,574, 40,774 of them other than spares (release 2.0: the same) | sign-off placement group | c2c64bc | met; 24% over the estimate of about 33,000, listed |
| Power, typical corner, workload | at most 46.2 mW | 46.13 mW (release 2.0: 46.13 mW) | whole run `acq` | c2c64bc | met; release 2.0's target of 46.0 mW missed by 0.13 mW, listed |
| Setup slack, macro | +0.15 ns or better | +0.255 ns at `u_wipeoff.carry_i[15]` (release 2.0: +0.255 ns) | sign-off slack group | c2c64bc | met |
| Hold slack, macro | 0 or better at every corner and mode | +0.120 ns at the fast corner, output hold of `e_ring_data[1]` (release 2.0: +0.120 ns) | sign-off slack group | c2c64bc | met |
| Slow view's minimum period | at most 8.36 ns | 8.356 ns (release 2.0: 8.356 ns) | test top's sign-off | c2c64bc | met |
| Clock insertion delay, macro | within 0.02 ns of release 2.0 at each corner | 2.507 ns slow, 1.598 typical, 1.058 fast (release 2.0: the same) | clock check | c2c64bc | met |
| Clock skew, macro | within 0.02 ns of release 2.0 at each corner | 0.463 ns slow, 0.303 typical, 0.198 fast (release 2.0: the same) | clock check | c2c64bc | met |
| Clock levels | 11 for every sink | 11 cells below `clk` for all 5,473 sinks | clock check | c2c64bc | met |
| Static IR drop, macro | at most 2% | 0.104% (VSS) | whole run `acq` | c2c64bc | met |
| Scan chains | eight through every flop, the used spare flops among them | 8 chains of 683 and 684 flops, flushed in one copy and in four | scan flush | c2c64bc | met |
| Strict antenna rules | no violation | 0 on both levels, 31 rules | antenna check | c2c64bc | met |
| DRC and LVS | clean | clean at both levels | whole runs | c2c64bc | met |
| Four-state simulation | no unknown output after reset | none in 442 cycles, on the patched RTL (two copies) and the routed netlist | `make xcheck xcheck-netlist` | c2c64bc | met |
| Flat timing of the four-copy top | hop and edge pins within 0.255 ns of the views, edge pins 0 or better flat | 1,728 hop and 1,248 edge checks, worst difference 0.130 ns (release 2.0: 0.120 ns), every pin met flat | flat timing | c2c64bc | met |
| Output setup, four-copy top | 0 or better | +0.097 ns at copy 3's `scan_out[5]`, counted from copy 1's `clk` pin (release 2.0: +0.131 ns) | sign-off slack group | c2c64bc | met; fell by 0.034 ns, listed |
| Hold slack, four-copy top, fast corner | 0 or better, repaired on the fast corner's extracted wires | +0.062 ns at the top's input `e_smp_ready` into copy 3, on the Liberty views (release 2.0: +0.060 ns) | sign-off slack group | c2c64bc | met |
| Sign-off of `acq` | SIGNOFF PASS with the frozen group | SIGNOFF PASS, 29 groups passed (frozen, equiv and rtl among them), 23 min | whole run `acq` | c2c64bc | met |
| Sign-off of `acq_quad` | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed, DRC and LVS clean, 46 min | whole run `acq_quad` | c2c64bc | met |
| Locked limits | unchanged | lock group PASS, 2 of 2 items, at both levels, from a checkout of c2c64bc beside the locked limits | `signoff run --only lock` | c2c64bc | met |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
B3I code against the B3I interface control document, the buffer
address-map check on every slot order, the full RTL with all eight SRAMs
and the saturation flag, the unit, macro and four-copy benches,
constraints for both modes, synthesis with clock gating, the fixed
floorplan with its placement regions, power grid, spare cells, scan
insertion, placement with shared ties, the clock and scan enable trees of
fixed depth, scan chains ordered by clock leaf, routing, repair on
extracted wires, path repair and GDS of the macro, the metal-only ECO
stage on its spares with release 2.1's change, the hand-off views with the
spare list (`make views`, with `make view-manifest`), the four-copy top to
GDS, flat timing of its hop and edge paths, the scan flush of the macro
and the top, the four-state simulations, the clock check, the LEF
comparison, the strict antenna check, the `scan_en` check, the design
reviews of the plan, of the spare plan, of the linked stage schedule and
of release 2.1's change, and the whole sign-off of both levels from a
clean checkout.

`rtl/` is release 2.0's, the base layout's; release 2.1's change stands
beside it as a patch, so that make builds both.

Open, in `signoff/pending` with figure and cause:

- Power on the workload is 46.13 mW at the typical corner against release
  2.0's target of 46.0 mW. The spares take 0.38 mW, nearly all of it the
  clock pins of the 72 spare flops. A change in metal alone cannot recover
  it, so it waits for a later base layout; sign-off's goal holds the
  release at 46.2 mW.
- The macro places 40,774 cells other than spares against the
  requirements' estimate of about 33,000. The breakdown is in the
  specification, Section 7.1.
- `tool:` Sign-off's run of the four-copy top times its edge ports on the
  copies' views from copy 1's `clk` pin, about 2.1 ns before the copies'
  registers at the slow corner, and its budget check counts the top's
  port delays from the top's own registers, of which it has none. Three
  ways to give it the copies' registers failed in it
  (`runs/edge-timing.rst`, Section 2.2), and the first was tried again on
  release 2.1's top with sign-off 1.6d and failed as before
  (`runs/release-2.1.rst`, Section 6). The project's flat timing stands
  in.

Listed misses and weaknesses (`runs/release-2.1.rst`, Section 9, gives
each with its figure and cause):

- A STOP in the very cycle in which STATUS shows the clamp of a pass's
  last lag leaves BLOCKS one short (design review item T9). `make
  stop-pass-end` fails on it and stays outside the sign-off runs. Its fix
  changes the enable of BLOCKS' clock gates, which the metal-only stage
  does not patch, so it waits for the next base layout.
- The mutant that keeps the engine's issued slots after a STOP is caught
  by the engine's unit bench (`make t1-mutant`) but cannot be seen at the
  macro's ports, so the macro's bench does not catch it.
- Metal4, Metal5, Via3 and Via4 are in release 2.1's masks only because
  the router routes a tapped net again whole, and four tapped nets had
  climbed to them.
- The router moved two untouched nets, and new wires beside chain 5's last
  flop made the view's `scan_out[5]` arc 0.024 ns longer, so the four-copy
  top's least setup fell from +0.131 to +0.097 ns.
- Bit 7's new read term joins behind its hold delay; hold there fell from
  +0.435 to +0.314 ns at the fast corner.
- The slow Liberty view times the macro's worst internal path about 0.1 ns
  below sign-off, as at release 2.0, because the two extractions time its
  two clock branches apart.
- The clock tree has more insertion and skew than release 1.0's (2.507
  and 0.463 ns against 2.161 and 0.267 ns at the slow corner), within the
  limits of 2.7 and 0.6 ns.
- The write-mask pins of the SRAMs, many of which always carry one value,
  are still driven one register a pin (`runs/power-area-recovery.rst`,
  Section 3.5).
- The edge pins of the four-copy top keep delay cells that only sign-off's
  reference needs.
- Of the surviving mutants, 22 and 29 of the macro's draw are proved
  equivalent, and the test top's survivors 106 and 107 are proved
  equivalent at the macro's ports by induction from an all-zero start
  with `scan_en` at 0 (`make mutant-proofs`, `runs/mutants-survivors.rst`).
  Sign-off's mutants group, whose bench and proof are its own, still lists
  them.
- The rtl check rests 343 compare points, the accumulator's squares, on
  random cycles.

Not done: launch-off-shift at speed is not supported, since `scan_en`
needs about 6.1 ns to settle. A clock trunk on TopMetal1 was not tried.

## Using it

The tests of continuous integration run with

    make test

which runs the model's tests, the case and address-map checks, the tests
of the project's scripts, the mutants of the saturation flag's lines in
`rtl/`, the patched copy of release 2.1 (`make eco-sources`) with its
model's tests and the mutants of the patch's lines, the unit and array
benches, the sign-off groups that need only the sources (lock, design,
bench and mutants of the macro, bench of the test top, on the patched
copy), the flow through placement with its checks (the spare plan among
them), the equivalence check of the placed netlist, the early sign-off of
both levels and the four-state simulations. A local run of `.ci/run` on a
clean clone with an empty home folder passed on commit c2c64bc in 30 min
2 s and on commit 85a5b06 in 26 min 48 s, most of it the two mutant
builds; the commits after 85a5b06 change the run record alone.

`make signoff` builds release 2.0's macro, applies release 2.1's change
on its spares (`make eco-change`), builds the views and the test top on
them, runs the project's own checks (floorplan and spare plan on the placed
and the final layout with the used spares, clock against release 2.0's
insertion and skew, LEF against release 2.0's, scan flush of both levels,
four-state, flat timing of the top's hop and edge pins, strict antenna
rules, `scan_en` in the shift mode) and then the whole sign-off of the
macro and of the test top. `make signoff SIGNOFF_FLAGS=--record` also writes the figures of both
runs to `runs/signoff.csv`. `make cell-breakdown` counts the macro's cells
by origin at each stage, spares apart, `make picture-spares` draws
release 2.0's macro with its spare groups, `make picture-eco` the released
macro with the used spares, `make eco-wires` lists the nets and layers
whose wires differ from release 2.0's, `make quad-cells` counts the four-copy top's
own cells by origin, `make mutant-proofs` repeats the proofs of the
surviving mutants, `make tie-nets` reports the shared tie nets of the
routed macro, and `make power-by-unit` sets the cells, gated registers and
power of two builds side by side by unit. `scripts/lef_compare.py` holds
two LEF abstracts' outline, pins and pin order against each other.
`scripts/tree_compare.sh` and `scripts/tree_names.sh` hold the clock tree
of other builds against the current one.

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, the Z3 solver (`z3`, for the ECO stage), `patch`, Python 3 with
pytest and NumPy, KLayout, ImageMagick for the
pictures, and the IHP SG13G2 kit in the layout flow's platform folder
(`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools,
their versions and the steps each runs are listed in `tools/README.rst`.
Results go to `build/`. The run records are listed in `runs/README.rst`.
