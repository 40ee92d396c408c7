Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` was run as one command on a clean
checkout of commit e4aecbb, with an empty home folder and an empty build
folder, on eight cores. It rebuilt both levels to GDS with the views, ran
the project's own checks and then the whole sign-off of the macro and of
the four-copy top. The macro gave SIGNOFF PASS. The top gave SIGNOFF FAIL, for a stale row of its open list: its DRC found
no violation in any rule deck, so the row that listed the DRC as not
judged no longer had anything under it. Its slack stayed open with the two
rows of the period and the outputs.
The layouts equal those of route-first c and of the test top's run quad
roots: the DEF files and netlists of both levels were the same, byte for
byte, as those built before in the working tree. Only the GDS files differ,
in their time stamps.

1. Steps and times
------------------

The steps ran in the order below. Times are wall times from the files that
each step wrote.

=====================================  ===========  ==========================
Step                                   Wall         Result
=====================================  ===========  ==========================
Layouts: synthesis to GDS, views,      9.5 min      built
four-copy top
Own checks                             8 min        every check passed
Whole sign-off of ``acq``              49 min       SIGNOFF PASS, 28 groups
Whole sign-off of ``acq_quad``         2 h 27 min   SIGNOFF FAIL, 26 groups
                                                    pass, DRC clean
=====================================  ===========  ==========================

The own checks were the floorplan check, the clock check at three corners,
the scan flush of the macro and of the top, the four-state simulations of
the RTL and of the placed netlist, and the flat timing of the top. The
strict antenna check and the ``scan_en`` check were added after commit
e4aecbb and were run on the same layouts by hand (``runs/checks-second.rst``).

The clone lay outside the project's parent folder, so sign-off found no
locked limits to compare and gave ``lock`` as not applicable at both levels.
The lock group was run alone on the same limit files in the working tree
(``lock.acq`` and ``lock.quad``), and passed at both levels.

2. Macro
--------

Every group that applies passed. The summary reads::

    PASS  bench        15 of 15 items passed, 75 s
    PASS  slack        30 of 30 items passed, 201 s
    PASS  mutants      3 of 3 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 2896 s
    SIGNOFF PASS acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The run gave the figures below, the same as the earlier whole run on
route-first c (``runs/signoff-first.rst``).

=====================================  ====================
Figure                                 Value
=====================================  ====================
Setup slack, slow, func                +0.021 ns
Hold slack, fast                       +0.134 ns
Mean clock arrival, slow               1.912 ns
Clock skew, slow                       0.249 ns
Port register skew                     0.088 ns
Placed cells                           45,909
Utilization                            63.0%
Power, workload run                    56.8 mW
Static IR drop                         0.068%
Line and branch coverage               100% and 99.7%
Mutants caught, all and control        93.3% and 95.0%
=====================================  ====================

3. Four-copy top
----------------

Twenty-six groups passed, levels among them. The lines below are from the
summary::

    OPEN  slack        34 of 36 items passed, 170 s
        fail output_setup/func/slow_1p08V_125C: -0.58551 ns (at least 0), u_copy3/e_ring_valid to e_ring_valid; 30 of 52 endpoints miss
        fail min_period/func/slow_1p08V_125C: -0.10516 ns (at least 0), u_copy0/clk; 4 of 4 endpoints miss
    PASS  lvs          10 of 10 items passed, 1124 s
    PASS  mutants      2 of 2 items passed, 1326 s
    FAIL  drc          3 of 4 items passed, 8472 s
        fail pending/run: nothing fails under the pending row acq_quad:drc:run: remove the row
    SIGNOFF FAIL acq_quad (not signed off): 26 passed; failed: drc; open: slack

The DRC ran every deck to its end for the first time at this level. The
decks and their times are listed below. Each found no violation.

=========  ============  ==========
Deck       Wall          Violations
=========  ============  ==========
back       64 s          0
wells      117 s         0
front      63 s          0
extra0     3,394 s       0
extra1     444 s         0
extra2     90 s          0
extra3     84 s          0
extra4     7,442 s       0
extra5     52 s          0
=========  ============  ==========

Two flat rule decks take most of the time, extra4 alone just over two
hours, against 14 minutes on the macro. The row ``acq_quad:drc:run`` was
taken out of ``signoff/pending`` after this run. The two slack rows stand
for this layout. On the views of route-third e, which the current flow
builds, the top meets both (``runs/route-third.rst``, Section 6).

4. Later changes
----------------

The run stands for commit e4aecbb. Three later changes alter what ``make
signoff`` would give on the current commit.

- The bench's midblock run received two timed starts, which find a stall
  of the chain at START (``runs/bench-coverage.rst``, Section 7). The run
  fails, and bench, mutants, gate-level simulation and coverage of the
  macro stand open in ``signoff/pending``.
- The default flow gained two rounds of path repair (route-third e). The
  macro's setup slack rose to +0.227 ns and the test top then meets its
  output setup and its period (``runs/route-third.rst``, Section 6).
- The strict antenna check and the ``scan_en`` check joined the own checks.
  The second fails by 0.020 ns of hold at the fast corner.
