Release 1.0
===========

Release 1.0 is commit 26586d6. Its layout is that of run
edge-outputs (record "Edge outputs and the test top's hold"): run
closure-first with seven hold buffers taken off the macro's edge outputs
and the test top's hold repair margin at 0.05 ns. This record holds the
run that judged it: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of that commit, with an empty build folder, on eight threads
(``CORES`` = 8), started at 13:47 UTC on 2026-12-21 and ended at
16:01:55 UTC, 134 min 12 s in all. Commits after 26586d6 change records,
documents and the CI script, not the build.

1. Verdicts
-----------

==========================  ===============================  ==========================
Step                        Verdict                          Time (UTC), length
==========================  ===============================  ==========================
Layouts of both levels,     built to GDS                     13:47:43 to 13:52:37,
with the macro's views                                       5 min
Project's own checks        every check passed               to 14:20:18, 28 min
Whole sign-off, ``acq``     SIGNOFF PASS, 28 groups passed   to 14:48:25, 28 min
Whole sign-off,             SIGNOFF PASS, 29 groups passed   to 16:01:55, 73 min, DRC
``acq_quad``                                                 73 min of it
``make signoff``            every step passed                134 min 12 s in all
==========================  ===============================  ==========================

The macro's layout was the same as that of the working build of commit
e04c0ee, from which the edge-outputs figures came: ``build/acq/final.def``
has a SHA-256 beginning ``fb5d736b72b101ca`` in both. The netlist of this
run, ``build/acq/final.v``, begins ``cd05478c9b70b3d4`` (Section 6).

The pictures ``runs/acq-route.png`` and ``runs/quad.png`` were drawn from
the final DEF of each level of this run by ``scripts/layout_picture.tcl``,
with the settings that ``make picture-route`` and ``make quad-picture``
give it, after the run had ended. ``make cell-breakdown``, run in the clone
after the run, gave the 53,332 placed cells of the macro.

2. Whole sign-off of the macro
------------------------------

``signoff run signoff/acq.toml -j 8 --record`` gave the lines below,
after three groups that were not applicable (lock, frozen and rebuilt)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  bench        15 of 15 items passed, 58 s
    PASS  placement    3 of 3 items passed, 75 s
    PASS  crossings    2 of 2 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 112 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   19 of 19 items passed, 138 s
    PASS  corners      12 of 12 items passed, 140 s
    PASS  slack        30 of 30 items passed, 140 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  coverage     6 of 6 items passed, 197 s
    PASS  exceptions   3 of 3 items passed, 227 s
    PASS  clocks       10 of 10 items passed, 227 s
    PASS  constrained  19 of 19 items passed, 227 s
    PASS  sdc          20 of 20 items passed, 228 s
    PASS  routing      6 of 6 items passed, 419 s
    PASS  macros       11 of 11 items passed, 423 s
    PASS  power        3 of 3 items passed, 480 s
    PASS  rtl          7 of 7 items passed, 507 s
    PASS  gatesim      24 of 24 items passed, 562 s
    PASS  mutants      3 of 3 items passed, 640 s
    PASS  ir           2 of 2 items passed, 648 s
    PASS  lvs          11 of 11 items passed, 695 s
    PASS  drc          3 of 3 items passed, 1683 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked limits beside it, so the lock group had nothing
to compare there. The lock group was run by itself on a checkout of the
same commit that has them beside it (``signoff run signoff/acq.toml
--only lock`` and the same for ``signoff/acq_quad.toml``, each with its
own output folder): ``PASS lock 2 of 2 items passed`` at both levels. The
committed limits are the locked ones unchanged. The rebuilt, frozen,
levels and faults groups have nothing listed for the macro.

The figures it wrote to ``runs/signoff.csv`` are listed below, with the
files of the run that they were read back from.

========================  ==================================================
Figure                    Value
========================  ==================================================
Setup slack, slow         +0.399 ns, ``u_lt`` read data 30 to
                          ``u_table.read_data[30]``
Hold slack, fast          +0.142 ns, inside butterfly 1
                          (``first_re[13]`` to ``first_delay_re[13]``)
Power, typical, workload  54.72 mW: 42.52 internal, 12.19 switching,
                          0.012 leakage; 10.30 in the clock network and
                          15.06 in the eight SRAMs
IR drop, VDD / VSS        0.059% (0.707 mV) / 0.061% (0.734 mV), at most 2%
Block cycles              9,503 (workload run)
Transform cycles          7,698, product pass 521 beside them
Midblock run              BENCH PASS, 5,637 beats checked for the 3-cycle
                          crossing
========================  ==================================================

The worst setup path is the 512x64 SRAM read of the Legendre table into its
read register, as the specification's Section 8.4 plans::

    Startpoint: u_lt.u_macro        A_CLK at 1.939 ns, A_DOUT[30] at 8.712 ns
    Endpoint:   u_table.read_data[30]$_DFFE_PP_, arrival 9.424 ns
                                    0.3989   slack (MET), slow, setup
    Startpoint: u_fft.g_butterfly[1].u_butterfly.first_re[13]$_DFF_P_
    Endpoint:   u_fft.g_butterfly[1].u_butterfly.first_delay_re[13]$_DFF_P_
                                    0.1425   slack (MET), fast, hold

3. Whole sign-off of the test top
---------------------------------

``signoff run signoff/acq_quad.toml -j 8 --record`` ran next, on the
macro's GDS that had just passed, and gave::

    PASS  size         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    6 of 6 items passed, 2 s
    PASS  equiv        3 of 3 items passed, 2 s
    PASS  rtl          3 of 3 items passed, 7 s
    PASS  crossings    4 of 4 items passed, 8 s
    PASS  placement    3 of 3 items passed, 119 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  slack        36 of 36 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 120 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  corners      12 of 12 items passed, 121 s
    PASS  clocks       2 of 2 items passed, 225 s
    PASS  exceptions   3 of 3 items passed, 225 s
    PASS  constrained  19 of 19 items passed, 225 s
    PASS  sdc          20 of 20 items passed, 226 s
    PASS  bench        15 of 15 items passed, 232 s
    PASS  macros       7 of 7 items passed, 232 s
    PASS  gatesim      24 of 24 items passed, 238 s
    PASS  power        3 of 3 items passed, 240 s
    PASS  ir           2 of 2 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  routing      6 of 6 items passed, 677 s
    PASS  lvs          10 of 10 items passed, 727 s
    PASS  mutants      2 of 2 items passed, 1000 s
    PASS  drc          3 of 3 items passed, 4406 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_quad: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock group was run by itself as for the macro (Section 2). The
levels group held the copies to the macro's whole run of the same GDS, and
the goals group the top's die area to the lock's goal. The figures it
wrote to ``runs/signoff.csv``, and those read back from the run's files,
are listed below.

========================  ==================================================
Figure                    Value
========================  ==================================================
Setup slack, slow         +0.087 ns, copy 3's ``e_smp_valid`` to the top's
                          output ``e_smp_valid``
Hold slack, fast          +0.022 ns, the top's input ``w_ring_data[7]`` to
                          copy 0
Power, typical, workload  219.1 mW: each copy counted at the 54.72 mW of its
                          own run, and the top's own cells
IR drop, VDD / VSS        0.054% (0.653 mV) / 0.050% (0.594 mV) over the
                          TopMetal2 grid, at most 1%; worst point in the
                          south margin (x = 2,225.28 um, y = 22.68 um)
Die area                  5,241.60 x 1,985.76 um, 10,408,560 um2, at most
                          10,409,000
Timed endpoints           528
========================  ==================================================

The router's final check of the top found no antenna violation on a net
or a pin, and its detailed routing ended with no violation. The top's
output setup, listed as missed on closure-first (-0.012 ns), is met since
the seven surplus hold buffers left the macro's edge outputs (record "Edge
outputs and the test top's hold", Section 2); ``signoff/pending`` holds no
row of the top.

4. Own checks
-------------

``make signoff`` ran the project's own checks before sign-off, each on the
layouts of this run.

=======================  ===================================================
Check                    Result
=======================  ===================================================
Floorplan                every item; starting utilization 57.36% (37,408
                         cells and macros, 1,418,894 um2 over 2,473,659 um2)
Clock, three corners     5,397 sinks at 11 levels; insertion 2.161 / 1.366 /
                         0.901 ns, skew 0.267 / 0.155 / 0.089 ns (slow,
                         typical, fast)
Scan flush, one copy     8 chains of 673 to 674 flops, every bit back
Scan flush, four copies  8 chains of 2,692 to 2,696 flops, every bit back
Four-state               no unknown output in 442 cycles, on the RTL, the
                         macro's netlist and the test top's netlist
Flat timing              1,728 hop checks within 0.255 ns, worst 0.010 ns
Strict antenna rules     31 rules passed on the macro and on the test top
``scan_en``, shift mode  setup 29.044 / 31.817 / 33.450 ns, hold 0.986 /
                         0.608 / 0.391 ns (slow, typical, fast), 5,394
                         endpoints
=======================  ===================================================

The flat timing of the hop paths, slow / typical / fast, setup and hold in
mode ``func``, worst slack against the Liberty views::

    slow   func   setup  132 pins  flat 4.856  views 4.853  diff 0.004
    slow   func   hold   132 pins  flat 1.286  views 1.286  diff 0.001
    typ    func   setup  132 pins  flat 6.169  views 6.166  diff 0.003
    typ    func   hold   132 pins  flat 0.761  views 0.761  diff 0.001
    fast   func   setup  132 pins  flat 6.903  views 6.902  diff 0.002
    fast   func   hold   132 pins  flat 0.463  views 0.463  diff 0.000

Mode ``shift`` gave at most 0.010 ns of difference on its 156 hop pins.

5. Table of targets
-------------------

Every figure of the README's table, from this run. Clock and ``scan_en``
figures are slow / typical / fast.

============================  ========================  ====================================  ==========================
Target                        Specification             Result                                Source
============================  ========================  ====================================  ==========================
Block cycles at averaging 5   at most 11,000            9,503                                 bench group, workload run
Transform cycles per block    7,700                     7,698, product pass 521 beside them   bench group, workload run
Placed standard cells         about 33,000              53,332, listed                        ``make cell-breakdown`` in
                                                                                              the clone
Outline                       at most 2,523,000 um2     1,296.00 x 1,946.70 um, 2,522,923     floorplan check
                                                        um2, 57.36% at the start
Setup slack, macro            0 or better               +0.399 ns                             slack group, ``acq``
Hold slack, macro, fast       0 or better               +0.142 ns                             slack group, ``acq``
Clock levels                  the same for every sink   11 for all 5,397 sinks                clock check
Clock insertion               at most 2.7 ns            2.161 / 1.366 / 0.901 ns              clock check
Clock skew                    within 0.6 ns             0.267 / 0.155 / 0.089 ns              clock check
Data and clock slews          1.0 ns and 0.33 ns        no pin over                           electrical group
``scan_en``, shift mode       0 or better               hold +0.391 ns fast, setup +29.044    scan enable check
                                                        ns slow
IR drop, macro                at most 2%                0.059% VDD, 0.061% VSS                IR group, ``acq``
IR drop, top's grid           at most 1%                0.054% VDD, 0.050% VSS                IR group, ``acq_quad``
Power, macro, typical         reported                  54.72 mW                              power group, ``acq``
Strict antenna rules          no violation              31 rules passed, both levels          antenna check
Hop paths, views against      within 0.255 ns           0.010 ns worst of 1,728               flat timing
flat
Scan chains                   eight through every flop  8 chains of 673 to 674 flops; 2,692   scan flush
                                                        to 2,696 through four copies
Output setup, top             0 or better               +0.087 ns, copy 3 ``e_smp_valid``     slack group, ``acq_quad``
Hold slack, top, fast         0 or better               +0.022 ns, copy 0 ``w_ring_data[7]``  slack group, ``acq_quad``
Sign-off of ``acq``           SIGNOFF PASS              SIGNOFF PASS                          whole run ``acq``
Sign-off of ``acq_quad``      SIGNOFF PASS              SIGNOFF PASS                          whole run ``acq_quad``
============================  ========================  ====================================  ==========================

6. Views
--------

``make view-manifest VIEWS_COMMIT=26586d6``, run in the clone after the
views were built, listed the hand-off views of this run. The script writes the table below;
each view is under ``build/acq`` of the clone. ``make views`` wrote the
Liberty views of the three corners each in its own session.

=====================

Written by ``scripts/view_manifest.py`` from ``build/acq/views`` for commit 26586d6.
The table gives each view, the make target that builds it and its SHA-256.

====================  =================================  ==============  =======  ================================================================
View                  File                               Built by        Commit   SHA-256
====================  =================================  ==============  =======  ================================================================
GDS                   ``build/acq/final.gds``            ``make final``  26586d6  0f5d8b4a6ddca4635bca964d97dc3239200784493b2aa16aeffa12a358aecb1e
LEF abstract          ``build/acq/views/acq.lef``        ``make views``  26586d6  91a5b25e4e9d474059aca2420246da602f4f40e2ca8bad4f09f6d3cec03ec936
Liberty, slow corner  ``build/acq/views/acq_slow.lib``   ``make views``  26586d6  7fa0d5ebded5a62ef5732db1fe218b1828e46e2f3e054911b5864263cafb490d
Liberty, typical      ``build/acq/views/acq_typ.lib``    ``make views``  26586d6  f74af493e79e024f3489500c814b3722244cdabfb6fe92bc6e87854cb58c5f00
Liberty, fast corner  ``build/acq/views/acq_fast.lib``   ``make views``  26586d6  503db439d5c1060fb280e7a88f409599cd02968072850bb16af0cba2cae90fb2
Netlist               ``build/acq/views/acq.v``          ``make views``  26586d6  cd05478c9b70b3d4d8cb6daabd401c0d86b9f3b3ff3781d03da38013595c4d6c
SPEF, slow corner     ``build/acq/views/acq_slow.spef``  ``make views``  26586d6  9ad4967cfaf91c449ba58d317ad62315e37406f99a8a49f9e3fdb97d28eef847
SPEF, typical         ``build/acq/views/acq_typ.spef``   ``make views``  26586d6  565855b4b3ca8e2a627d549344621d625d9de0926e8cce917e30a0e31c115ba8
SPEF, fast corner     ``build/acq/views/acq_fast.spef``  ``make views``  26586d6  bea038d2888ca7b259d8029e04fb1fd1e4cd50714c3279b0a1add87e2b7468f5
SDC, mode func        ``build/acq/views/acq.sdc``        ``make views``  26586d6  76eab576d6aa31d5e08299b1355af1cd0b75684b48a1f883e46c08a264502be3
SDC, mode shift       ``build/acq/views/acq_shift.sdc``  ``make views``  26586d6  4bc5760bde8b1b766380083de6d90f9b39d135a02f23a885947012a79cb6cc20
====================  =================================  ==============  =======  ================================================================

7. Listed misses and weaknesses
-------------------------------

Every item below stands for release 1.0. The first is listed in
``signoff/pending``; the others are weaknesses and items not done, each
with its figure and cause.

=================================  ==========================================================
Item                               Figure and cause
=================================  ==========================================================
Placed cells (``placed_cells``,    53,332 placed cells against the estimate of about
listed in ``signoff/pending``)     33,000, with ``BUTTERFLIES`` = 2: 34,512 from synthesis,
                                   6,759 tie cells (one for each tied pin), 5,344 repair
                                   buffers, 3,835 hold cells (3,188 before SRAM pins), 1,642
                                   in the clock trunk and tree, 1,124 in the ``scan_en``
                                   tree, 107 port buffers, 8 scan-out buffers and 1 diode.
                                   One butterfly places 34,157 cells but takes 17,911 cycles
                                   a block against the 11,000 allowed.
Test top's hold on the views       +0.022 ns at the fast corner, copy 0's
                                   ``w_ring_data[7]``; flat timing gives the edge inputs
                                   +0.156 ns or more. The top's hold repair margin stays at
                                   0.05 ns, since 0.15 ns took the flat setup of the edge
                                   pins to -0.072 ns (record "Edge outputs and the test
                                   top's hold", Section 3).
Test top's output setup            +0.087 ns at the slow corner, copy 3's ``e_smp_valid``: the
                                   top's ports count from its ideal clock, so the copies'
                                   insertion delay counts against the output budget.
Surviving mutants 106 and 107      Survive the test top's control draw; their equivalence
                                   proofs are undecided (record "Surviving mutants",
                                   Section 4). They are not judged equivalent. After the
                                   release, the bench with the RTL's assertions kept was
                                   found to catch 106 (same record, Section 3.3); 107 has
                                   no catching test.
Clock slew, typical corner         143 ps against sign-off's 150 ps, at the tree's leaves
                                   that the balance makes weakest (record "Closure, first
                                   pass", Section 3).
Clock insertion between builds     1.864 ns and 2.161 ns at the slow corner for two builds
                                   of one netlist that differed in net names, with the
                                   depth at 11 in both (record "Clock tree of fixed depth",
                                   Section 3).
Launch-off-shift at speed          Not supported: ``scan_en`` needs about 7.3 ns to settle
                                   (Aveiro-ACQ Integration Notes, Section 6.3).
Clock trunk                        On Metal4, where the specification plans TopMetal1.
Linked stage schedule              Has had no design review of its own.
Equivalence search time            The placed netlist's equivalence check searched for more
                                   than 25 minutes in one continuous-integration run and was
                                   stopped; the same job took 30 to 41 s in every other run,
                                   on the same inputs. The cause is not known.
Views of the edge paths            The Liberty views count the edge ports from the copies'
                                   ``clk`` pins, so the edge paths differ from flat timing
                                   by the insertion delay and are judged by no check
                                   (Aveiro-ACQ Integration Notes, Section 3.3).
Power and IR drop                  Power at the typical corner only; the drops of the macro
                                   and of the grid above it not judged as one sum.
=================================  ==========================================================
