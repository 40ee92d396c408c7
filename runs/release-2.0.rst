Release 2.0: spare cells
========================

Release 2.0 is commit 55505f2: release 1.3's function built again from its
RTL, with 72 groups of spare cells designed into the layout so that a later
fix can be made in the metal layers alone (Specification, Section 7.5).
This record gives the release run that judged it: ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of that commit, with an empty
build folder, on eight threads (``CORES`` = 8), started at 11:22:49 UTC on
2026-12-22. Every figure below comes from that run unless a line says
otherwise. The commits after 55505f2 change records, documents, reports and
tests of the scripts, not the build.

1. Verdicts
-----------

==========================  ================================  ==========================
Step                        Result                            Time
==========================  ================================  ==========================
Macro to GDS and views      ``make final views``              to about 11:26, 3 min
Test top to GDS             ``make quad``                     to 11:26:14, 1 min
Own checks                  every check passed (Section 4)    to about 11:42, 16 min
Whole sign-off, ``acq``     SIGNOFF PASS, 28 groups passed    to 12:01:14, 19 min of it
                                                              DRC
Whole sign-off,             SIGNOFF PASS, 29 groups passed    to 12:46:38, 45 min of it
``acq_quad``                                                  DRC
``make signoff``            every step passed                 83 min 50 s in all
==========================  ================================  ==========================

The run's final DEF of the macro has the SHA-256 ``2db54508dd5322cc...``,
its routed netlist ``abd84c423b47a5b7...`` and the test top's final DEF
``32e98c46217e85ae...``: the same as those of the working build on which
release 2.0 was developed, and of an earlier clean run of the same commit.
The pictures ``runs/acq-spares.png`` (``make picture-spares``) and
``runs/quad.png`` (``make quad-picture``) come from builds whose final DEFs
have these sums.

2. Whole sign-off of the macro
------------------------------

``signoff run signoff/acq.toml -j 8 --record`` gave the lines below, after
three groups that were not applicable (lock, rebuilt and frozen: release
2.0 is a new base layout, so nothing is frozen)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  placement    3 of 3 items passed, 48 s
    PASS  crossings    2 of 2 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  coverage     6 of 6 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  bench        15 of 15 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 121 s
    PASS  corners      12 of 12 items passed, 121 s
    PASS  slack        30 of 30 items passed, 121 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  constrained  19 of 19 items passed, 178 s
    PASS  exceptions   3 of 3 items passed, 178 s
    PASS  clocks       10 of 10 items passed, 179 s
    PASS  sdc          20 of 20 items passed, 179 s
    PASS  rtl          7 of 7 items passed, 340 s
    PASS  lvs          11 of 11 items passed, 406 s
    PASS  macros       11 of 11 items passed, 428 s
    PASS  power        3 of 3 items passed, 428 s
    PASS  routing      6 of 6 items passed, 686 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  mutants      3 of 3 items passed, 852 s
    PASS  gatesim      24 of 24 items passed, 921 s
    PASS  drc          3 of 3 items passed, 1150 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked limits beside it, so the lock group had nothing to
compare there (Section 5). The goals group held the locked goals and
release 2.0's own: block cycles 9,503 (at most 11,000, and exactly 9,503),
die area 2,522,923 um2 (at most 2,523,000), placed cells 42,574 (at most
42,914) and power 46.133 mW (at most 46.2; the release's target of 46.0 is
missed, Section 7). The mutants group's two survivors are 22 and 29, as at
release 1.3. The rtl check rested 344 of 18,483 compare points, the
accumulator's squares, on 20,000 random cycles (release 1.3: 346).

Slack by corner and mode, before and after. Release 1.3's record gives its
figures at the slow corner for setup and the fast corner for hold only; its
other corners were not rebuilt for this record.

======  ======  ==========  ==========  ==========================================
Mode    Corner  Setup (ns)  Hold (ns)   Least setup / least hold endpoint, 2.0
======  ======  ==========  ==========  ==========================================
func    slow    +0.255      +0.390      ``u_wipeoff.carry_i[15]`` /
                                        ``u_port_c.sram_write_data[86]`` (scan)
func    typ     +2.533      +0.231      ``u_stream.west_count[1]`` from
                                        ``w_smp_valid`` / the same scan path
func    fast    +3.054      +0.120      the same / output hold of
                                        ``e_ring_data[1]``
shift   slow    +31.746     +0.390      ``u_wipeoff.carry_i[15]`` / scan path
shift   typ     +34.023     +0.231      ``u_stream.west_count[1]`` / scan path
shift   fast    +34.544     +0.120      the same / ``e_ring_data[1]``
======  ======  ==========  ==========  ==========================================

Release 1.3 gave setup +0.307 ns (slow, ``func``, to
``u_accum.coherent_clamped``) and hold +0.127 ns (fast, output hold of
``e_smp_data[30]``).

=========================  ===================================  ===========================
Figure                     Release 2.0                          Release 1.3
=========================  ===================================  ===========================
Power, typical, workload   46.13 mW: 35.00 internal, 11.12      45.23 mW: 34.46, 10.76,
                           switching, 0.011 leakage; 6.35       0.011; 5.96 clock, 15.61
                           clock, 16.02 registers, 8.70 logic,  registers, 8.60 logic,
                           15.06 SRAMs                          15.06 SRAMs
Spares' share of power     0.377 mW, nearly all of it the 72    n/a
                           spare flops' clock pins (5.2 uW a
                           flop); the free tree grew from 409
                           to 445 leaves for them
Insertion (own check)      2.507 / 1.598 / 1.058 ns             2.440 / 1.541 / 1.027 ns
Skew (own check)           0.463 / 0.303 / 0.198 ns             0.432 / 0.272 / 0.180 ns
Clock, sign-off's          latency 2.142 ns, skew 0.406 ns,     latency 2.082 ns, skew
                           port-register skew 0.159 ns (slow);  0.397 ns, port-register
                           slew 123.8 ps typical                skew 0.110 ns; slew
                                                                135.8 ps
IR drop                    0.104% VSS, 0.052% VDD               0.060% VDD
Placed cells               42,574: 40,774 other than spares     40,707
                           (+0.16%) and 1,800 spares
Synthesized cells          32,047; registers 5,393              31,856 (patched); 5,393
Starting utilization       55.92% with spares (floorplan        55.78%
                           check); 55.9% without, 56.7% with
                           by the plan (Section 7.5)
Block / transform cycles   9,503 / 7,698 (product pass 521)     9,503 / 7,698 (521)
=========================  ===================================  ===========================

Insertion and skew are given for the slow, typical and fast corners in
that order. The count by origin, with the spares in a row of their own, is
in the Specification, Section 7.1, and in the ``placed_cells`` row of
``signoff/pending``.

3. Whole sign-off of the test top
---------------------------------

``signoff run signoff/acq_quad.toml -j 8 --record`` ran next, on the copies'
views and GDS of this run, after three groups that were not applicable
(lock, frozen and rebuilt)::

    PASS  size         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  structure    6 of 6 items passed, 2 s
    PASS  equiv        3 of 3 items passed, 2 s
    PASS  crossings    4 of 4 items passed, 2 s
    PASS  rtl          3 of 3 items passed, 3 s
    PASS  antenna      1 of 1 items passed, 6 s
    PASS  placement    3 of 3 items passed, 9 s
    PASS  parasitics   3 of 3 items passed, 9 s
    PASS  slack        36 of 36 items passed, 10 s
    PASS  corners      12 of 12 items passed, 10 s
    PASS  electrical   19 of 19 items passed, 10 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  clocks       2 of 2 items passed, 66 s
    PASS  constrained  19 of 19 items passed, 66 s
    PASS  exceptions   3 of 3 items passed, 66 s
    PASS  sdc          20 of 20 items passed, 67 s
    PASS  bench        15 of 15 items passed, 126 s
    PASS  macros       7 of 7 items passed, 128 s
    PASS  power        3 of 3 items passed, 140 s
    PASS  gatesim      24 of 24 items passed, 141 s
    PASS  ir           2 of 2 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  routing      6 of 6 items passed, 396 s
    PASS  lvs          10 of 10 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 676 s
    PASS  drc          3 of 3 items passed, 2720 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_quad: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The slack group times the top on the copies' Liberty views, counted from
copy 1's ``clk`` pin (Section 5). The levels group held the copies to the
macro's whole run of the same GDS. The mutants group's survivors are 106
and 107, as at release 1.3.

========================  ==================================================
Figure                    Value
========================  ==================================================
Setup slack, slow         +0.131 ns, copy 3 to the top's output
                          ``scan_out[5]`` (release 1.3: +0.577 ns at
                          ``e_ring_data[1]``). Chain 5 of the macro now
                          ends at ``u_accum.stage_valid[4]``, whose output
                          setup inside the macro is +2.588 ns
Hold slack, fast          +0.060 ns, the top's input ``e_smp_ready`` to
                          copy 3, hold repaired on the fast corner's
                          extracted wires (release 1.3: +0.066 ns)
Slack by corner           setup +0.131 / +1.790 / +2.519 ns, hold +0.199 /
                          +0.096 / +0.060 ns (slow, typical, fast) in
                          ``func``; ``shift`` has the same hold and setup
                          of +31.621 ns or more
Minimum period, slow      0.154 ns of slack at copy 0's ``clk`` on the
                          slow view: 8.356 ns (release 1.3: 8.394 ns)
Power, typical, workload  184.72 mW: each copy counted at the 46.13 mW of
                          its own run, and the top's own cells (release
                          1.3: 181.09 mW)
IR drop, VDD / VSS        0.049% (0.592 mV) / 0.050% (0.604 mV) over the
                          TopMetal2 grid, at most 1%
Die area                  5,241.60 x 1,985.76 um, 10,408,560 um2, at most
                          10,409,000
Placed cells of the top   353, 152 of them delay cells and 13 setup repair
                          buffers (release 1.3: 345, 153 delay cells)
Timed endpoints           528
========================  ==================================================

4. Own checks
-------------

``make signoff`` ran the project's own checks before sign-off, each on the
layouts of this run.

=======================  ===================================================
Check                    Result
=======================  ===================================================
Floorplan, placed        every item, with the spare plan: 72 of 72 groups
                         full, 1,800 spares (sdff 72, inv 216, buf 144,
                         nand2 216, nor2 216, a21oi 144, o21ai 72, a22oi
                         144, xor2 72, mux2 72, tielo 360, tiehi 72), all
                         fixed, groups by region logic 30, A 10, W0 8,
                         band 8, W1 8, W2 8; 432 tie nets (2,880 inputs),
                         each of its own group with at most 8 loads; 1,296
                         open outputs and 72 flops in the chains only
Spare plan, final        the same on the routed layout, and the 1,800
                         spares of the placed DEF unchanged in cell, place
                         and orientation; largest distance from a cell to a
                         full group (um): logic 127.1, A 122.7, W0 112.3,
                         band 116.5, W1 114.3, W2 112.5, for 40,774 cells,
                         limit 150
Clock, three corners     5,473 sinks (72 spare flops and 8 SRAMs among
                         them) at 11 levels; insertion 2.507 / 1.598 /
                         1.058 ns, skew 0.463 / 0.303 / 0.198 ns
Scan flush, one copy     8 chains of 683 and 684 flops (5,465), every bit
                         back after exactly its length in shifts
Scan flush, four copies  8 chains of 2,732 to 2,736 flops, the same
Four-state simulation    no unknown output in 442 cycles after reset, in
                         two runs on the RTL (copies 0 and 2) and one on
                         the routed netlist
Flat timing              1,728 hop checks within 0.255 ns of the views,
                         worst 0.010 ns; 1,248 edge checks within 0.255 ns
                         of the views counted from the registers, worst
                         0.120 ns; every hop and edge pin met flat
Strict antenna rules     31 rules passed on the macro and on the test top
``scan_en``, shift mode  setup +31.758 / +33.436 / +34.427 ns, hold
                         +1.929 / +1.150 / +0.716 ns (slow, typical,
                         fast), 5,892 endpoints
=======================  ===================================================

The edge pins' least flat setup is +0.132 ns at copy 0's
``w_smp_data[13]`` (slow, ``func``) and the least flat hold +0.071 ns at
copy 3's ``scan_out[2]`` (fast); hop hold is +0.493 ns at the fast corner.

5. Lock and edge reference
--------------------------

From a checkout of 55505f2 beside the locked limits, ``signoff run
--only lock`` gave ``PASS lock 2 of 2 items passed`` for ``acq`` and for
``acq_quad``.

The ``tool:`` row ``quad_edge_reference`` was tried again on this run's
test top with sign-off 1.6d: with the copies' insertion added to the
budgets (``acq_quad_reference = "registers"`` in both modes, in a scratch
copy of the configuration), ``--only sdc,slack`` failed the sdc group as
before: input delays [2.105, 6.355] ns as written against a minimum of at
most 0, and output delays [-2.255, 2.145] ns. Its slack group, counted so,
gave setup +0.323 ns and hold +0.201 ns. The row stays open.

6. Views
--------

``make view-manifest`` on this run's views gave the table below.

====================  ======================  ================================================================
View                  File                    SHA-256
====================  ======================  ================================================================
GDS                   ``final.gds``           70886afc21662f63b21397015c1549401390f0992a920346c1a59c70f6fe05f3
LEF abstract          ``acq.lef``             5c1cfaec93afebb51724ec03e23c89cc86d25e96b057fc783434fb2ad400771e
Liberty, slow         ``acq_slow.lib``        d1d75865086fb8d9880df4efffc361bec4cfad89e7db21cee9c949a8a059f56b
Liberty, typical      ``acq_typ.lib``         d90dde06da82a8574835283993f48c5089027c3b5dfbba60bd73799f0cf7afef
Liberty, fast         ``acq_fast.lib``        e30fba973702da29f728d87ee6e281d7c122f0107bf087e381008480b0c6da6c
Netlist               ``acq.v``               abd84c423b47a5b7468f2765fa2cd7ec19ef7bcdd2928848314998cb5d899418
SPEF, slow            ``acq_slow.spef``       8da49d9b069fa77f7a7177835dd1d91de1e87c91279339cd306b598e01c4b4c6
SPEF, typical         ``acq_typ.spef``        e2efd17092abefe1870f05e023cc546b465b83d2269fd198d25088708fb77e3f
SPEF, fast            ``acq_fast.spef``       a98293af7c612b25dba525b4fa553de5ef9ef899957f6c118b02a9490798b45a
SDC, mode func        ``acq.sdc``             2ce3fb52bdfbb68940bc168831e18e925b1993e357a4c58addd173ac7943bdf2
SDC, mode shift       ``acq_shift.sdc``       417d55a3c30516d2a0f21c63c7affb14ee749ffd820d2a494f73d9c9cc4df18f
Spare cells           ``acq_spares.csv``      6309ea9d7e71d067c190e4a24d9b929d260e93e3da39a040c8144142e488dd08
====================  ======================  ================================================================

The GDS lies in ``build/acq``, the others in ``build/acq/views``. Each
Liberty view was written in a session with its corner alone. Their
insertion from ``clk`` to the registers (min, max, midpoint) is 1.908,
2.333, 2.120 ns slow; 1.205, 1.462, 1.334 ns typical; 0.799, 0.961,
0.880 ns fast.

LEF comparison. ``scripts/lef_compare.py`` held the LEF abstract of the
working build of release 2.0 against release 1.3's: outline, every pin's
direction, use, layer and shapes, and the pin order are equal (111 pins,
238 shapes). That build's final DEF has the SHA-256 of this run's. The
comparison was not repeated on this run's LEF, because release 1.3's build
was not on the machine that made this run.

Minimum period. The test top's sign-off reads the slow view's minimum
period of the macro as 8.356 ns (0.154 ns of slack at 8.51), within the
target of 8.36 ns (release 1.3: 8.394 ns). The view so times the macro's
worst internal path 0.102 ns below sign-off's +0.255 ns, against a bound of
0.1 ns. The cause was read on the working build: the data arrival at
``u_wipeoff.carry_i[15]`` is 9.845 ns in both; in sign-off the capture clock
through the wipe-off gate's branch arrives 0.095 ns later, and the launch
clock of the free tree 0.11 ns later with a data path 0.11 ns shorter, so
the two extractions time the path's two clock branches about 0.1 ns apart.

Release 1.3 builds from its commit, 9a9e9d5, with ``git checkout`` and
``make signoff`` in a clean checkout, and so do releases 1.2, 1.1 and 1.0
from theirs; none of them was built for this record.

7. Listed misses and weaknesses
-------------------------------

- ``power_mw`` (``signoff/pending``): 46.133 mW against release 2.0's
  target of 46.0 mW. The spares take 0.377 mW, nearly all in the clock pins
  of the 72 spare flops, which stay on leaves of the tree so that a fix in
  metal alone can use them, and the free tree took 36 more leaves. A clock
  gate per spare flop would save about 0.07 mW and was not made. The goal
  in sign-off stands at 46.2 mW.
- ``placed_cells`` (``signoff/pending``): 40,774 cells other than spares
  against the requirements' estimate of about 33,000.
- ``quad_edge_reference`` (``signoff/pending``, ``tool:``): Section 5.
  Flat timing judges the edge pins in its place (Section 4), and the edge
  inputs keep delay cells that only sign-off's reference needs.
- The slow view times the worst internal path 0.102 ns below sign-off, at
  the bound of 0.1 ns, with the cause stated in Section 6.
- The test top's setup slack fell from +0.577 to +0.131 ns: chain 5 of the
  macro, taken again leaf by leaf, now ends at ``u_accum.stage_valid[4]``,
  and its ``scan_out[5]`` is now the top's least setup, in ``func`` as
  sign-off times it from copy 1's ``clk`` pin.
- No fix in metal alone has been made on release 2.0; the spare plan rests
  on the design review's worked cases (``doc/design_review.rst``,
  Section 5).
- The testbench's restart in the ring packet after a STOP passes, but a
  mutant that keeps the engine's issued slots passes too, so review item
  T1's collision is not reached by the bench.
- Surviving mutants 22 and 29 (macro) and 106 and 107 (test top) are
  proved equivalent by the project's own proofs, and sign-off still lists
  them.

8. What was not run
-------------------

- The LEF comparison on this run's LEF (Section 6) and any build of
  release 1.3 or earlier.
- Release 1.3's slack at corners and modes other than slow setup and fast
  hold, which its record does not give.
- The kit's own DRC and LVS decks outside sign-off, and any dynamic IR
  drop analysis.
- A metal-only change on the spares.
