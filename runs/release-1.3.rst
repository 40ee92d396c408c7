Release 1.3
===========

Release 1.3 is commit 9a9e9d5. It is release 1.2's macro with STATUS[6]
SATURATED put in by a functional ECO on its routed database (run record
"Functional ECO: the saturation flag"), and the test top built again on
the new views with its hold repaired on extracted wires (run record "Hold
of the test top on extracted wires"). This record holds the run that
judged it: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
that commit, with an empty build folder and an empty home folder, on
eight threads (``CORES`` = 8), started at 02:17:56 UTC on 2026-12-22 and
ended at 03:40:13 UTC, 82 min 17 s in all. Commits after 9a9e9d5 change
records, documents and reports, not the build.

1. Verdicts
-----------

==========================  ===============================  ==========================
Step                        Verdict                          Time (UTC), length
==========================  ===============================  ==========================
Release 1.2's macro, the    built to GDS                     02:17:56 to 02:22:45,
ECO, the macro's views and                                   5 min
the test top
Project's own checks        every check passed               to 02:37:55, 15 min
Whole sign-off, ``acq``     SIGNOFF PASS, 29 groups passed   to 02:55:06, 17 min
Whole sign-off,             SIGNOFF PASS, 29 groups passed   to 03:40:13, 45 min, DRC
``acq_quad``                                                 45 min of it
``make signoff``            every step passed                82 min 17 s in all
==========================  ===============================  ==========================

The ECO started from release 1.2's layout as ``make`` rebuilt it:
``eco-start`` found ``build/acq/final.def`` with the SHA-256 of release
1.2's (``ffc1504fedd55a57``). The ECO's final DEF has the SHA-256
``4ccf465700db1bdc``, the same as on the working build on which it was
developed, and its netlist ``3f9fc40d46db3516``.

The picture ``runs/eco-saturation.png`` was drawn from the ECO's final DEF
by ``make picture-eco``, and ``runs/quad.png`` from the test top's by
``make quad-picture``, both on a working build whose final DEFs have the
same SHA-256 as this run's.

2. Whole sign-off of the macro
------------------------------

``signoff run signoff/acq.toml -j 8 --record`` gave the lines below,
after two groups that were not applicable (lock and rebuilt)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  crossings    2 of 2 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  bench        15 of 15 items passed, 65 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  parasitics   3 of 3 items passed, 94 s
    PASS  electrical   19 of 19 items passed, 95 s
    PASS  slack        30 of 30 items passed, 96 s
    PASS  corners      12 of 12 items passed, 96 s
    PASS  frozen       7 of 7 items passed, 113 s
    PASS  exceptions   3 of 3 items passed, 182 s
    PASS  clocks       10 of 10 items passed, 184 s
    PASS  constrained  19 of 19 items passed, 184 s
    PASS  sdc          20 of 20 items passed, 186 s
    PASS  coverage     6 of 6 items passed, 208 s
    PASS  routing      6 of 6 items passed, 260 s
    PASS  power        3 of 3 items passed, 279 s
    PASS  rtl          7 of 7 items passed, 345 s
    PASS  lvs          11 of 11 items passed, 353 s
    PASS  macros       11 of 11 items passed, 413 s
    PASS  ir           2 of 2 items passed, 562 s
    PASS  gatesim      24 of 24 items passed, 611 s
    PASS  mutants      3 of 3 items passed, 677 s
    PASS  drc          3 of 3 items passed, 1031 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The clone has no locked limits beside it, so the lock group had nothing to
compare there (Section 5). The frozen group held the ECO to release 1.2's
final DEF (``cells_added`` 40, ``cells_removed`` 11, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 139), and its notes said that the
``except`` list allowed 11 changes of placement and 4 of the clock tree.
The goals group held the ECO's own targets and the locked ones. The
mutants group's two survivors, 22 and 29, are release 1.2's (record
"Surviving mutants"). The rtl check rested 346 of 18,483 compare points,
the accumulator's squares, on 20,000 random cycles, as at release 1.2. The
figures that the run wrote to ``runs/signoff.csv``, and those read back
from its files, are listed below.

========================  ==================================================
Figure                    Value
========================  ==================================================
Setup slack, slow         +0.307 ns, ``u_port_c.read_data[16]`` to the new
                          ``u_accum.coherent_clamped``
Hold slack, fast          +0.127 ns, output hold of ``e_smp_data[30]``
Power, typical, workload  45.23 mW: 34.46 internal, 10.76 switching, 0.011
                          leakage; 5.96 in the clock network, 15.61 in the
                          registers, 8.60 in the logic and 15.06 in the eight
                          SRAMs
IR drop, VDD              0.060% (0.720 mV), at most 2%
Clock, sign-off's         latency 2.082 ns, skew 0.397 ns, port-register skew
                          0.110 ns (slow); slew 135.8 ps at the typical corner
                          against 150
Placed cells              40,707, synthesized 31,856 (the patched netlist),
                          registers 5,393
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
    PASS  rtl          3 of 3 items passed, 6 s
    PASS  antenna      1 of 1 items passed, 6 s
    PASS  placement    3 of 3 items passed, 8 s
    PASS  parasitics   3 of 3 items passed, 8 s
    PASS  corners      12 of 12 items passed, 9 s
    PASS  slack        36 of 36 items passed, 9 s
    PASS  electrical   19 of 19 items passed, 9 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  clocks       2 of 2 items passed, 61 s
    PASS  constrained  19 of 19 items passed, 61 s
    PASS  exceptions   3 of 3 items passed, 61 s
    PASS  sdc          20 of 20 items passed, 63 s
    PASS  bench        15 of 15 items passed, 132 s
    PASS  macros       7 of 7 items passed, 132 s
    PASS  power        3 of 3 items passed, 133 s
    PASS  gatesim      24 of 24 items passed, 135 s
    PASS  ir           2 of 2 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 372 s
    PASS  routing      6 of 6 items passed, 380 s
    PASS  lvs          10 of 10 items passed, 412 s
    PASS  mutants      2 of 2 items passed, 642 s
    PASS  drc          3 of 3 items passed, 2702 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_quad: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The bench ran the patched four-copy bench, whose saturate run now goes on
with one copy that clamps while the others do not. Its constraints count
the edge ports from copy 1's ``clk`` pin, as ``signoff/pending`` records
under ``quad_edge_reference``. The levels group held the copies to the
macro's whole run of the same GDS. The figures it wrote to
``runs/signoff.csv``, and those read back from the run's files, are
listed below.

========================  ==================================================
Figure                    Value
========================  ==================================================
Setup slack, slow         +0.577 ns, copy 3 to the top's output
                          ``e_ring_data[1]`` (release 1.2: +0.576 ns)
Hold slack, fast          +0.066 ns, the top's input ``w_ring_data[0]`` to
                          copy 0, with the hold repair on extracted wires
                          at a margin of 0.03 ns (release 1.2: +0.077 ns at
                          0.10 ns on estimates)
Power, typical, workload  181.09 mW: each copy counted at the 45.23 mW of its
                          own run, and the top's own cells (release 1.2:
                          180.97 mW)
IR drop, VDD / VSS        0.049% (0.588 mV) / 0.047% (0.568 mV) over the
                          TopMetal2 grid, at most 1%
Die area                  5,241.60 x 1,985.76 um, 10,408,560 um2, at most
                          10,409,000
Placed cells of the top   345, 153 of them delay cells (release 1.2: 345)
Timed endpoints           528
========================  ==================================================

4. Own checks
-------------

``make signoff`` ran the project's own checks before sign-off, each on the
layouts of this run.

=======================  ===================================================
Check                    Result
=======================  ===================================================
Floorplan                every item, on release 1.2's placement, which the
                         ECO starts from; starting utilization 55.78%
Clock, three corners     5,401 sinks at 11 levels; insertion 2.440 / 1.541 /
                         1.027 ns, skew 0.432 / 0.272 / 0.180 ns (slow,
                         typical, fast), each within 0.020 ns of release
                         1.2's insertion
Scan flush, one copy     8 chains of 673 to 675 flops, every bit back after
                         exactly its length in shifts, the chains as the
                         ECO stage reported them
Scan flush, four copies  8 chains of 2,692 to 2,700 flops, the same
Four-state simulation    no unknown output in 442 cycles after reset, on the
                         patched RTL and on the routed netlist; the runs
                         without reset fail as they must
Flat timing              1,728 hop checks within 0.255 ns of the views,
                         worst 0.010 ns; 1,248 edge checks within 0.255 ns
                         of the views counted from the registers, worst
                         0.130 ns; every hop and edge pin met flat
Strict antenna rules     31 rules passed on the macro and on the test top
``scan_en``, shift mode  setup +30.296 / +32.646 / +33.913 ns, hold
                         +1.669 / +0.974 / +0.666 ns (slow, typical, fast),
                         5,789 endpoints
=======================  ===================================================

The edge pins' summary of flat timing is listed below. The least flat
setup is at copy 0's ``w_smp_data[24]`` and the least flat hold at copy
3's ``e_smp_data[30]``.

======  ======  =====  ======  ==========  ===========  ===============
Corner  Mode    Check  Pins    Flat (ns)   Views (ns)   Difference (ns)
======  ======  =====  ======  ==========  ===========  ===============
slow    func    setup  100     +0.172      +0.285       0.122
slow    func    hold   100     +0.566      +0.641       0.112
slow    shift   setup  108     +31.660     +31.780      0.130
slow    shift   hold   108     +0.566      +0.641       0.112
typ     func    setup  100     +1.646      +1.722       0.076
typ     func    hold   100     +0.249      +0.325       0.076
typ     shift   setup  108     +33.140     +33.210      0.080
typ     shift   hold   108     +0.249      +0.325       0.076
fast    func    setup  100     +2.458      +2.511       0.054
fast    func    hold   100     +0.086      +0.139       0.053
fast    shift   setup  108     +33.950     +34.000      0.060
fast    shift   hold   108     +0.086      +0.139       0.053
======  ======  =====  ======  ==========  ===========  ===============

5. Lock
-------

The lock group was run by itself on a checkout of commit 9a9e9d5 beside the
locked limits (``signoff run signoff/acq.toml --only lock`` and the same
for ``signoff/acq_quad.toml``, each with its own output folder): ``PASS
lock 2 of 2 items passed`` at both levels.

6. Views
--------

``scripts/view_manifest.py`` (the script behind ``make view-manifest``),
run on the clone's build folder after the views were built, with the
commit 9a9e9d5, listed the hand-off views of this run. ``make views``
wrote the Liberty views of the three corners each in its own session.

====================  =====================================  ===================  =======  ================================================================
View                  File                                   Built by             Commit   SHA-256
====================  =====================================  ===================  =======  ================================================================
GDS                   ``build/eco/acq/final.gds``            ``make eco-change``  9a9e9d5  4b43f6217621ee9a93ed434cd41caf997358c386338ac377972f562c4dc9cf5f
LEF abstract          ``build/eco/acq/views/acq.lef``        ``make views``       9a9e9d5  e688c173bf71502cc25dd4b58a903015b8e13a2940c0bddc502d8ba9d9e56f1c
Liberty, slow corner  ``build/eco/acq/views/acq_slow.lib``   ``make views``       9a9e9d5  ac673ad44eb135db919b7ade11c30b94c95074cb2f9a76496af17dda1170546e
Liberty, typical      ``build/eco/acq/views/acq_typ.lib``    ``make views``       9a9e9d5  140b776cc3f23f5ab957bfa9b395d2c9c701d208974f84a25c92dee7b7822fc8
Liberty, fast corner  ``build/eco/acq/views/acq_fast.lib``   ``make views``       9a9e9d5  9950b1eae67a94d0f488d09c514f4a70652c9b700168baa284f263b2ab8952f6
Netlist               ``build/eco/acq/views/acq.v``          ``make views``       9a9e9d5  3f9fc40d46db351627ff27adaae7ef5fa20e8efc0149b4812224237f7c583059
SPEF, slow corner     ``build/eco/acq/views/acq_slow.spef``  ``make views``       9a9e9d5  8f2338b374cf930587ab0713565844fd2e225e2d80d06d4e52732aed9e91431c
SPEF, typical         ``build/eco/acq/views/acq_typ.spef``   ``make views``       9a9e9d5  dcec3894fa0d01ffea03df734829cc8a850769bf32c4ce32ae587462bcec32c9
SPEF, fast corner     ``build/eco/acq/views/acq_fast.spef``  ``make views``       9a9e9d5  9a1a941dc217aa40e97a52556c65a64d403d5fa5d006ec5705c8859d21be86de
SDC, mode func        ``build/eco/acq/views/acq.sdc``        ``make views``       9a9e9d5  aef237768da1d016890b0ed745e4132f5400648de54220bd422fd8957d0d8eef
SDC, mode shift       ``build/eco/acq/views/acq_shift.sdc``  ``make views``       9a9e9d5  4eb0dc106f26f924649eb996f0c113f67491c896e56014eef5d26804c16f8b66
====================  =====================================  ===================  =======  ================================================================

The manifest also lists the insertion from ``clk`` to the registers that
each Liberty view gives as its rising min and max clock tree path, at an
input slew of 0.1 ns.

=======  ========  ========  =============
Corner   Min (ns)  Max (ns)  Midpoint (ns)
=======  ========  ========  =============
slow     1.876     2.276     2.076
typical  1.186     1.424     1.305
fast     0.791     0.938     0.864
=======  ========  ========  =============

Release 1.2 builds from its commit, 14909f6, with ``git checkout`` and
``make signoff`` in a clean checkout, and so do releases 1.1 and 1.0 from
theirs. This run built release 1.2's macro from the frozen files of
9a9e9d5 and found its final DEF unchanged (Section 1).

7. Listed misses and weaknesses
-------------------------------

- ``placed_cells`` (``signoff/pending``): 40,707 placed cells against the
  requirements' estimate of about 33,000.
- ``quad_edge_reference`` (``signoff/pending``, ``tool:``): sign-off's run
  of the test top counts the edge ports from copy 1's ``clk`` pin. Flat
  timing judges the edge pins in its place (Section 4). The first of the
  three ways to give it the copies' registers was tried again with
  sign-off 1.6d and failed as before.
- The flag's testbench cases run inside the two ``saturate`` runs, since
  sign-off's bench holds twelve runs at most (record "Functional ECO: the
  saturation flag", Section 2).
- Sign-off's equivalence check holds the final netlist to the release's
  synthesized netlist with the patch, not to the patched RTL's own
  synthesis, against which 57 registers stayed undecided (same record,
  Section 6).
