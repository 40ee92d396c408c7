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

5. Current layout
-----------------

The layout that the default flow builds from commit 7b84fe1 on (route-third
e) was judged as listed below. Its DEF equals that of run e of the third
routing. The runs were made in the working tree.

=================================  =============  ==============================================
Run                                Folder         Result
=================================  =============  ==============================================
Own checks, one target at a time   n/a            floorplan, clock (2.178 ns, 0.420 ns), scan
                                                  flush of both levels, four-state, flat timing
                                                  (0.010 ns worst) and strict antenna rules
                                                  pass; ``scan_en`` hold fails by 0.020 ns at
                                                  the fast corner
Whole sign-off of ``acq``          ``acq``        SIGNOFF FAIL: 25 groups pass (slack +0.227 ns,
                                                  hold +0.116 ns, DRC and LVS clean); bench,
                                                  coverage, mutants and gatesim open on the
                                                  midblock run; record failed because the setup
                                                  slack moved from the recorded +0.021 ns, and
                                                  ``rec.acq`` then recorded the new slacks
``acq_quad``, every group but DRC  ``head.quad``  25 groups pass; slack passes but for a stale
                                                  row (output setup +0.365 ns, row since
                                                  removed). After the macro's whole run,
                                                  ``rec.quad`` passed slack, power and LVS and
                                                  recorded the slacks; levels fails while the
                                                  macro's verdict is not PASS
``acq_quad``, DRC alone            ``head.qdrc``  stopped after an hour: with no passed run of
                                                  the macro on this GDS the copies were checked
                                                  flat, and the back-end deck had not ended
=================================  =============  ==============================================

The summary of the macro's whole run reads::

    OPEN  bench        14 of 15 items passed, 192 s
        fail run/test=midblock,gap_pct=15: BENCH FAIL cycle 30436: beat of west cycle 30431 with none ahead on the east wires after 5 cycles, not 3
    PASS  slack        30 of 30 items passed, 581 s
    PASS  lvs          11 of 11 items passed, 1606 s
    PASS  drc          3 of 3 items passed, 3627 s
    FAIL  record       15 of 16 items passed, 0 s
        fail setup_slack_ns: 0.227, recorded as 0.021157 (within 0.17)
    SIGNOFF FAIL acq (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim

The macro's rows of ``runs/signoff.csv`` were written by e4aecbb's run, and
``rec.acq`` (slack group with ``--record``) then wrote the setup and hold
slacks of route-third e over them. The whole run was not made again after
that, so the record group was not seen to pass on the new figures. Every
other failing group is open on the midblock run alone.

The test top was not signed off whole on this layout. Its DRC takes more
than two hours even with the copies as black boxes, and it did not fit after
the macro's whole run.
