Release 1.2
===========

Release 1.2 is commit 14909f6. It is release 1.1's macro with the edge
timing of the four-copy test top: the top's port reference, its repair and
the flat check of its edge pins (run record "Edge timing of the test top").
This record holds the run that judged it: ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of that commit, with an empty
build folder, on eight threads (``CORES`` = 8), started at 23:12:19 UTC on
2026-12-21 and ended at 00:29:35 UTC on 2026-12-22, 77 min 16 s in all. Commits after
14909f6 change records, documents and the mutant proofs, not the build.

1. Verdicts
-----------

==========================  ===============================  ==========================
Step                        Verdict                          Time (UTC), length
==========================  ===============================  ==========================
Layouts of both levels,     built to GDS                     23:12:19 to 23:15:57,
with the macro's views                                       4 min
Project's own checks        every check passed               to 23:30:31, 15 min
Whole sign-off, ``acq``     SIGNOFF PASS, 28 groups passed   to 23:46:45, 16 min
Whole sign-off,             SIGNOFF PASS, 29 groups passed   to 00:29:35, 43 min, DRC
``acq_quad``                                                 43 min of it
``make signoff``            every step passed                77 min 16 s in all
==========================  ===============================  ==========================

The macro's layout is that of release 1.1: ``build/acq/final.def`` has a
SHA-256 beginning ``ffc1504fedd55a57``, and the netlist
``build/acq/final.v`` one beginning ``42910b4498c09a31``, as in release
1.1's run. Every view but the GDS has the SHA-256 of release 1.1's
(Section 6). ``scripts/cell_breakdown.py`` gave the same 40,678 placed
cells.

The pictures ``runs/acq-route.png`` and ``runs/quad.png`` were drawn from
the final DEF of each level of this run by ``scripts/layout_picture.tcl``,
with the settings that ``make picture-route`` and ``make quad-picture``
give it.

2. Whole sign-off of the macro
------------------------------

``signoff run signoff/acq.toml -j 8 --record`` gave the lines below,
after three groups that were not applicable (lock, frozen and rebuilt)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  bench        15 of 15 items passed, 36 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  crossings    2 of 2 items passed, 51 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  coverage     6 of 6 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 113 s
    PASS  electrical   19 of 19 items passed, 114 s
    PASS  corners      12 of 12 items passed, 114 s
    PASS  slack        30 of 30 items passed, 115 s
    PASS  exceptions   3 of 3 items passed, 169 s
    PASS  constrained  19 of 19 items passed, 170 s
    PASS  clocks       10 of 10 items passed, 170 s
    PASS  sdc          20 of 20 items passed, 170 s
    PASS  macros       11 of 11 items passed, 174 s
    PASS  routing      6 of 6 items passed, 233 s
    PASS  power        3 of 3 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 307 s
    PASS  rtl          7 of 7 items passed, 329 s
    PASS  ir           2 of 2 items passed, 361 s
    PASS  lvs          11 of 11 items passed, 384 s
    PASS  mutants      3 of 3 items passed, 388 s
    PASS  drc          3 of 3 items passed, 973 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked limits beside it, so the lock group had nothing to
compare there (Section 5). Every figure that the run wrote to
``runs/signoff.csv`` equals release 1.1's, listed below.

========================  ==================================================
Figure                    Value
========================  ==================================================
Setup slack, slow         +0.333 ns, ``u_regs.average[1]`` to
                          ``u_wipeoff.carry_q[15]``
Hold slack, fast          +0.127 ns, output hold of ``e_smp_data[30]``
Power, typical, workload  45.20 mW: 34.44 internal, 10.75 switching, 0.011
                          leakage; 5.95 in the clock network, 15.59 in the
                          registers, 8.59 in the logic and 15.06 in the eight
                          SRAMs
IR drop, VDD              0.060% (0.720 mV), at most 2%
Clock, sign-off's         latency 2.083 ns, skew 0.398 ns, port-register skew
                          0.111 ns (slow); slew 135.8 ps at the typical corner
                          against 150
Placed cells              40,678, synthesized 31,834, registers 5,389
Block cycles              9,503 (workload run)
Transform cycles          7,698, product pass 521 beside them
========================  ==================================================

3. Whole sign-off of the test top
---------------------------------

``signoff run signoff/acq_quad.toml -j 8 --record`` ran next, on the
macro's GDS that had just passed, and gave the lines below, after three
groups that were not applicable (lock, frozen and rebuilt)::

    PASS  size         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  structure    6 of 6 items passed, 1 s
    PASS  equiv        3 of 3 items passed, 2 s
    PASS  crossings    4 of 4 items passed, 2 s
    PASS  rtl          3 of 3 items passed, 4 s
    PASS  antenna      1 of 1 items passed, 5 s
    PASS  parasitics   3 of 3 items passed, 8 s
    PASS  slack        36 of 36 items passed, 8 s
    PASS  electrical   19 of 19 items passed, 8 s
    PASS  corners      12 of 12 items passed, 8 s
    PASS  placement    3 of 3 items passed, 59 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  clocks       2 of 2 items passed, 64 s
    PASS  constrained  19 of 19 items passed, 64 s
    PASS  exceptions   3 of 3 items passed, 64 s
    PASS  sdc          20 of 20 items passed, 65 s
    PASS  power        3 of 3 items passed, 137 s
    PASS  macros       7 of 7 items passed, 139 s
    PASS  bench        15 of 15 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  gatesim      24 of 24 items passed, 199 s
    PASS  ir           2 of 2 items passed, 252 s
    PASS  routing      6 of 6 items passed, 384 s
    PASS  lvs          10 of 10 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 649 s
    PASS  drc          3 of 3 items passed, 2567 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_quad: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Its constraints count the edge ports from copy 1's ``clk`` pin, as
``signoff/pending`` records under ``quad_edge_reference``; the sdc group
passed on them. The levels group held the copies to the macro's whole run
of the same GDS, and the goals group the top's die area to the lock's
goal. The figures it wrote to ``runs/signoff.csv``, and those read back
from the run's files, are listed below.

========================  ==================================================
Figure                    Value
========================  ==================================================
Setup slack, slow         +0.576 ns, copy 3 to the top's output
                          ``e_ring_data[1]`` (release 1.1: +0.264 ns at
                          copy 0's ``w_smp_ready``)
Hold slack, fast          +0.077 ns, the top's input ``w_ring_data[0]`` to
                          copy 0 (release 1.1: +0.039 ns at
                          ``w_smp_data[23]``)
Power, typical, workload  180.97 mW: each copy counted at the 45.20 mW of its
                          own run, and the top's own cells (release 1.1:
                          181.0 mW)
IR drop, VDD / VSS        0.047% (0.569 mV) / 0.047% (0.558 mV) over the
                          TopMetal2 grid, at most 1%; worst points in the
                          south margin at the clock buffers of copies 0 and 1
Die area                  5,241.60 x 1,985.76 um, 10,408,560 um2, at most
                          10,409,000
Placed cells of the top   345 (release 1.1: 388), 153 of them delay cells
Timed endpoints           528
========================  ==================================================

The clock reaches copy 3's ``clk`` pin 0.371 ns after the top's clock edge
at the slow corner on sign-off's wires (setup report of the slow corner).

4. Own checks
-------------

``make signoff`` ran the project's own checks before sign-off, each on the
layouts of this run.

=======================  ===================================================
Check                    Result
=======================  ===================================================
Floorplan                every item; starting utilization 55.78% (31,842
                         cells and macros, 1,379,852 um2 over 2,473,659 um2)
Clock, three corners     5,397 sinks at 11 levels; insertion 2.440 / 1.542 /
                         1.027 ns, skew 0.433 / 0.273 / 0.180 ns (slow,
                         typical, fast)
Scan flush, one copy     8 chains of 673 to 674 flops, every bit back after
                         exactly its length in shifts
Scan flush, four copies  8 chains of 2,692 to 2,696 flops, the same
Four-state simulation    no unknown output in 442 cycles after reset, on the
                         RTL and on the routed netlist; the runs without
                         reset fail as they must
Flat timing              1,728 hop checks within 0.255 ns of the views,
                         worst 0.010 ns; 1,248 edge checks within 0.255 ns
                         of the views counted from the registers, worst
                         0.120 ns; every hop and edge pin met flat
Strict antenna rules     31 rules passed on the macro and on the test top
``scan_en``, shift mode  setup +30.293 / +32.644 / +33.912 ns, hold
                         +1.669 / +0.974 / +0.666 ns (slow, typical, fast),
                         5,785 loads
=======================  ===================================================

Flat timing ended ``flat_timing: pass, 1728 hop and 1248 edge checks within
0.255 ns and met flat (worst difference 0.120 ns)``. Its summary of the
edge pins is listed below. The least flat setup is at copy 0's
``w_smp_data[24]`` and the least flat hold at copy 3's
``e_smp_data[30]``.

======  ======  =====  ======  ==========  ===========  ===============
Corner  Mode    Check  Pins    Flat (ns)   Views (ns)   Difference (ns)
======  ======  =====  ======  ==========  ===========  ===============
slow    func    setup  100     +0.185      +0.297       0.112
slow    func    hold   100     +0.534      +0.645       0.112
slow    shift   setup  108     +31.680     +31.790      0.120
slow    shift   hold   108     +0.534      +0.645       0.112
typ     func    setup  100     +1.653      +1.728       0.075
typ     func    hold   100     +0.265      +0.327       0.075
typ     shift   setup  108     +33.140     +33.220      0.080
typ     shift   hold   108     +0.265      +0.327       0.075
fast    func    setup  100     +2.461      +2.513       0.053
fast    func    hold   100     +0.086      +0.139       0.053
fast    shift   setup  108     +33.950     +34.000      0.060
fast    shift   hold   108     +0.086      +0.139       0.053
======  ======  =====  ======  ==========  ===========  ===============

The hop pins' least slacks, which the integration notes give in Section
4.3, are +4.901 ns of setup at the slow corner and +0.461 ns of hold at the
fast one.

5. Lock
-------

The lock group was run by itself on a checkout of commit 14909f6 beside the
locked limits (``signoff run signoff/acq.toml --only lock`` and the same
for ``signoff/acq_quad.toml``, each with its own output folder): ``PASS
lock 2 of 2 items passed`` at both levels. The lock now holds the limits of
both levels alone, and neither is missing or changed.

6. Views
--------

``python3 scripts/view_manifest.py`` (the script behind ``make
view-manifest``), run on the clone's build folder after the views were
built, with the commit 14909f6, listed the hand-off views of this run.
``make views`` wrote the Liberty views of the three corners each in its own
session. Every file but the GDS, whose header carries the time it was
written, has the SHA-256 of release 1.1's.

====================  =================================  ==============  =======  ================================================================
View                  File                               Built by        Commit   SHA-256
====================  =================================  ==============  =======  ================================================================
GDS                   ``build/acq/final.gds``            ``make final``  14909f6  aff303be2fbb72d900c2150faa589dee6fa53d8c9e9dc88fdcb758cac4289b1d
LEF abstract          ``build/acq/views/acq.lef``        ``make views``  14909f6  d494238d7d646862c1ab3aec82b7ba62a421f27d70e9fe281ba427945320f1c2
Liberty, slow corner  ``build/acq/views/acq_slow.lib``   ``make views``  14909f6  7b0159d7a9d9e1817d377921447e0ca7fd77417e0805f3ff5ec6eabb06099e1f
Liberty, typical      ``build/acq/views/acq_typ.lib``    ``make views``  14909f6  0b0d7e986c53c3375ea2a5a8d7f866bc9b4c907fe7fc0d67f6fd1733356b5931
Liberty, fast corner  ``build/acq/views/acq_fast.lib``   ``make views``  14909f6  c6799ca483cdd902d792b5e8742c4243a6884c4e1c2003e41910561e6f2b343b
Netlist               ``build/acq/views/acq.v``          ``make views``  14909f6  42910b4498c09a315e163fc6de7ee73559a5aa1019791914aee9d722326e1d7e
SPEF, slow corner     ``build/acq/views/acq_slow.spef``  ``make views``  14909f6  5ecdaff32202dd3bef3ac0c7e019071408c8968a3fb1d2d3d4654f1dd70dc2aa
SPEF, typical         ``build/acq/views/acq_typ.spef``   ``make views``  14909f6  0a5d7aaef713cfac383db80153b6588845e5ef32eea46cd02a463c8caa15e0da
SPEF, fast corner     ``build/acq/views/acq_fast.spef``  ``make views``  14909f6  19fcfdb0a249c7e6e8d2cbc60f6e5ee02f6835307992478a4a74adbcb6047025
SDC, mode func        ``build/acq/views/acq.sdc``        ``make views``  14909f6  aef237768da1d016890b0ed745e4132f5400648de54220bd422fd8957d0d8eef
SDC, mode shift       ``build/acq/views/acq_shift.sdc``  ``make views``  14909f6  4eb0dc106f26f924649eb996f0c113f67491c896e56014eef5d26804c16f8b66
====================  =================================  ==============  =======  ================================================================

The manifest also lists the insertion from ``clk`` to the registers that
each Liberty view gives as its rising min and max clock tree path, at an
input slew of 0.1 ns.

=======  ========  ========  =============
Corner   Min (ns)  Max (ns)  Midpoint (ns)
=======  ========  ========  =============
slow     1.876     2.276     2.076
typical  1.186     1.425     1.305
fast     0.791     0.936     0.863
=======  ========  ========  =============

Releases 1.0 and 1.1 build from their commits, 26586d6 and 4b39d5b, with
``git checkout`` and ``make signoff`` in a clean checkout. Their runs are
in the records "Release 1.0" and "Release 1.1". Neither was rebuilt here,
but release 1.2's macro, built by the same flow files as release 1.1's,
gave release 1.1's final DEF.

7. Listed misses and weaknesses
-------------------------------

- ``placed_cells`` (``signoff/pending``): 40,678 placed cells against the
  requirements' estimate of about 33,000, 23% over it and within the
  44,000 of release 1.1. The breakdown is in the specification, Section
  7.1.
- ``quad_edge_reference`` (``signoff/pending``, ``tool:``): sign-off's run
  of the test top counts the edge ports on the copies' views from copy 1's
  ``clk`` pin, about 2.08 ns before the copies' registers at the slow
  corner, since its budget check reads the budgets as written from the
  top's own registers. The top keeps 153 delay cells at its edge inputs
  for that reference, and the least flat setup of an edge pin is
  +0.185 ns. Flat timing judges the edge pins in its place (Section 4).
- The top's hold repair reads wires of nominal RC, and its margin of
  0.10 ns stands in for the fast corner's smaller RC.
- The clock tree of full nodes gives 2.440 ns of insertion and 0.433 ns of
  skew at the slow corner, within 2.7 and 0.6 ns. The specification now
  states that figure and the trunk on Metal4 (Section 8.2).
- The write-mask pins of the SRAMs are still driven one register a pin
  (record "Power and area recovery", Section 3.5).
- The macro's setup moved by 0.33 ns between two builds with one placement
  (same record, Section 5).
- Sign-off's mutants group of the test top still lists 106 and 107, which
  the project's own proofs show equivalent at the macro's ports from an
  all-zero start with ``scan_en`` at 0 (record "Surviving mutants",
  Sections 4.5 and 4.6). Other start states are not covered.
- Launch-off-shift at speed is not supported, a clock trunk on TopMetal1
  was not tried, and the linked stage schedule has had no design review of
  its own.
