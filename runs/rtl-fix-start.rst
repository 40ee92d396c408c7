Launch stall at START
=====================

The sequencer starts block 0's capture in the launch cycle, the cycle in
which an accepted START reaches it. The capture unit begins its search in
that same cycle and seeks from the next one, so a marked beat that reaches
the tap after the launch is taken at once and no beat is held before block
0. The replica begins one cycle after the launch and starts two cycles after
it, as before. The fix was taken out of the design again, because the
layout built from it broke the clock limits (Section 5).

1. Cause
--------

The midblock run of the bench failed its crossing check, which holds every
beat before block 0 to the fixed hop latency of the Aveiro-ACQ Interface,
Sections 3.4 and 3.5. Section 6.1 of that document sets which marked beat
begins block 0. The run was traced cycle by cycle on the commit before the
fix (db1e7d3). The first timed START
has byte 5 on the ring in cycle *t* = 30,429 and its marked beat transferred
at the west side in cycle 30,431, which is *t* + 2. The cycles are listed
below.

=======  ===========================================================================
Cycle    Event
=======  ===========================================================================
30,431   Marked beat transferred at the west side
30,432   START reaches the sequencer (launch)
30,433   ``search_begin`` and the hold flag high, marked beat at the tap and held
30,434   ``capture_start`` of block 0, beat still held
30,435   Capture seeks, takes the beat and passes it on
30,436   Beat on the east wires, five cycles after its transfer
=======  ===========================================================================

A beat transferred at *t* + 2 reaches the tap one cycle after the launch,
but block 0's capture started two cycles after it, from ``first_start``.
The capture unit bridged the gap by holding a marked beat while the hold
flag was high and the capture was idle (``acq_wipeoff.sv``, default case of
``tap_hold``).

The second timed START (*t* = 43,978) shows the other form. Its marked beat,
transferred at *t* + 1, reached the tap in the launch cycle 43,981 and was
passed on, which the interface allows. The next beat reached the tap in
cycle 43,982 and was held there for one cycle, because ``block_seen`` was
still set from the search before, which had ended with DONE, and
``search_begin`` clears it only at the end of that cycle. It was on the east
wires in cycle 43,984. No beat was lost in either case.

2. Fix
------

Block 0's capture now starts with the launch (``acq_seq.sv``), and the
capture unit's ``search_begin`` is taken from the same pulse
(``acq.sv``). The shadow registers are loaded at the clock edge that raises
the sequencer's ``start``, so the Doppler phase is loaded in the launch cycle
and the capture seeks from the next one. Later blocks start as before,
together with their replica. The capture unit itself is unchanged. Its hold
of a marked beat between its own ``search_begin`` and block 0's capture
start remains for a unit started in that order, but the sequencer now leaves
no cycle between the two.

Two related changes follow in the sequencer. The hold flag rises at the
launch only for a search of more than one block, because a one-block search
would otherwise keep it high during its last capture. The buffer selects go
to the clients at the launch instead of one cycle later, because the capture
is a client from that cycle. ``block_cycles`` still counts from the
replica's start and reads 9,728 in the workload run, as before.

The traced cycles of the fixed RTL are listed below.

===================  ==========  ==========================================  ===========
START                Launch      Tap                                         East wires
===================  ==========  ==========================================  ===========
*t* = 30,429         30,432      30,433, marked beat taken and passed on     30,434
*t* = 43,978         43,981      43,982, beat passed on                      43,983
===================  ==========  ==========================================  ===========

Both beats cross in three cycles. The marked beat at *t* + 2 still begins
block 0, and the one at *t* + 1 is still passed on.

The unit benches follow the new order. The sequencer bench checks that block
0's capture starts in the launch cycle, one cycle before ``search_begin`` and
two before its replica, and that a one-block search never raises the hold
flag. The capture unit bench runs half its cases in the sequencer's order,
where no beat may be held from the cycle after the launch until the marked
beat leaves, and half in the deferred order, where the marked beat is held.
The checks were seen to fail once on the bad inputs listed below.

===================================================  ================================================================
Bad input                                            Failure
===================================================  ================================================================
Capture unit holding a marked beat while it seeks    ``beat 37 held before block 0``
Capture unit not holding a marked beat when idle     ``case 1: 2 beats passed before block 0, 0 expected``
Sequencer of commit db1e7d3                          ``hold flag raised for a search of one block``
Sequencer with block 0's capture from first_start    ``block 0's capture not started in the cycle before search_begin``
===================================================  ================================================================

3. Results
----------

Every run used ``signoff run`` with ``--only`` and an output folder of its
own under ``build/signoff``. The runs after the fix were made on the tree of
commit e74952e. The figures before and after are given below.

==========================  ====================================  ==========  ====================================  =======
Check                       Before                                Run         After                                 Run
==========================  ====================================  ==========  ====================================  =======
Bench, 12 runs              11 pass, midblock fails               margin.b    12 pass                               fix.b
Four-copy bench             pass                                  quad.b      pass                                  fix.qb
Mutants, all modules        not judged                            margin.mut  28 of 30 (bar 85%)                    fix.mut
Mutants, control logic      not judged                            margin.mut  19 of 20 (bar 70%)                    fix.mut
Coverage, lines             not measured                          margin.cov  1,311 of 1,311                        fix.cov
Coverage, branches          not measured                          margin.cov  582 of 584                            fix.cov
Setup slack, slow corner    +0.021 ns                             acq.slack   -0.441 ns, 17 endpoints, -1.721 ns    fix.t
Hold slack, fast corner     +0.134 ns                             acq.slack   +0.140 ns                             fix.t
Electrical and clocks       pass                                  acq.slack   pass                                  fix.t
Equivalence, routed         n/a                                               pass                                  fix.t
Gate-level simulation       midblock fails on both netlists       margin.gs   24 of 24 pass                         fix.gs
==========================  ====================================  ==========  ====================================  =======

The mutant survivors are 22, 29 and 92, the same three as before the timed
starts were added (Coverage and mutants of the macro testbench, Section 3).
The two branches not covered are the same two as in acq.cov3, the window
sum's clamp and a replica branch. Gate-level simulation ran the bench on the
synthesized and the final netlist of rtl-fix b, each from four start states.
The unit benches (12 of 12) and the four-copy reset bench (2 of 2) pass on
the same tree.

4. Layout
---------

The macro was built to GDS from commit e74952e with ``make final THREADS=4``
(run rtl-fix b). Routing ends with no violation, and the layout has 46,093
cells besides fill and the SRAMs, against 45,909 in route-first c. Sign-off
misses setup at the slow corner in mode ``func``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.4414 ns (at least 0), u_fft.g_butterfly[1].u_butterfly.u_cmul.product_im[8]$_DFF_P_/Q to u_fft.write_data_q[54]$_DFF_P_/D; 17 of 10530 endpoints miss, by 1.721 ns in all

The worst path lies in butterfly 1's write data, not in the logic that the
fix changed. It takes 8.13 ns from the product register's clock pin, of which
1.72 ns is one NAND3 of the smallest size driving 158 fF at a slew of
2.14 ns. Timing was not closed, and the miss is listed as open.

An earlier form of the fix (run rtl-fix a, not committed) also removed the
capture unit's hold of marked beats and its ``search_begin`` input. Its bench,
mutants and coverage passed as well (fixA.b, fixA.qb, fixA.mut, fixA.cov),
but its netlist came out 451 cells larger than before and failed global
routing, with 118 edges short of tracks between ``u_wb0_lo`` and
``u_wb1_hi``. The unchanged RTL, built the same way on four threads,
reproduced the global routing of route-first c exactly, so the flow is
repeatable and the layout has little room for any netlist change.

5. Layout on eight threads, and the fix taken out
--------------------------------------------------

The fix was merged and the macro built again on eight threads with the
default flow, which by then held the two rounds of path repair of the third
routing (commit 9f8e42d). The tree builder met its skew
bound of 0.25 ns by a tree 43 levels deep, where route-first c has 23, and
the layout's clock latency at the slow corner rose to between 2.82 and
3.49 ns. Trees built on the same placement with other settings gave the
figures below, each the tree builder's own estimate after the tree.

=====================================  ======  ===================  ==========
Tree                                   Levels  Latency (ns)         Skew (ns)
=====================================  ======  ===================  ==========
route-first c, skew bound 0.25 ns      23      about 1.6 to 2.0     0.271
Fix, skew bound 0.25 ns                43      2.861 to 3.092       0.231
Fix, skew bound 0.35 ns                42      3.026 to 3.340       0.314
Fix, skew bound 0.45 ns                23      1.758 to 2.164       0.406
Fix, 0.25 or 0.30 ns, sinks' own       36      1.854 to 3.604       1.750
insertion delays ignored
=====================================  ======  ===================  ==========

The layout with the bound of 0.45 ns was routed and repaired. Sign-off's
slack, electrical and clocks groups passed (``head.t``, setup +0.20 ns in
the flow's report), but the clock check failed at the slow corner::

    FAIL  insertion slow            2.708 ns at u_port_b.sram_write_data[121]$_SDFF_PP0_/CLK, limit 2.70
    FAIL  skew slow                 0.715 ns from u_wb0_hi.u_macro/A_CLK (1.993), limit 0.60

The fix therefore breaks the clock limits of the specification on this
flow, through the tree builder and not through its own logic, and it was
taken out of the RTL again (commit 7b84fe1), with its unit benches. The
midblock run fails again and stands in ``signoff/pending`` with the rows
that follow from it. The fix and its benches stay at commit e74952e. It
needs a clock tree whose depth does not follow the skew bound so closely,
for example a tree built to a fixed number of levels or with its leaf
clusters placed first, before it can be taken in.

6. Not run
----------

The checks below were not run on the fixed RTL, besides those of Section 5.

- A whole sign-off, and the lock, DRC, LVS, antenna, IR and power checks.
- The four-copy layout and its timing, which still rest on the macro views
  of route-first c.
- The model and the cases, which were not changed.
