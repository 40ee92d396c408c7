# Aveiro-ACQ correlator macro

`acq` is the FFT acquisition correlator of a BeiDou B1C/B3I receiver, built
as an arrayable hard macro in IHP SG13G2 at 117.5 MHz. Each copy takes 4-bit
I/Q samples from the capture memory's stream, wipes off a Doppler
hypothesis, correlates 1,024-point blocks against a B1C pilot or B3I replica
by FFT, accumulates the 512 valid lags coherently and non-coherently, and
reports the two largest lags and the window sum. Configuration and results
travel on a byte ring through the copies. The chip abuts four copies, and
`acq_quad` is that four-copy test top.

<img src="runs/eco-saturation.png" alt="Routed macro with the ECO's cells marked" width="320">

The picture shows the routed macro of release 1.3: the logic column on the
west and the column of eight SRAMs on the east, with each buffer port's
logic in the channel between its SRAMs. The rings mark the cells of the
functional ECO, its four new flops in red. The four-copy top is drawn in
`runs/quad.png`. The specification is `doc/plan.rst`, the ports and
protocols are in `doc/interface.rst`, the design review in
`doc/design_review.rst`, and what a chip team needs to place and connect
four copies in `doc/integration.rst`.

## Release 1.3

Release 1.3 is commit 9a9e9d5. `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of that commit gave SIGNOFF PASS for `acq`, the frozen group
among its groups, and SIGNOFF PASS for `acq_quad`, with every one of the
project's own checks passing, in 82 min (`runs/release-1.3.rst`, which
also lists the hand-off views with their SHA-256 sums). The commits after it change
records, documents and reports, not the build.

Release 1.3 adds STATUS[6] SATURATED, a sticky flag that is set when an
accumulation pass writes a coherent sum clamped at 20 bits or a
non-coherent sum clamped at 24 bits, so that software can tell a saturated
peak from a clean one (Aveiro-ACQ Interface, Section 5.3; Aveiro-ACQ
Specification, Section 6). Nothing else changes: block and transform
cycles, every other register, port and timing. The change is a functional
ECO on release 1.2's routed database. `rtl/`, the bench and the flow stay
as frozen at release 1.2, so `make` rebuilds release 1.2's layout, whose
final DEF is checked against its SHA-256 before the ECO starts. The RTL and
bench changes are patches in `eco/saturation`, which `make eco-sources`
applies to a copy, and `make eco-change` puts the change into the routed
database: 40 cells added, 11 removed, none moved, the four new flops on
leaves of the existing tree and in the scan chains of their neighbours
(`runs/eco-saturation.rst`). The four-copy top was built again on the new
views, and its hold repair now reads the fast corner's extracted wires
(`runs/quad-hold-extracted.rst`).

Releases are named by commit; the repository carries no tags. Release 1.2
is commit 14909f6 (`runs/release-1.2.rst`), release 1.1 commit 4b39d5b
(`runs/release-1.1.rst`) and release 1.0 commit 26586d6
(`runs/release-1.0.rst`). An earlier release is built and judged from a
clean checkout with `git checkout COMMIT` and then `make signoff`.

## Targets and results

Every figure below comes from the release run on commit 9a9e9d5, but for
the insertion between two builds, which `scripts/tree_names.sh` gave on a
working build of commit 4b39d5b, whose macro is release 1.2's start. Timing
is sign-off's, on extracted wires, at the slow corner (1.08 V, 125 C) in
mode `func` unless stated, with hold at the fast corner.

| Target | Specification | Result | Run | Commit | Status |
|---|---|---|---|---|---|
| Block cycles at averaging 5 | at most 11,000; 9,503 kept by the ECO | 9,503 | bench, workload run | 9a9e9d5 | met |
| Transform cycles per block | 7,700; 7,698 kept by the ECO | 7,698 (product pass 521 beside it) | bench, workload run | 9a9e9d5 | met |
| STATUS[6] SATURATED | set by a written clamped sum, sticky, cleared by CLEAR | every STATUS read compared with the model; coherent-only, non-coherent-only, CLEAR, STOP and four-copy cases pass; 73 of 73 mutants of the new lines caught | bench, `make eco-mutants` | 9a9e9d5 | met |
| ECO start | release 1.2's routed database | final DEF SHA-256 `ffc1504fedd55a57...` rebuilt from the tree | `make eco-start` | 9a9e9d5 | met |
| Start cells moved | 0 | 0 | sign-off frozen group | 9a9e9d5 | met |
| Cells added | at most 150 | 40 (25 logic gates, 4 scan flops, 2 multiplexers, 4 tie cells, 5 buffers); 11 removed, 0 resized, 139 nets routed again | sign-off frozen group | 9a9e9d5 | met |
| Placed standard cells | about 33,000; at most 40,900 after the ECO | 40,707 (`BUTTERFLIES` = 2; release 1.2: 40,678) | sign-off placement group | 9a9e9d5 | 23% over the estimate, listed; ECO target met |
| Power, macro, typical corner, workload | at most 45.5 mW after the ECO | 45.23 mW (release 1.2: 45.20 mW) | whole run `acq` | 9a9e9d5 | met |
| Outline | 1,296.00 x 1,946.70 um, at most 2,523,000 um2 | unchanged, 2,522,923 um2 | sign-off frozen group | 9a9e9d5 | met |
| Setup slack, macro | 0 or better | +0.307 ns (`u_port_c.read_data[16]` to the new `u_accum.coherent_clamped`; release 1.2's worst path keeps +0.333 ns) | sign-off slack group | 9a9e9d5 | met |
| Hold slack, macro, fast corner | 0 or better | +0.127 ns, output hold of `e_smp_data[30]` | sign-off slack group | 9a9e9d5 | met |
| Clock levels | the same for every sink | 11 cells below `clk` for all 5,401 sinks | clock check | 9a9e9d5 | met |
| Clock insertion delay, macro | at most 2.7 ns, and within 0.02 ns of release 1.2 | 2.440 ns slow, 1.541 typical, 1.027 fast (release 1.2: 2.440, 1.542, 1.027) | clock check | 9a9e9d5 | met |
| Clock skew, macro | within 0.6 ns | 0.432 ns slow, 0.272 typical, 0.180 fast | clock check | 9a9e9d5 | met |
| Insertion between two builds that differ in names | within 0.1 ns | 0.000 ns at every corner | `scripts/tree_names.sh` | 4b39d5b | met |
| Data and clock slews | 1.0 ns and 0.33 ns | no pin over; clock slew 135.8 ps at the typical corner against sign-off's 150 | sign-off electrical and clocks groups | 9a9e9d5 | met |
| `scan_en` timed in the shift mode | 0 or better | hold +0.666 ns fast, setup +30.296 ns slow | scan enable check | 9a9e9d5 | met |
| Static IR drop, macro | at most 2% | 0.060% | whole run `acq` | 9a9e9d5 | met |
| Static IR drop, test top's grid | at most 1% | 0.049% VDD, 0.047% VSS (release 1.2: 0.047% and 0.047%) | whole run `acq_quad` | 9a9e9d5 | met |
| Strict antenna rules | no violation | 0 on both levels, 31 rules | antenna check | 9a9e9d5 | met |
| Liberty views against flat timing, hop paths | within 0.255 ns | 0.010 ns worst of 1,728 checks | flat timing | 9a9e9d5 | met |
| Liberty views against flat timing, edge pins | within 0.255 ns | 0.130 ns worst of 1,248 checks, the views counted from the copies' registers | flat timing | 9a9e9d5 | met; sign-off's own run counts from copy 1's `clk` pin, listed (`tool:`) |
| Flat slack of the edge pins, four-copy top | 0 or better at every corner and mode | setup +0.172 ns at copy 0's `w_smp_data[24]`, hold +0.086 ns at copy 3's `e_smp_data[30]` | flat timing | 9a9e9d5 | met |
| Scan chains | eight through every flop | 8 chains of 673 to 675 flops (5,393), flushed in one copy and in four | scan flush | 9a9e9d5 | met |
| Output setup, four-copy top | 0 or better, not worse than release 1.0's +0.087 ns | +0.577 ns at copy 3's `e_ring_data[1]`, counted from copy 1's `clk` pin (release 1.2: +0.576 ns) | sign-off slack group | 9a9e9d5 | met |
| Hold slack, four-copy top, fast corner | 0 or better, not worse than release 1.0's +0.022 ns | +0.066 ns at the top's input `w_ring_data[0]` into copy 0, on the Liberty views, with hold repaired on extracted wires at a 0.03 ns margin (release 1.2: +0.077 ns at 0.10 ns on estimates) | sign-off slack group | 9a9e9d5 | met |
| Sign-off of `acq` | SIGNOFF PASS, with the frozen group | SIGNOFF PASS, 29 groups passed (frozen, equiv and rtl among them), 17 min | whole run `acq` | 9a9e9d5 | met |
| Sign-off of `acq_quad` | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed, DRC and LVS clean, 45 min | whole run `acq_quad` | 9a9e9d5 | met |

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
the four-copy top of release 1.2, judged flat and against the views, the
functional ECO of release 1.3 with its frozen sign-off, and the whole
sign-off of both levels from a clean checkout.

RTL freeze is declared at commit 6ca55b8 and stands for releases 1.1 and
1.2, whose RTL is unchanged: the clock gates of release 1.1 come from
synthesis. The freeze holds the
two RTL changes asked for since the first freeze (88271a7): the launch fix,
which starts block 0's capture in the launch cycle, and the linked
transform stages. It was lifted for the saturation flag of release 1.3
alone, whose 20 lines of RTL stand as a patch in `eco/saturation`
(`runs/eco-saturation.rst`, Section 1) while `rtl/` keeps release 1.2's.

Open, in `signoff/pending` with figure and cause:

- The macro places 40,707 cells against the requirements' estimate of
  about 33,000 (release 1.2: 40,678). The breakdown is in the
  specification, Section 7.1.
- `tool:` Sign-off's run of the four-copy top times its edge ports on the
  copies' views from copy 1's `clk` pin, about 2.08 ns before the copies'
  registers at the slow corner. Its budget check reads the top's port
  delays as written and counts them from the top's own registers, of which
  the top has none, and three ways to give it the copies' registers failed
  in it (`runs/edge-timing.rst`, Section 2.2). The project's flat timing
  stands in: it judges the edge pins flat and against the views counted
  from the registers. The top keeps 153 delay cells at its edge inputs that
  only sign-off's reference needs. The first of the three ways was tried
  again on the release 1.3 top with the same sign-off version (1.6d), and
  failed as before.

Listed weaknesses (`runs/release-1.2.rst`, Section 7, and
`runs/eco-saturation.rst`, Section 9, give each with its figure and
cause):

- The flag's testbench cases run inside the existing `saturate` runs of
  both benches, each from a reset, because sign-off's bench holds twelve
  runs at most and both benches already had twelve; their run lines are
  release 1.2's.
- Sign-off's equivalence check holds the final netlist to the release's
  synthesized netlist with the ECO's patch. The patched RTL's own
  synthesis built three rotator lanes otherwise, and against it 57
  wipe-off registers stayed undecided; the rtl check proves the final
  netlist against the patched RTL as at release 1.2, with the
  accumulator's squares on random cycles.
- The ECO's cut points come from random simulation over 65,536 patterns;
  the equivalence checks prove the result.
- Three of the four new flops stand 83 to 111 um from their logic, beside
  the nearest leaf with room, and the farthest ends the new worst setup
  path, 0.026 ns under release 1.2's. Its leaf clocks it 0.22 ns before
  its launching register, so the slow Liberty view's minimum period rose
  from 8.232 to 8.394 ns, which the test top meets by 0.116 ns.
- The layout holds no spare cells, so the ECO changed base layers; a
  metal-only ECO would need spares designed in.

- The clock tree of full nodes has more insertion and skew than release
  1.0's (2.440 and 0.433 ns against 2.161 and 0.267 ns at the slow corner),
  within the limits of 2.7 and 0.6 ns. The specification now states its
  2.44 ns, with the trunk on Metal4 and the reason, in place of the 2.3 ns
  and the TopMetal1 trunk first planned (Section 8.2).
- The write-mask pins of the SRAMs, many of which always carry one value,
  are still driven one register a pin; sharing a register would take an
  RTL change of the buffer ports (`runs/power-area-recovery.rst`,
  Section 3.5).
- The least flat setup of an edge pin of the four-copy top is +0.172 ns,
  at copy 0's `w_smp_data[24]`, behind delay cells that only sign-off's
  reference needs. The top's hold repair now reads the extracted wires of
  the fast corner with a margin of 0.03 ns from measured figures
  (`runs/quad-hold-extracted.rst`); its nets of new hold cells are still
  timed on estimates within that round.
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
bench of the test top, on the sources with the ECO's patches), the
mutants of the ECO's new RTL lines, the flow through placement with its
checks, the equivalence check of the placed netlist, the early sign-off of
both levels and the four-state simulations. It passed on a clean clone of
commit 63f98d2 with an empty home folder in 9 min 20 s.

`make signoff` rebuilds release 1.2's macro, puts the ECO into it (`make
eco-change`), builds the test top on its views, runs the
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
`make eco-sources` writes the patched RTL and bench with their design
files under `build/eco`, `make eco-edit` and `make eco-save` move the
ECO's patches into the tree for editing and back, `make eco-cells` lists
the ECO's cells by kind and `make picture-eco` draws them.

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, Python 3 with pytest and NumPy, KLayout, ImageMagick for the
pictures, and the IHP SG13G2 kit in the layout flow's platform folder
(`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools,
their versions and the steps each runs are listed in `tools/README.rst`.
Results go to `build/`. The run records are listed in `runs/README.rst`.
