Release 3.0: the stop and framing mends
=======================================

Release 3.0 is commit 6f6f3e6, a new base layout of all layers. Its RTL is
release 2.1's function, with the power saturation flag and the revision
field now in ``rtl/``, and two mends of the sequencer and the capture
unit. This record gives the release run that judged it: ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of that commit, beside the locked
limits, with an empty build folder, on eight threads (``CORES`` = 8),
started at 05:04:54 UTC on 2026-12-23. Every figure below comes from that
run unless a line says otherwise. The commits after 6f6f3e6 change
records, documents, the pending list and a comment of the sign-off
configuration, and mend tests of continuous integration that this run
does not run (the model's IDENT test, the IDENT values of the unit and
array benches, the accumulation unit bench's new port and the flag
mutants' line list), not the build or the sign-off.

1. Verdicts
-----------

==========================  ================================  ==========================
Step                        Result                            Time
==========================  ================================  ==========================
Macro to GDS and views      ``make final views``              to about 05:10
Test top to GDS             ``make quad``                     to 05:08:56
Own checks                  every check passed (Section 6)    to about 05:25
Whole sign-off, ``acq``     SIGNOFF PASS, 29 groups passed    to 05:51:38, 26 min
Whole sign-off,             SIGNOFF PASS, 30 groups passed    to 06:48:14, 57 min, 56
``acq_quad``                                                  of it DRC
``make signoff``            every step passed                  103 min 21 s in all
==========================  ================================  ==========================

The run's final DEF of the macro has the SHA-256 ``ae7a2edcbe86a968...``,
its routed netlist ``675285d2fb0e0734...`` and the test top's final DEF
``6cc99609b16ccb36...``: the same as those of the working build on which
the release was developed. The pictures ``runs/acq-spares.png`` (``make
picture-spares``) and ``runs/quad.png`` (``make quad-picture``) come from
that working build.

2. The mends
------------

*BLOCKS and the cycle counts at a STOP.* The sequencer counted a finished
accumulation pass only while its state was GATHER or FINAL. A STOP or
framing error halts the search at the edge before the accumulation's
registered done for lag 511 arrives, and that done comes with the last
lag's write and its clamp pulse, so a STOP that showed STOPPED in the same
cycle as the clamp left the pass written and flagged but not counted
(Aveiro-ACQ Design Review, Section 6, item T9). The same held for the
final pass, and for the inverse transform, whose done after its last write
wrote the three cycle counts. The sequencer now takes a done that arrives
in the abort cycle: BLOCKS counts the pass, and BLOCK_CYCLES,
TRANSFORM_CYCLES and PRODUCT_CYCLES take the block's figures, which equal
those that the block would have given without the STOP. The Aveiro-ACQ
Interface, Sections 5.4 and 6.3, states the rule.

*A beat held after a framing error.* A framing fault returned the capture
state to IDLE, whose hold term is the hold between blocks, and the
sequencer's hold flag fell only at the edge after it had seen the error.
The beat behind the offending one therefore waited a cycle, and every
later beat crossed in four cycles until a gap in the stream. The hold
term now leaves out the error's own cycle.

The project's testbench runs the cases within its sign-off runs. Each
failed on release 2.1's RTL (commit 41e3984, with the new bench) and passes
on this release::

    STOP 0 cycles from the last lag's write: STATUS 001d0060, expected 001e0060
    STOP 0 cycles from the final pass's end: STATUS 00090020, expected 000a0020
    STOP 0 cycles from block 1's counts: counts 9529, 7698, 521, expected block 1's 9503, 7698, 521
    framing_3_2_beat_150: 4 of 2153 beats behind the framing error held,
      first beat 171 of west cycle 6526 on the east wires in cycle 6530, expected 6529

The first three run in ``back_to_back``, one cycle on either side of each
boundary as well, and the fourth in ``midblock``, at averaging 2 to 5 with
a marked beat inside block 0 and with block 1 starting unmarked. The bench
holds twelve runs at most, so no run was added. The sat_edge case that
the pass-end stops use has its first clamp at lag 511 of pass 29, as the
case of item T9 does, from other code and Doppler registers.

3. Layout changes
-----------------

The new layout gave two misses at the test top that the flow now mends in
its path repair rounds (``flow/eco_paths.tcl``, ``tools/route.mk``).

- Output setup at copy 3's ``scan_out[7]`` missed by 0.198 ns on the
  copies' views. Chain 7's last flop drove the south port through a 1x
  buffer and two 2x repair buffers, 2.2 ns from Q to the port, which the
  macro's own budget allowed with 2 ns to spare while the top's sign-off
  counts the budget from a copy's ``clk`` pin (pending row
  ``quad_edge_reference``). Path repair now reads the scan outputs against
  6.05 ns, their 3.40 ns budget moved by the edge outputs' 2.65 ns, and
  ``scan_out[7]`` arrives at 3.868 ns in place of 4.884 ns.
- Flat timing of the top failed eight edge pins of copy 0 (``w_smp_data[1]``
  and ``[7]`` to ``[13]``, -0.682 ns at worst). Inside the macro those
  inputs carried two delay cells on one branch each that earlier rounds
  had put there and that the final layout no longer needed (hold slack
  +0.651 ns at ``u_stream.west_entry[45]``). A hold cell on a setup path
  from an edge input now goes when the worst hold slack through it, less
  its delay, keeps the hold margin; 55 came off in the two rounds.

4. Whole sign-off of the macro
------------------------------

``signoff run signoff/acq.toml -j 8 --record`` gave the lines below::

    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  placement    3 of 3 items passed, 74 s
    PASS  crossings    2 of 2 items passed, 74 s
    PASS  antenna      1 of 1 items passed, 76 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  bench        15 of 15 items passed, 113 s
    PASS  parasitics   3 of 3 items passed, 154 s
    PASS  corners      12 of 12 items passed, 156 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        30 of 30 items passed, 156 s
    PASS  exceptions   3 of 3 items passed, 207 s
    PASS  constrained  19 of 19 items passed, 208 s
    PASS  clocks       10 of 10 items passed, 208 s
    PASS  sdc          20 of 20 items passed, 209 s
    PASS  coverage     6 of 6 items passed, 233 s
    PASS  macros       11 of 11 items passed, 263 s
    PASS  routing      6 of 6 items passed, 321 s
    PASS  power        3 of 3 items passed, 347 s
    PASS  lvs          11 of 11 items passed, 434 s
    PASS  rtl          7 of 7 items passed, 546 s
    PASS  ir           2 of 2 items passed, 558 s
    PASS  mutants      3 of 3 items passed, 1413 s
    PASS  gatesim      24 of 24 items passed, 1548 s
    PASS  drc          3 of 3 items passed, 1563 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The goals group held the locked goals and the release's own: block cycles
9,503, power 45.863 mW (at most 46.2), placed cells 42,256 (at most 42,914).
The mutants group caught 28 of 30; its survivors 22 and 28 are the two
that ``make mutant-proofs`` proves equivalent (proofs ``acq_22`` and
``acq_29``, named by release 2.0's draw), which ran on this release's RTL
in the working build with every proof as expected. The rtl group rested
340 of 18,489 compare points, the accumulator's squares, on 20,000 random
cycles (release 2.1: 343).

Slack by corner and mode, before and after. Release 2.1's figures are those
of its own release run.

======  ======  ===================  ===================
Mode    Corner  Setup (ns), 3.0/2.1  Hold (ns), 3.0/2.1
======  ======  ===================  ===================
func    slow    +0.180 / +0.255      +0.368 / +0.390
func    typ     +2.559 / +2.533      +0.219 / +0.231
func    fast    +3.078 / +3.054      +0.120 / +0.120
shift   slow    +31.670 / +31.746    +0.368 / +0.390
shift   typ     +34.049 / +34.023    +0.219 / +0.231
shift   fast    +34.568 / +34.544    +0.120 / +0.120
======  ======  ===================  ===================

The least setup endpoint is ``u_wipeoff.carry_q[15]`` and the least hold
the output hold of ``w_smp_ready``.

=========================  ===================================  ===========================
Figure                     Release 3.0                          Release 2.1
=========================  ===================================  ===========================
Power, typical, workload   45.863 mW: 34.985 internal, 10.867   46.134 mW
                           switching, 0.011 leakage; clock
                           6.275 mW
Static IR drop             0.063% (0.755 mV)                    0.104%
Insertion (own check)      2.410 / 1.551 / 1.043 ns             2.507 / 1.598 / 1.058 ns
Skew (own check)           0.423 / 0.290 / 0.201 ns             0.463 / 0.303 / 0.198 ns
Placed cells               42,256: 40,456 other than spares     42,574: 40,774
Synthesized cells          31,952; registers 5,395              release 2.0's netlist with
                                                                the patch in 10 spares
Starting utilization       56.65% with spares (floorplan        55.92%, the synthesized
                           check); 59.81% with the flops as     netlist alone (release 2.0)
                           the scan flops placed
Block / transform cycles   9,503 / 7,698 (product pass 521)     9,503 / 7,698 (521)
Coverage                   lines 100%, branches 99.68%          not compared
=========================  ===================================  ===========================

Insertion and skew are given for the slow, typical and fast corners in
that order.

5. Whole sign-off of the test top
---------------------------------

``signoff run signoff/acq_quad.toml -j 8 --record`` gave the lines below,
on the copies' views of this run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  structure    6 of 6 items passed, 2 s
    PASS  equiv        3 of 3 items passed, 2 s
    PASS  crossings    4 of 4 items passed, 3 s
    PASS  rtl          3 of 3 items passed, 11 s
    PASS  parasitics   3 of 3 items passed, 12 s
    PASS  slack        36 of 36 items passed, 12 s
    PASS  electrical   19 of 19 items passed, 49 s
    PASS  placement    3 of 3 items passed, 62 s
    PASS  corners      12 of 12 items passed, 66 s
    PASS  grid         7 of 7 items passed, 143 s
    PASS  antenna      1 of 1 items passed, 145 s
    PASS  bench        15 of 15 items passed, 147 s
    PASS  clocks       2 of 2 items passed, 147 s
    PASS  constrained  19 of 19 items passed, 147 s
    PASS  exceptions   3 of 3 items passed, 147 s
    PASS  sdc          20 of 20 items passed, 148 s
    PASS  macros       7 of 7 items passed, 158 s
    PASS  power        3 of 3 items passed, 159 s
    PASS  gatesim      24 of 24 items passed, 169 s
    PASS  ir           2 of 2 items passed, 478 s
    PASS  coverage     3 of 3 items passed, 488 s
    PASS  routing      6 of 6 items passed, 497 s
    PASS  lvs          10 of 10 items passed, 531 s
    PASS  mutants      2 of 2 items passed, 853 s
    PASS  drc          3 of 3 items passed, 3392 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_quad: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's grid is fed at the 66 strap ends on its west and east die edges
of each rail, which the configuration lists as power sources, and the
copies' current, 45.86 mW each at their own run, is drawn through it.
The slack group times the top on the copies' Liberty views, counted from
copy 1's ``clk`` pin (pending row ``quad_edge_reference``).

========================  ==================================================
Figure                    Release 3.0 (release 2.1)
========================  ==================================================
Setup slack, slow         +0.583 ns, copy 3 to the top's output
                          ``e_smp_data[11]`` (+0.097 ns at copy 3's
                          ``scan_out[5]``)
Hold slack, fast          +0.067 ns, the top's input ``scan_in[7]`` into
                          copy 0 (+0.062 ns)
Slack by corner           setup +0.583 / +1.847 / +2.563 ns, hold +0.191 /
                          +0.102 / +0.067 ns, slow / typical / fast
Power, typical, workload  183.65 mW, of it 183.45 mW the four copies
                          (184.73 mW)
IR drop of the top's      0.394% (4.72 mV) VDD and 0.363% (4.35 mV) VSS,
grid                      worst at copy 1, against its 1.0% share (0.052%
                          with every strap held at the supply)
Placed cells of the top   367 (362)
Timed endpoints           528
========================  ==================================================

The ``tool:`` row ``quad_edge_reference`` was tried again on release 3.0's
top in the working build, whose final DEFs are this run's, with sign-off
1.6d: with the copies' insertion added to the budgets
(``acq_quad_reference = "registers"`` in both modes, in a scratch copy of
the configuration), ``--only sdc,slack`` failed the sdc group as before,
with input delays [1.994, 6.244] ns as written against a minimum of at
most 0. Its slack group, counted so, gave setup +0.388 ns and hold
+0.207 ns. The row stays open.

6. Own checks and views
-----------------------

``make signoff`` ran the project's own checks before sign-off, each on the
layouts of this run.

=======================  ===================================================
Check                    Result
=======================  ===================================================
Floorplan, placed        every item; utilization at start 56.65% (31,960
                         cells and macros, 1,800 spares), bound 55.0% to
                         57.0%
Spare plan, final        every item; none used
Clock                    11 cells from ``clk`` to each of 5,475 sinks;
                         insertion and skew as in Section 4
Scan flush               8 chains of 683 and 684 flops (5,467 in all), in one
                         copy and in four
Four-state               no unknown output in 442 cycles, RTL with copy ID 0
                         and 2, routed netlist
Flat timing              1,728 hop and 1,248 edge checks within 0.255 ns and
                         met flat, worst difference 0.170 ns
Strict antenna rules     0 violations on both levels, 31 rules
``scan_en``              every corner passed in the shift mode
=======================  ===================================================

The hand-off views of ``build/acq/views`` (``make view-manifest
VIEWS_COMMIT=6f6f3e6`` on the run's build) have the SHA-256 sums below.

====================  ================================================================
View                  SHA-256
====================  ================================================================
GDS                   e5d331c93e8c6149446d84afdf1775b970f4d5e57d53f29a786e93c68e91fec1
LEF abstract          57d0efa27a93729119abb7d5c3bddc27bbb6a7110f145552f3affb763f184fe8
Liberty, slow         04e5fd6c43ec823d015bb62f4b41408acd08f834755c8d97eb6b23b5cd9d32b8
Liberty, typical      11b3b9d484ecf0a4f0d4a646e7f35fb1419408944d223b6f170cbb7b52befed8
Liberty, fast         2d5e888dfcb0bc41cf81fe6d4845c08d20a3fb4d666e4969b19bf1b8c156a422
Netlist               675285d2fb0e0734fad9a2edebec8075e86ca49ae515c33c04f1d1c8657d7c00
SPEF, slow            7e9f1eb0ffa6be92def9469a4c1d68388b47a7554b74b9d7ebe6a3f153f9dab5
SPEF, typical         b2d7e9cd55ffb15a277d6ba2690b261a484c3932fca1e7795c1772dd4e6c4faa
SPEF, fast            4408de20fa1e1c472f3cbcf0a3fbe005629f8f3841ab5c8cedb0e8d06a63a3a3
SDC, mode func        0a94468078ed9419c27e9473bf1ef199f8d2595e193ddab0f92ff9e53f064488
SDC, mode shift       56b8110ba7998b5e0fe877a160ac5a0f0c196449d252ec60832b3f64c4db4616
Spare cells           0e66f3d741f831f8755f0dc35f036013249a6ae21737fafb9b0129197e40f29e
====================  ================================================================

The Liberty views give the insertion from ``clk`` to the registers as
1.833 to 2.210 ns slow (midpoint 2.021), 1.159 to 1.378 ns typical and
0.773 to 0.924 ns fast.

7. Listed misses and weaknesses
-------------------------------

- ``placed_cells`` (``signoff/pending``): 42,256 placed cells, 40,456 of
  them other than spares, against the requirements' estimate of about
  33,000.
- ``quad_edge_reference`` (``signoff/pending``, ``tool:``): tried again on
  this release's top (Section 5), failing as before.
- The starting utilization of 56.65% counts the flops at their
  synthesized size; with the scan flops that are placed it is 59.81%.
- The slow Liberty view gives the macro a minimum period of 8.403 ns
  against the specification's budget of 8.36 ns (Specification, Section
  9), 0.043 ns over, because sign-off's setup at the slow corner fell from
  +0.255 to +0.180 ns in the new layout. The test top, which reads that
  view, meets its period with 0.107 ns of slack.
- The fast-corner hold on the ready hops between copies fell from 0.672 to
  0.438 ns, and on the forward hops from 0.493 to 0.439 ns, so the chip's
  clock may differ by less between neighbours than at release 2.0; the
  cause was not traced.
- Review item T1: the mutant that keeps the engine's issued slots after an
  abort cannot be seen at the macro's ports. ``make t1-mutant`` on this
  release's RTL: the engine's unit bench catches it (16 engine accesses
  after the abort), the macro's ``back_to_back`` run passes on it.
- The path repair's budgets for the edge and scan outputs are moved by
  2.65 ns only because of the ``tool:`` row, and so are the top's hold
  cells at its edge inputs.
- The test top's power sources repeat its strap pitch in the sign-off
  configuration and must follow a change of the grid by hand.
- The one-butterfly build of the new bench runs was made in a scratch copy
  only; the sign-off bench runs the two-butterfly macro.

8. Not run
----------

- Release 2.1's ECO stage, which stays in the tree outside the build and
  runs at commit c2c64bc.
- Metal density, which the DRC group did not check, as at release 2.0.
- Item T9's case with its own register values (B3I, PRN 1, CODE_STEP
  0xFFFF_FFFF, DOPPLER_PHASE 0x2000_0000); the sat_edge case stands in,
  with the same first clamp at lag 511 of pass 29.
