Release 3.1: the slow view's minimum period
===========================================

Release 3.1 is commit ad521bd. It is release 3.0's layout, the same
placement, clock tree, scan chains and detailed routes, with the repair
rounds on extracted wires made again to aim at +0.40 ns of setup in place
of +0.15 ns, and the path repair and final stage made again behind them.
Release 3.0's slow Liberty view gave ``clk`` a minimum period of 8.403 ns,
over the specification's budget of 8.36 ns (Aveiro-ACQ Specification,
Section 9). This record gives the cause, the two layouts that were tried,
the new own check and the release run that judged the result: ``make
signoff SIGNOFF_FLAGS=--record`` on a fresh clone of ad521bd, beside the
locked limits, with an empty build folder, on eight threads (``CORES`` =
8), started at 13:04:14 UTC on 2026-12-23. Every figure below comes from
that run unless a line says otherwise. The commits after ad521bd change
records and documents alone.

1. Verdicts
-----------

==========================  ================================  ==========================
Step                        Result                            Time
==========================  ================================  ==========================
Macro to GDS and views      ``make final views``              to 13:07:22
Test top to GDS             ``make quad``                     to 13:07:31
Own checks                  every check passed (Section 7)    to about 13:23
Whole sign-off, ``acq``     SIGNOFF PASS, 29 groups passed    to 13:46:05, 23 min
Whole sign-off,             SIGNOFF PASS, 30 groups passed    to 14:31:36, 46 min, 45
``acq_quad``                                                  of it DRC
``make signoff``            every step passed                 87 min 22 s in all
==========================  ================================  ==========================

The run's final DEF of the macro has the SHA-256 ``7c531d2b6c87d67f...``,
its routed netlist ``bb7d2b2108ee5bd1...`` and the test top's final DEF
``eac922d210e7604c...``: the same as those of the working build on which
the release was made. The pictures ``runs/acq-spares.png`` (``make
picture-spares``) and ``runs/quad.png`` (``make quad-picture``) come from
that working build. The DEFs of the placement (``3_place``), the clock tree
(``4_cts``) and detailed routing (``5_route``) are release 3.0's, byte for
byte.

2. Cause
--------

The slow view's minimum period is the clock period less the worst setup
slack of the paths between registers, as the view times them. Read on
release 3.0's working build, whose final DEF is that of its release run,
with the view's own parasitics and constraints, the worst path ran from
``u_wipeoff.group_position[0]`` to ``u_wipeoff.carry_q[15]`` with +0.107
ns, which gives 8.403 ns; a budget of 8.36 ns asks +0.150 ns.

*The repair stopped at its target.* The layout repairs setup on extracted
wires in two rounds after detailed routing (``flow/eco.tcl``), aiming at
``eco_setup_margin`` above zero in its own extraction. That target was
+0.15 ns. On the repair's extraction of each stage the path stood at
-0.01 ns after detailed routing and at +0.16 ns after the first round, and
the second round and both path repair rounds left it there, since it was
over the target and path repair changes only a driver whose own delay
passes 0.30 ns, or a launching flop that drives over 40 fF. Sign-off timed
it at +0.180 ns.

*The view times the worst paths below sign-off.* The views are written from
the layout tool's own extraction (``flow/views.tcl``). On the worst path of
release 3.0 the view's data arrived 0.079 ns later than sign-off's, while
its launch and capture branches gave it 0.011 ns more and its
reconvergence credit was 0.005 ns smaller: 0.073 ns in all. On release 3.1's
worst path, to ``u_wipeoff.write_point[31]``, the same parts are 0.080,
0.012 and 0.005 ns, 0.072 ns in all. Over the macro's 41,521 nets the view's
slow SPEF holds 24.1% of the resistance of sign-off's slow parasitics and
103.3% of its capacitance (sums over every net of both files of this run);
on the net of release 3.0's worst path that drives 231 um across the logic
column, the view read 317 ohm and 93.7 fF where sign-off read 934 ohm and
92.1 fF, and its driver 0.268 ns where sign-off read 0.236 ns. The path's
clock branches, which release 2.0's record named as the likely cause, give
the view the smaller part.

The fix therefore belongs to the repair's target: the view needs +0.15 ns
of its own slack, it reads the worst paths 0.07 to 0.10 ns below sign-off,
and the repair's extraction read release 3.0's worst path 0.02 ns below
sign-off.

3. Layouts tried
----------------

Both were built from release 3.0's tree with only ``eco_setup_margin``
changed, on eight threads, in working builds that reproduced release 3.0's
DEFs up to detailed routing, and were judged with ``signoff run
signoff/acq.toml --only slack,electrical,clocks,power`` and the test top's
``--only slack,electrical,clocks``.

===================  ==============  ================  ===============  ============  =============
Repair target        Slow view's     Sign-off setup    View below       Power (mW)    Test top's
                     min. period     (ns)              sign-off (ns)                  period slack
===================  ==============  ================  ===============  ============  =============
+0.15 (release 3.0)  8.403           +0.180            0.073            45.863        +0.107
+0.30                8.331           +0.281            0.102            45.864        +0.179
+0.40 (release 3.1)  8.289           +0.293            0.072            45.866        +0.221
===================  ==============  ================  ===============  ============  =============

At +0.30 ns the view met its period by 0.029 ns but timed the worst path
0.102 ns below sign-off, past the specification's 0.1 ns. At +0.40 ns both
hold, with 0.071 ns left on the period. Hold, the clock figures and power
stay as they were. The two repair rounds add the same cells as at +0.15 ns
(50 repair buffers and 112 hold delay cells in the first, 2 and 34 in the
second) and resize more; their own estimate after repair, on global routes,
is +0.29 and +0.43 ns against +0.24 and +0.24 ns. The path repair rounds
behind them leave 83 hold buffers where release 3.0 had 89, and one repair
buffer fewer, so the final layout holds 7 cells fewer than release 3.0's.

4. The new own check
--------------------

``make check-view-period`` (``scripts/check_view_period.py``) reads the
``minimum_period`` arc of ``clk`` in the slow Liberty view and fails where
it is over 8.36 ns, and where the file, the pin, the arc, its rise or fall
table or a number in it is missing, doubled or cannot be read, or where the
library's time unit is not 1 ns or its group is not closed. ``make signoff``
runs it among its own checks. On release 3.0's view (the build folder of
its release run) it gave::

    check_view_period: FAIL: minimum period of clk 8.403 ns, at most 8.360 ns

and in this run::

    check_view_period: pass: minimum period of clk 8.289 ns, at most 8.360 ns

Its tests (``tests/flow/test_check_view_period.py``, twelve made-up views,
among them release 2.0's and release 3.0's figures, a view without the arc
and a cut-off file) run in continuous integration.

5. Whole sign-off of the macro
------------------------------

``signoff run signoff/acq.toml -j 8 --record`` gave the lines below::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  crossings    2 of 2 items passed, 71 s
    PASS  bench        15 of 15 items passed, 87 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  antenna      1 of 1 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  electrical   19 of 19 items passed, 140 s
    PASS  corners      12 of 12 items passed, 140 s
    PASS  slack        30 of 30 items passed, 141 s
    PASS  exceptions   3 of 3 items passed, 271 s
    PASS  constrained  19 of 19 items passed, 271 s
    PASS  clocks       10 of 10 items passed, 271 s
    PASS  sdc          20 of 20 items passed, 272 s
    PASS  power        3 of 3 items passed, 280 s
    PASS  routing      6 of 6 items passed, 307 s
    PASS  coverage     6 of 6 items passed, 312 s
    PASS  macros       11 of 11 items passed, 350 s
    PASS  lvs          11 of 11 items passed, 391 s
    PASS  rtl          7 of 7 items passed, 506 s
    PASS  ir           2 of 2 items passed, 1034 s
    PASS  mutants      3 of 3 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 1247 s
    PASS  gatesim      24 of 24 items passed, 1370 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants group caught 28 of 30, with the survivors 22 and 28 of release
3.0, which ``make mutant-proofs`` proves equivalent (proofs ``acq_22`` and
``acq_29``); the RTL is release 3.0's, and the proofs were not run again.
The rtl group rested 340 of 18,489 compare points, the accumulator's
squares, on 20,000 random cycles.

Slack by corner and mode, before and after. Release 3.0's figures are those
of its own release run.

======  ======  ===================  ===================
Mode    Corner  Setup (ns), 3.1/3.0  Hold (ns), 3.1/3.0
======  ======  ===================  ===================
func    slow    +0.293 / +0.180      +0.368 / +0.368
func    typ     +2.559 / +2.559      +0.219 / +0.219
func    fast    +3.078 / +3.078      +0.120 / +0.120
shift   slow    +31.784 / +31.670    +0.368 / +0.368
shift   typ     +34.049 / +34.049    +0.219 / +0.219
shift   fast    +34.568 / +34.568    +0.120 / +0.120
======  ======  ===================  ===================

The least setup endpoint is ``u_wipeoff.write_point[31]`` from
``u_wipeoff.group_position[0]``, and the least hold the output hold of
``w_smp_ready``. The port budgets, read from the run's per-endpoint slacks:
west and east inputs +1.667 ns setup and +0.162 ns hold, outputs +2.996 ns
setup (``e_smp_valid``; release 3.0: +3.000 ns at ``e_smp_data[11]``) and
+0.120 ns hold; south inputs +2.954 ns setup and +0.188 ns hold, outputs
+3.147 ns setup (release 3.0: +3.159 ns); the SRAM read path from ``u_lt``
to ``u_table.read_data[8]`` +1.121 ns.

=========================  ===================================  ===========================
Figure                     Release 3.1                          Release 3.0
=========================  ===================================  ===========================
Power, typical, workload   45.866 mW: 34.987 internal, 10.868   45.863 mW
                           switching, 0.011 leakage; clock
                           6.275 mW; spares 0.376 mW
Static IR drop             0.063% (0.755 mV)                    0.063% (0.755 mV)
Insertion (own check)      2.410 / 1.551 / 1.043 ns             2.410 / 1.551 / 1.043 ns
Skew (own check)           0.423 / 0.290 / 0.201 ns             0.423 / 0.290 / 0.201 ns
Placed cells               42,249: 40,449 other than spares     42,256: 40,456
Slow view's min. period    8.289 ns                             8.403 ns
Block / transform cycles   9,503 / 7,698 (product pass 521)     9,503 / 7,698 (521)
Coverage                   lines 100%, branches 99.68%          lines 100%, branches 99.68%
=========================  ===================================  ===========================

Insertion and skew are given for the slow, typical and fast corners in
that order. ``make cell-breakdown`` on the run's build counts 3,278 repair
buffers and inverters (release 3.0: 3,279) and 2,399 hold cells (2,405),
1,967 of them before SRAM pins.

6. Whole sign-off of the test top
---------------------------------

``signoff run signoff/acq_quad.toml -j 8 --record`` gave the lines below,
on the copies' views of this run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  structure    6 of 6 items passed, 2 s
    PASS  equiv        3 of 3 items passed, 2 s
    PASS  crossings    4 of 4 items passed, 2 s
    PASS  rtl          3 of 3 items passed, 8 s
    PASS  parasitics   3 of 3 items passed, 9 s
    PASS  slack        36 of 36 items passed, 10 s
    PASS  electrical   19 of 19 items passed, 10 s
    PASS  corners      12 of 12 items passed, 10 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 64 s
    PASS  clocks       2 of 2 items passed, 70 s
    PASS  constrained  19 of 19 items passed, 70 s
    PASS  exceptions   3 of 3 items passed, 70 s
    PASS  sdc          20 of 20 items passed, 71 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  bench        15 of 15 items passed, 136 s
    PASS  macros       7 of 7 items passed, 142 s
    PASS  power        3 of 3 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  gatesim      24 of 24 items passed, 156 s
    PASS  ir           2 of 2 items passed, 387 s
    PASS  routing      6 of 6 items passed, 396 s
    PASS  lvs          10 of 10 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 692 s
    PASS  drc          3 of 3 items passed, 2727 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_quad: 30 passed; not applicable: frozen, rebuilt, faults, record

The test top's own layout is built again on the copies' new views. It
places 367 cells as release 3.0's did (106 port buffers, 175 hold cells of
which 158 delay cells, 37 antenna diodes; ``make quad-cells``), its clock
arrivals at the copies' ``clk`` pins are unchanged (0.393 ns at copy 3's at
the slow corner), and its grid and IR figures are release 3.0's.

========================  ==================================================
Figure                    Release 3.1 (release 3.0)
========================  ==================================================
Setup slack, slow         +0.591 ns, copy 3 to the top's output
                          ``e_smp_data[13]`` (+0.583 ns at
                          ``e_smp_data[11]``)
Minimum period, slow      +0.221 ns at copy 0's ``clk`` on the slow view
                          (+0.107 ns)
Hold slack, fast          +0.064 ns, the top's input ``scan_in[0]`` into
                          copy 0 (+0.067 ns at ``scan_in[7]``)
Slack by corner           setup +0.591 / +1.852 / +2.566 ns, hold +0.191 /
                          +0.102 / +0.064 ns, slow / typical / fast
Least ``scan_out`` setup  +0.749 ns at copy 3's ``scan_out[4]`` (+0.763 ns)
Power, typical, workload  183.66 mW, of it 183.47 mW the four copies
                          (183.65 mW)
IR drop of the top's      0.394% (4.72 mV) VDD and 0.363% (4.35 mV) VSS,
grid                      worst at copy 1 (the same)
Placed cells of the top   367 (367)
========================  ==================================================

The ``tool:`` row ``quad_edge_reference`` was tried again on release 3.1's
top, in a working build whose final DEFs are this run's, with sign-off
1.6d: with the copies' insertion added to the budgets
(``acq_quad_reference = "registers"`` in both modes, in a scratch copy of
the configuration), ``--only slack,sdc`` failed the sdc group as before,
with input delays [1.994, 6.244] ns as written against a minimum of at
most 0. Its slack group, counted so, gave setup +0.395 ns and hold
+0.207 ns. The row stays open.

7. Own checks and views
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
                         insertion and skew as in Section 5
Scan flush               8 chains of 683 and 684 flops (5,467 in all), in one
                         copy and in four
Four-state               no unknown output in 442 cycles, RTL with copy ID 0
                         and 2, routed netlist
Flat timing              1,728 hop and 1,248 edge checks within 0.255 ns and
                         met flat, worst difference 0.170 ns; least flat
                         edge setup +0.149 ns (copy 0's ``w_smp_valid``),
                         hold +0.065 ns (copy 0's ``w_smp_ready``); hop
                         setup +4.798 ns, hold +0.436 ns
Strict antenna rules     0 violations on both levels, 31 rules
``scan_en``              every corner passed in the shift mode
Slow view's period       8.289 ns, at most 8.36 ns
=======================  ===================================================

The hand-off views of ``build/acq/views`` (``make view-manifest
VIEWS_COMMIT=ad521bd`` on the run's build) have the SHA-256 sums below.

====================  ================================================================
View                  SHA-256
====================  ================================================================
GDS                   9f6e0f331dd44434581839b0e042ecc3edca66675434372a1d658d12965ce3e2
LEF abstract          0157395a4cefb8b5c70322ab96605227b70da889c5534ab435efa8daa7f611b0
Liberty, slow         4515920b67130f1595737bff45254d7aa54864b4eebf871fbe440e0a1aaca23d
Liberty, typical      ecec0c1c48afc5a22752d91b615d42a12705f3884d3ab5b861c46b184c7bd0e4
Liberty, fast         bdd4f0d44078655082973a560b6e0dd2b02728bca5b3d752f65fcdaea60e9d4c
Netlist               bb7d2b2108ee5bd1328a64f99e40506ed87c9379bd4a4f899ea8eb4305cae58a
SPEF, slow            8a9a5b1d1b14c0dedf233d31fa911c1f632411c4c50d8071daa42cd2e4c86ef5
SPEF, typical         b6d900e49e7cd11f452ca32079995845e53554fada7c60da7500e5d10484e5f0
SPEF, fast            b59eb3f53c3c7fa9523741eea4039d33ad6636a47e89dfdf994171176026f951
SDC, mode func        0a94468078ed9419c27e9473bf1ef199f8d2595e193ddab0f92ff9e53f064488
SDC, mode shift       56b8110ba7998b5e0fe877a160ac5a0f0c196449d252ec60832b3f64c4db4616
Spare cells           0e66f3d741f831f8755f0dc35f036013249a6ae21737fafb9b0129197e40f29e
====================  ================================================================

The LEF abstract differs from release 3.0's only in the antenna areas of
some pins, whose wires the repair rounds routed again: ``scripts/lef_compare.py``
finds outline, pins, pin shapes and pin order equal (111 pins, 238 shapes).
The hand-off constraints and the spare list are release 3.0's, byte for
byte. The Liberty views give the insertion from ``clk`` to the registers as
1.832 to 2.210 ns slow (midpoint 2.021), 1.158 to 1.378 ns typical and
0.773 to 0.924 ns fast.

8. Listed misses and weaknesses
-------------------------------

- ``placed_cells`` (``signoff/pending``): 42,249 placed cells, 40,449 of
  them other than spares, against the requirements' estimate of about
  33,000.
- ``quad_edge_reference`` (``signoff/pending``, ``tool:``): tried again on
  this release's top (Section 6), failing as before.
- The slow view times the worst internal path 0.072 ns below sign-off,
  within the 0.1 ns budget but close to it, and the first layout tried
  gave 0.102 ns. The views' extraction holds about a quarter of sign-off's
  resistance (Section 2); the hand-off SPEF carries it too, so a chip that
  times the copies flat on it sees other wire delays than the macro's
  sign-off. The views' extraction was not changed in this release.
- The starting utilization of 56.65% counts the flops at their
  synthesized size; with the scan flops that are placed it is 59.81%.
- The fast-corner hold on the hops between copies stays as at release
  3.0 (ready hops 0.438 ns, forward hops 0.436 ns, against 0.672 and 0.493
  ns at release 2.0); the cause was not traced.
- Review item T1: the mutant that keeps the engine's issued slots after an
  abort cannot be seen at the macro's ports (``make t1-mutant``, run on
  release 3.0's RTL, which this release keeps).
- The path repair's budgets for the edge and scan outputs are moved by
  2.65 ns only because of the ``tool:`` row, and so are the top's hold
  cells at its edge inputs.
- The test top's power sources repeat its strap pitch in the sign-off
  configuration and must follow a change of the grid by hand.

9. Not run
----------

- Release 2.1's ECO stage, which stays in the tree outside the build and
  runs at commit c2c64bc.
- Metal density, which the DRC group did not check, as at release 2.0.
- ``make mutant-proofs`` and ``make t1-mutant``, whose RTL is release
  3.0's; they ran on it for release 3.0's record.
- The layouts tried in Section 3 were not judged by a whole sign-off, nor
  by DRC and LVS; only the release run was.
