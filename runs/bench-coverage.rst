Coverage and mutants of the macro testbench
===========================================

1. Runs
-------

The top-level testbench of ``acq`` was measured by the sign-off command's
coverage and mutants checks before and after the bench was extended. Every
run used ``signoff run signoff/acq.toml --only CHECK`` with three jobs (six
for acq.mutants) and an output folder of its own. The runs are listed below.

===========  ========  ==================  =================================================
Run          Commit    Checks              Result
===========  ========  ==================  =================================================
acq.cov      93323c7   coverage            pass, lines 99.7%, branches 98.1%
acq.mutants  93323c7   mutants (six jobs)  pass, 27 of 30 and 18 of 20 caught
acq.mut2     4c33dfd   mutants             pass, 28 of 30 and 19 of 20 caught
acq.b2       4c33dfd   design, bench       pass, 12 of 12 runs, 4.5 s of simulation
acq.cov3     4c33dfd   coverage            pass, lines 100%, branches 99.7%
===========  ========  ==================  =================================================

Commit 14945a1 adds two cases to the model's case generator, a1b75d6 extends
the bench and 4c33dfd adds the coverage exclusions and the kept module to the
sign-off configuration. ``make_cases.py --check`` and the model's pytest
(35 tests) pass at 4c33dfd.

2. Coverage
-----------

The figures before and after are given below. Both runs count all twelve
bench runs together.

===================  ==================  ==================  ===================
Figure               acq.cov             acq.cov3            acq.cov3 without
                                                             exclusions
===================  ==================  ==================  ===================
Lines                1,315 of 1,319      1,315 of 1,315      1,317 of 1,319
                     (99.7%)             (100%)              (99.8%)
Branches             581 of 592          585 of 587          587 of 592
                     (98.1%)             (99.7%)             (99.2%)
===================  ==================  ==================  ===================

The last column is counted by hand from the two lists of uncovered points.
The gaps of acq.cov that an input can reach within the range of the
registers were closed by the tests below.

==========================================  =================================================
Point not reached in acq.cov                Test added
==========================================  =================================================
Coherent sum clamped at 2^19 - 1            Case ``saturate_high`` (44 blocks of a strong
                                            B3I signal at a carrier phase of 45 degrees) in
                                            the saturate run
Legendre pointer restarting on bit 10,242,  Case ``b1c_wrap`` (truncation point 10,243,
pointer in word 160, pointer passing        phase difference 100, start chip 10,100) in the
bit 10,242 between chips                    b1c run
Ring byte index held at 15                  Write of 22 bytes and read of 32 bytes in the
                                            ring run, each with a complete write of
                                            CODE_STEP in its payload that must not act
==========================================  =================================================

Three points were excluded because no input can reach them. Each has its
reason in the sign-off configuration, and the run matched each exclusion.

=============  ============================================  ===================================
Module         Point                                         Reason
=============  ============================================  ===================================
acq_seq        ``default`` of the state machine              Three of eight state codes are
                                                             unused and reset leaves IDLE
acq_regs       bank clock edge with neither reset nor write  The bank's clock gate opens only
                                                             on a write or in reset
acq_wipeoff    held point taken from the second sum          At averaging 1 to 5 no beat closes
                                                             two groups while a point is pending
=============  ============================================  ===================================

3. Mutants
----------

Both mutant runs drew 30 mutants over all modules and 20 in control logic
from the same RTL. The results are given below.

=========================  ===========  ===========  =====
Draw                       acq.mutants  acq.mut2     Bar
=========================  ===========  ===========  =====
All modules                27 of 30     28 of 30     26
Control logic              18 of 20     19 of 20     14
=========================  ===========  ===========  =====

Each survivor of either run is listed below with what answered it. acq.mut2
numbers the survivors 22 and 29 of its own draw, because keeping the clock
gate wrapper moved the draw from mutant 13 on.

=====================  ================================================  ====================================================
Survivor               Change                                            Answer
=====================  ================================================  ====================================================
acq.mutants 5          ``acq_regs.sv`` line 213, the shadow copy of      Caught in acq.mut2 by the b3i run. The bench now
                       DOPPLER_PHASE taken on every write but START      writes DOPPLER_PHASE wrong, then right in the packet
                                                                         just before START, and the search read 0x172 for
                                                                         PEAK1_VALUE where 0x179 is expected
acq.mutants 94         ``acq_replica.sv`` line 297, pointer 1 leaves     Caught in acq.mut2 by the b1c run, whose
                       its word at every code wrap                       ``b1c_wrap`` search read 0x55 for PEAK1_VALUE where
                                                                         0x62 is expected
acq.mutants 13         ``acq_clkgate.sv`` line 12, clock pin of the      Not visible at the ports. The gated edge moves by
                       bank's clock gate inverted                        half a period, which a cycle-based bench cannot see.
                                                                         ``acq_clkgate``, which holds only the kit's cell, is
                                                                         kept free of mutants
acq.mutants 23,        ``acq_accum.sv`` line 283, ``nc_valid`` in every  Survives. The peak unit is cleared when the final
acq.mut2 22            accumulation pass                                 pass starts, after every earlier pass has ended, and
                                                                         the result registers load only when a search ends
                                                                         normally
acq.mutants 92,        ``acq_replica.sv`` line 295, pointer 0's          Survives. The jump changes the word only when the
acq.mut2 92            restart taken as a change of word                 restart and last bits lie in different words. Where
                                                                         they share one, the word prefetched and loaded at the
                                                                         wrap is that same word
acq.mut2 29            ``acq_wipeoff.sv`` line 374, bit 17 of the held   Survives. It changes buffer A's write data only
                       point inverted while the averager is idle         while no write is enabled, and the point is reloaded
                                                                         before every write
=====================  ================================================  ====================================================

The three survivors of acq.mut2 were judged by reading the RTL. No proof
was run for them, and the sign-off command's own proof did not decide them
within its time.

4. Bench
--------

All twelve runs pass in acq.b2. Together they simulate 1,626,520 cycles in
4.5 s, against 1,175,009 cycles in 3.0 s for the bench of commit 93323c7,
so the bench stays well within its budget of 40 s. The saturate run now
covers 132 blocks instead of 88 and takes 3.4 s of the total.

5. Open points
--------------

The points below are still not reached or not checked.

- The window sum's clamp at 2^32 - 1 (``acq_peak.sv`` line 37) needs an
  average non-coherent value of 2^23 over all 512 lags. Because the product
  saturates at 16 bits, the lags of one block have an rms magnitude of at
  most about 1,450, so this takes several dumps of 255 blocks (over ten
  million cycles), far beyond the bench's budget.
- A CODE_PHASE start chip above 10,229 (``acq_replica.sv`` line 201) is
  outside the range of the Aveiro-ACQ Interface, Section 5.2, which leaves
  the replica undefined, so the bench has no result to check it against.
- A local run of the bench against all 150 mutants compiled by acq.mutants
  (the 50 drawn and 100 held in reserve) left 12 reserves alive besides the
  survivors above. They were not traced back to their RTL lines.
- The gate-level simulation check repeats every run on the netlists, and
  the bench now simulates 38% more cycles there. Gate-level simulation was
  not run here.
