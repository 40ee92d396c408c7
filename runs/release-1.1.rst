Release 1.1
===========

Release 1.1 is commit 4b39d5b. It is release 1.0's RTL
with the power and area recovery of synthesis and layout (run record "Power
and area recovery"). This record holds the run that judged it: ``make
signoff SIGNOFF_FLAGS=--record`` on a fresh clone of that commit, with an
empty build folder, on eight threads (``CORES`` = 8), started at 21:02:59
UTC on 2026-12-21 and ended at 22:22:20 UTC, 79 min 21 s in all. Commits after
4b39d5b change records and documents, not the build.

1. Verdicts
-----------

==========================  ===============================  ==========================
Step                        Verdict                          Time (UTC), length
==========================  ===============================  ==========================
Layouts of both levels,     built to GDS                     21:02:59 to 21:06:07,
with the macro's views                                       3 min
Project's own checks        every check passed               to 21:20:46, 15 min
Whole sign-off, ``acq``     SIGNOFF PASS, 28 groups passed   to 21:37:51, 17 min
Whole sign-off,             SIGNOFF PASS, 29 groups passed   to 22:22:19, 44 min, DRC
``acq_quad``                                                 44 min of it
``make signoff``            every step passed                79 min 21 s in all
==========================  ===============================  ==========================

The macro's layout was the same as that of the working build of commit
4b39d5b from which the run release 1.1 of the record "Power and area
recovery" took its figures: ``build/acq/final.def`` has a SHA-256 beginning
``ffc1504fedd55a57`` in both. The netlist of this run,
``build/acq/final.v``, begins ``42910b4498c09a31`` (Section 6).

The pictures ``runs/acq-route.png`` and ``runs/quad.png`` were drawn from
the final DEF of each level of this run by ``scripts/layout_picture.tcl``,
with the settings that ``make picture-route`` and ``make quad-picture``
give it. ``scripts/cell_breakdown.py`` and ``scripts/tie_nets.tcl``, run on
the clone's build folder, gave the 40,678 placed cells of the macro and its
1,112 tie cells for 6,762 tied pins, the same as the working build.

2. Whole sign-off of the macro
------------------------------

``signoff run signoff/acq.toml -j 8 --record`` gave the lines below,
after three groups that were not applicable (lock, frozen and rebuilt)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  bench        15 of 15 items passed, 40 s
    PASS  crossings    2 of 2 items passed, 54 s
    PASS  antenna      1 of 1 items passed, 66 s
    PASS  placement    3 of 3 items passed, 67 s
    PASS  parasitics   3 of 3 items passed, 77 s
    PASS  electrical   19 of 19 items passed, 78 s
    PASS  corners      12 of 12 items passed, 80 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  slack        30 of 30 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  coverage     6 of 6 items passed, 107 s
    PASS  clocks       10 of 10 items passed, 124 s
    PASS  exceptions   3 of 3 items passed, 124 s
    PASS  constrained  19 of 19 items passed, 124 s
    PASS  sdc          20 of 20 items passed, 124 s
    PASS  macros       11 of 11 items passed, 179 s
    PASS  routing      6 of 6 items passed, 260 s
    PASS  power        3 of 3 items passed, 280 s
    PASS  gatesim      24 of 24 items passed, 299 s
    PASS  rtl          7 of 7 items passed, 337 s
    PASS  mutants      3 of 3 items passed, 364 s
    PASS  ir           2 of 2 items passed, 371 s
    PASS  lvs          11 of 11 items passed, 412 s
    PASS  drc          3 of 3 items passed, 1024 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked limits beside it, so the lock group had nothing to
compare there. The lock group was run by itself on a checkout of the same
commit that has them beside it (Section 5). The equivalence group proved
the final netlist, with its 396 clock gates, against the RTL, and the rtl
group paired every register of the RTL with one of the netlist (with
``scan_en`` at 0; 346 of 18,471 compare points rest on 20,000 random
cycles, as the group notes). The mutants group drew the same mutants as on
release 1.0 and caught 28 of 30 and 20 of 20 in control logic; its
survivors are 22 and 29, both proved equivalent (record "Surviving
mutants", Section 4).

The figures it wrote to ``runs/signoff.csv``, with others read back from
the run's files, are listed below.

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
IR drop, VDD / VSS        0.060% (0.720 mV) / 0.059% (0.703 mV), at most 2%
Clock, sign-off's         latency 2.083 ns, skew 0.398 ns, port-register skew
                          0.111 ns (slow); slew 135.8 ps at the typical corner
                          against 150
Placed cells              40,678, synthesized 31,834, registers 5,389
Block cycles              9,503 (workload run)
Transform cycles          7,698, product pass 521 beside them
========================  ==================================================

The worst paths, as the slack group wrote them::

    Startpoint: u_regs.average[1]$_SDFFE_PP0P_
    Endpoint:   u_wipeoff.carry_q[15]$_DFFE_PP_, arrival 9.691 ns
                                    0.3331   slack (MET), slow, setup
    Startpoint: u_stream.east_head[30]$_DFFE_PP_
    Endpoint:   e_smp_data[30] (output port clocked by clk)
                                    0.1271   slack (MET), fast, hold

3. Whole sign-off of the test top
---------------------------------

``signoff run signoff/acq_quad.toml -j 8 --record`` ran next, on the
macro's GDS that had just passed, and gave::

    PASS  size         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  structure    6 of 6 items passed, 1 s
    PASS  equiv        3 of 3 items passed, 2 s
    PASS  antenna      1 of 1 items passed, 5 s
    PASS  rtl          3 of 3 items passed, 5 s
    PASS  crossings    4 of 4 items passed, 6 s
    PASS  placement    3 of 3 items passed, 6 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  parasitics   3 of 3 items passed, 69 s
    PASS  slack        36 of 36 items passed, 70 s
    PASS  corners      12 of 12 items passed, 70 s
    PASS  electrical   19 of 19 items passed, 70 s
    PASS  clocks       2 of 2 items passed, 71 s
    PASS  constrained  19 of 19 items passed, 71 s
    PASS  exceptions   3 of 3 items passed, 71 s
    PASS  sdc          20 of 20 items passed, 72 s
    PASS  power        3 of 3 items passed, 76 s
    PASS  macros       7 of 7 items passed, 135 s
    PASS  bench        15 of 15 items passed, 136 s
    PASS  ir           2 of 2 items passed, 142 s
    PASS  gatesim      24 of 24 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  routing      6 of 6 items passed, 388 s
    PASS  lvs          10 of 10 items passed, 424 s
    PASS  mutants      2 of 2 items passed, 638 s
    PASS  drc          3 of 3 items passed, 2665 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_quad: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock group was run by itself as for the macro (Section 5). The levels
group held the copies to the macro's whole run of the same GDS, and the
goals group the top's die area to the lock's goal. The figures it wrote to
``runs/signoff.csv``, and those read back from the run's files, are listed
below.

========================  ==================================================
Figure                    Value
========================  ==================================================
Setup slack, slow         +0.264 ns, copy 0's ``w_smp_ready`` to the top's
                          output ``w_smp_ready`` (release 1.0: +0.087 ns at
                          copy 3's ``e_smp_valid``)
Hold slack, fast          +0.039 ns, the top's input ``w_smp_data[23]`` to
                          copy 0 (release 1.0: +0.022 ns at
                          ``w_ring_data[7]``)
Power, typical, workload  181.0 mW: each copy counted at the 45.20 mW of its
                          own run, and the top's own cells (release 1.0:
                          219.1 mW)
IR drop, VDD / VSS        0.053% (0.637 mV) / 0.050% (0.594 mV) over the
                          TopMetal2 grid, at most 1%; worst point in the
                          south margin (x = 2,238.96 um, y = 23.19 um)
Die area                  5,241.60 x 1,985.76 um, 10,408,560 um2, at most
                          10,409,000
Timed endpoints           528
========================  ==================================================

Both margins of the test top that release 1.0 listed as thin are wider:
output setup +0.264 ns against +0.087 ns, and hold on the views +0.039 ns
against +0.022 ns. The router's final check of the top found no violation,
and ``signoff/pending`` holds no row of the top.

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
                         worst 0.010 ns
Strict antenna rules     31 rules passed on the macro and on the test top
``scan_en``, shift mode  setup +30.293 / +32.644 / +33.912 ns, hold
                         +1.669 / +0.974 / +0.666 ns (slow, typical, fast),
                         5,785 loads
=======================  ===================================================

The flat timing's tables give the hop margins of the integration notes,
Section 4.3. Its edge pins, which it does not judge, read -0.134 ns of
setup at the slow corner at copy 0's ``w_smp_valid`` and +0.111 ns of hold
at the fast corner at copy 0's ``w_smp_ready`` (Section 7).

5. Lock
-------

The lock group was run by itself on a checkout of commit 4b39d5b beside the
locked limits, bench and cases (``signoff run signoff/acq.toml --only lock``
and the same for ``signoff/acq_quad.toml``, each with its own output
folder): ``PASS lock 3 of 3 items passed`` at both levels. None of the 46
locked files, the limits of both levels, the two benches and their cases
among them, is missing or changed, and ``signoff/pending`` holds no row
that the locked list does not allow.

6. Views
--------

``python3 scripts/view_manifest.py`` (the script behind ``make
view-manifest``), run on the clone's build folder after the views were
built, with the commit 4b39d5b, listed the hand-off views of this run.
``make views`` wrote the Liberty views of the three corners each in its own
session.

====================  =================================  ==============  =======  ================================================================
View                  File                               Built by        Commit   SHA-256
====================  =================================  ==============  =======  ================================================================
GDS                   ``build/acq/final.gds``            ``make final``  4b39d5b  acffa1e5ba4768b90c407c0df7865c6912043d8a02cede03369a5acd9c292210
LEF abstract          ``build/acq/views/acq.lef``        ``make views``  4b39d5b  d494238d7d646862c1ab3aec82b7ba62a421f27d70e9fe281ba427945320f1c2
Liberty, slow corner  ``build/acq/views/acq_slow.lib``   ``make views``  4b39d5b  7b0159d7a9d9e1817d377921447e0ca7fd77417e0805f3ff5ec6eabb06099e1f
Liberty, typical      ``build/acq/views/acq_typ.lib``    ``make views``  4b39d5b  0b0d7e986c53c3375ea2a5a8d7f866bc9b4c907fe7fc0d67f6fd1733356b5931
Liberty, fast corner  ``build/acq/views/acq_fast.lib``   ``make views``  4b39d5b  c6799ca483cdd902d792b5e8742c4243a6884c4e1c2003e41910561e6f2b343b
Netlist               ``build/acq/views/acq.v``          ``make views``  4b39d5b  42910b4498c09a315e163fc6de7ee73559a5aa1019791914aee9d722326e1d7e
SPEF, slow corner     ``build/acq/views/acq_slow.spef``  ``make views``  4b39d5b  5ecdaff32202dd3bef3ac0c7e019071408c8968a3fb1d2d3d4654f1dd70dc2aa
SPEF, typical         ``build/acq/views/acq_typ.spef``   ``make views``  4b39d5b  0a5d7aaef713cfac383db80153b6588845e5ef32eea46cd02a463c8caa15e0da
SPEF, fast corner     ``build/acq/views/acq_fast.spef``  ``make views``  4b39d5b  19fcfdb0a249c7e6e8d2cbc60f6e5ee02f6835307992478a4a74adbcb6047025
SDC, mode func        ``build/acq/views/acq.sdc``        ``make views``  4b39d5b  aef237768da1d016890b0ed745e4132f5400648de54220bd422fd8957d0d8eef
SDC, mode shift       ``build/acq/views/acq_shift.sdc``  ``make views``  4b39d5b  4eb0dc106f26f924649eb996f0c113f67491c896e56014eef5d26804c16f8b66
====================  =================================  ==============  =======  ================================================================

Release 1.0 still builds from its commit 26586d6: the build
at the start of this work, from commit 8d6d1e1, which changes no file that
the build reads against 26586d6 (only the CI script, records, documents and
the mutant bench script), gave a final DEF with the SHA-256 of release
1.0's (``fb5d736b``) and the same 53,332 cells.

7. Listed misses and weaknesses
-------------------------------

- ``placed_cells`` (``signoff/pending``): 40,678 placed cells against the
  requirements' estimate of about 33,000, 23% over it and within the 44,000
  of release 1.1 (release 1.0: 53,332). The breakdown is in the
  specification, Section 7.1.
- The clock tree of full nodes gives 2.440 ns of insertion and 0.433 ns of
  skew at the slow corner, within 2.7 and 0.6 ns but 0.14 ns over the
  planned 2.3 ns (release 1.0: 2.161 and 0.267 ns).
- Flat timing of the test top's own edge inputs, which count from its ideal
  clock and which no check judges, gives -0.134 ns of setup at copy 0's
  ``w_smp_valid`` (release 1.0: +0.103 ns): its port buffer became a delay
  cell in hold repair. A trial that swapped the delay cells on the edge
  inputs' paths for buffers, as on the edge outputs, raised the figure to
  -0.080 ns; it was not kept, since it came after this run. The hop paths
  between copies, which the views and flat timing judge, keep 4.871 ns of
  setup and 0.458 ns of hold.
- The write-mask pins of the SRAMs are still driven one register a pin
  (record "Power and area recovery", Section 3.5).
- The macro's setup moved by 0.33 ns between two builds with one placement
  (same record, Section 5).
- Mutant 107 of the test top's draw has an undecided proof and no catching
  test; sign-off's mutants group of the test top still lists 106, which
  the bench catches with the RTL's assertions kept (record "Surviving
  mutants", Sections 3.3 and 4).
- The clock trunk runs on Metal4, launch-off-shift at speed is not
  supported, and the linked stage schedule has had no design review of its
  own.
