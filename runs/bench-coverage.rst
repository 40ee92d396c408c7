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

The readings of mutants 22, 29 and 92 above were made by reading only. They
were later answered by test or proof, and the reading of 92 was wrong: it
stalls the replica, which a later check of the ``b1c`` run catches (record
"Surviving mutants").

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

6. Four-copy test top
---------------------

6.1 Runs
~~~~~~~~

The bench of ``acq_quad`` was measured by the sign-off command's mutants
check before and after it was extended. Every run used ``signoff run
signoff/acq_quad.toml -j 3 --only CHECK`` with an output folder of its own,
except quad.full1, which is the whole sign-off run of the test top on the
bench of four runs and the RTL that 181df9a leaves unchanged. The runs are
listed below.

===========  ===============  ==============  ==============================================
Run          Commit           Checks          Result
===========  ===============  ==============  ==============================================
quad.full1   before 181df9a   all             mutants fail, 22 of 30 and 13 of 20 caught
quad.qb      181df9a          design, bench   pass, 10 of 10 runs
quad.qb2     1b0b124          design, bench   pass, 12 of 12 runs, 11.7 s of simulation
quad.mut     1b0b124          mutants         pass, 30 of 30 and 18 of 20 caught
===========  ===============  ==============  ==============================================

Commit 181df9a adds eight runs and the case ``array_b1_last`` of the array
case generator, 159aa7d adds the case ``dumps2`` to the model's case
generator, and 1b0b124 adds the last two runs. ``make_cases.py --check``,
``make_array_cases.py --check`` and the model's pytest (35 tests) pass at
1b0b124. Before quad.mut, each survivor of quad.full1 was repeated against
every run of the new bench, with the bench rebuilt on the mutated RTL of
quad.full1 and the same random start as the sign-off's repeat command.

6.2 Runs added
~~~~~~~~~~~~~~

The bench had four runs, in which copy 2 never ran B3I, copy 3 never had a
CONFIG other than one dump, and copy 0 was never stopped. Every new run
drives all four copies and checks every copy's results against the model.
The runs are described below.

==============  ===============================================================
Run             Content
==============  ===============================================================
averages        ``dumps2``, then ``avg4`` down to ``avg1`` on every copy. Copies
                0 and 2 take CODE_PHASE plus 10,230 where it fits in 14 bits,
                which the Aveiro-ACQ Interface, Section 5.2, reduces modulo the
                code length. Peaks fall from search to search
codes           ``b3i_delay``, ``b1c_wrap``, ``back_to_back_a`` and
                ``back_to_back_b`` on every copy
saturate        ``saturate_high`` (44 blocks) on every copy
registers       Every configuration field of every copy written with all ones,
                all zeros and random values and read back. START refused with
                COHERENT, DUMPS or AVERAGE out of range, START with STOP while
                idle, START while BUSY, STOP and CLEAR
stop_each       Each copy in turn stopped in block 1 while the others run on,
                its results kept, STOP while idle, then a search of block 2
                alone (``array_b1_last``)
reset_search    The shared reset in mid-search on every copy with the stream
                flowing, reset values checked, then new searches on the table
                loaded before
stop_transform  Every copy stopped 300, 2,000, 4,000 and 6,500 cycles after its
                only block was captured, then the same search again at once
framing         Each copy alone with block 1 marked and unmarked, where the
                beat that begins block 1 must be held until the copy captures
                again. Then a marked beat inside block 0 on every copy
==============  ===============================================================

The test top has a single ``rst_n``, so a reset of one copy alone cannot be
applied from its ports. The reset_search run resets all four in mid-search.

6.3 Mutants
~~~~~~~~~~~

Both runs drew from the same RTL, so the same mutants came back. The results
are given below.

=========================  ==========  ========  =====
Draw                       quad.full1  quad.mut  Bar
=========================  ==========  ========  =====
All modules                22 of 30    30 of 30  26
Control logic              13 of 20    18 of 20  14
=========================  ==========  ========  =====

Each survivor of quad.full1 is listed below with the run that caught it in
quad.mut. The local repeats found more runs that catch most of them.

========  ==================================================  ===============
Survivor  Change                                              Caught by
========  ==================================================  ===============
2         Start chip compare of copy 2 with CODE_PHASE bit 9  averages
12        Second group sum of copy 2                          codes
19        Non-coherent byte mask of copy 2's accumulator      averages
20        Setup step 7 of copy 3's replica                    stop_transform
23        STOPPED of copy 0                                   registers
25        Peak clear of copy 1                                stop_transform
29        Group end count of copy 3                           stop_transform
30        Reset of copy 3's CONFIG.SIGNAL                     registers
92        COHERENT 0 check of copy 2                          registers
94        DUMPS write of copy 3                               registers
98        Replica state after WALK in copy 0                  codes
99        Block hold of copy 2's capture                      framing
105       FFT ``running`` kept after the final stage, copy 1  survives
106       FFT counters not cleared by reset or abort, copy 3  survives
108       WALK state of copy 2's replica                      codes
========  ==================================================  ===============

Mutant 19 sets one bit of the non-coherent field's byte mask, so it shows
only where a sum passes 1,024 within the second dump. ``dumps2`` was made
strong enough for that, and the search read 0xA24 for PEAK1_VALUE where
0x624 is expected. Mutant 99 changes only when a copy releases the unmarked
beat that begins block 1, and is caught only with the copy searching alone.

The two survivors were judged by reading the RTL, and no proof was run for
them. Mutant 105 only keeps the FFT's clock gate open after its last stage,
and every start loads the FFT's counters again. Mutant 106 lets a stopped
transform run on, but the buffer ports pass to the clients when the next
search launches, and that search's first transform start loads the counters
before the engine owns them again. The STOP at four points of the
transforms in stop_transform showed no difference.

6.4 Bench
~~~~~~~~~

All twelve runs pass in quad.qb2 and together take 11.7 s of simulation, of
which the saturate run takes 4.7 s, so the bench stays within its budget of
40 s. The design file gives 12 s.

6.5 Open points
~~~~~~~~~~~~~~~

The points below are not checked by the test top's bench.

- A STOP in the same cycle as a framing error (Aveiro-ACQ Interface,
  Section 8) is not applied, because the bench cannot place the STOP on the
  cycle of the error from the ports.
- The stop_transform run chooses its STOP times from the beat count. STATUS
  shows that each search was still running, but not in which phase.
- Coverage and gate-level simulation were not run on the new bench.

7. Marked beat close to START
-----------------------------

7.1 Test
~~~~~~~~

Every earlier search of the bench left at least 16 cycles between byte 5 of
the START write and the first marked beat. The Aveiro-ACQ Interface, Section
6.1, requires a marked beat that the west side transfers in cycle *t* + 2 or
later to begin block 0, where *t* is the cycle of byte 5, and leaves an
earlier one free. The midblock run now ends with two starts timed against a
stream that flows without gaps, on the case ``start_edge`` (B3I, averaging
2, 40 unmarked beats and then two blocks, of which the search takes one).
The bench takes both cycles from the ports and fails if their distance is
not the one intended. The two starts are listed below.

=====================  ============================  ===========================================
First marked beat      Required                      Check
=====================  ============================  ===========================================
*t* + 2                begins block 0                Results of ``start_edge``
*t* + 1                free                          Results of ``start_edge``, or of
                                                     ``start_late`` where the beat is passed on
                                                     and block 0 begins with the next marked
                                                     beat. The run prints which
=====================  ============================  ===========================================

Commit eac0316 adds both cases to the model's case generator and 62b4771
adds the timed starts to the bench. ``make_cases.py --check`` and the
model's pytest (35 tests) pass at eac0316. Each check of the timed starts
was seen to fail once on a bench changed to expect a wrong result or a
wrong outcome, and the cycle check on starts timed for 6 and 7 cycles,
where the stall of Section 7.2 delays the stream.

7.2 Result
~~~~~~~~~~

The runs made for this section are listed below.

===========  =========  =============  ====================================================
Run          Commit     Checks         Result
===========  =========  =============  ====================================================
margin.b     4e5e600    design, bench  open, 11 of 12 runs pass, midblock fails
margin.mut   4a9fe37    mutants        open, no mutant judged
margin.mutv  see below  mutants        pass, 28 of 30 and 19 of 20 caught
margin.gs    c360390    gatesim        open, 22 of 24 pass, midblock fails on both netlists
margin.cov   c360390    coverage       open, no run counted
margin.covv  see below  coverage       pass, lines 100%, branches 99.7%
===========  =========  =============  ====================================================

Both timed starts give the required results. The beat at *t* + 2 began block
0, and the beat at *t* + 1 was passed on, so that the search ran on the
second block, as ``start_late`` gives it. The midblock run fails all the
same, on the crossing check that the bench applies to every beat with none
ahead of it:

.. code-block:: text

   BENCH FAIL cycle 30436: beat of west cycle 30431 with none ahead on the east wires after 5 cycles, not 3
   bench: marked beat at START + 2 began block 0
   BENCH FAIL cycle 43984: beat of west cycle 43980 with none ahead on the east wires after 4 cycles, not 3
   bench: marked beat at START + 1 was passed on

The Aveiro-ACQ Interface, Sections 3.4 and 3.5, holds no beat before block 0,
but the copy stalls the chain when a START meets a flowing stream. In
``acq_wipeoff.sv`` line 114 the hold flag rises one cycle after the START
takes effect, and in that cycle a marked beat at the tap is held until
block 0's capture starts, two cycles in all. A beat that is not marked is
held for one cycle when the search before ended normally, because its
``block_seen`` is cleared one cycle after the hold flag rises. A STOP or a
framing error clears it, so the first timed start, which follows a framing
error, shows only the first stall. No beat is lost. The earlier tests
started every search with the stream idle, except the midblock run's first,
which follows reset and so has ``block_seen`` clear. The run is listed as
open until either the RTL or the interface is changed. In margin.gs the
synthesized and the final netlist (build/acq of 21:02 and 21:09) fail the
run with the same two lines from all four starts, and pass the other eleven
runs. The coverage check counts no run while one fails, so it is open as
well.

7.3 Mutants
~~~~~~~~~~~

The sign-off command judges no mutant while a run fails with no mutant on,
so margin.mut gives no score. margin.mutv and margin.covv were run on a copy
of 4a9fe37, not saved, whose crossing check skips the beats of the two
timed starts and whose list of open items leaves out the rows for the
midblock run. In margin.covv the lines and branches are those of acq.cov3,
1,315 of 1,315 and 585 of 587. margin.mutv drew the same 50 mutants as
acq.mut2 and gave the same verdicts, as listed below.

=========================  ===========  ===========  =====
Draw                       acq.mut2     margin.mutv  Bar
=========================  ===========  ===========  =====
All modules                28 of 30     28 of 30     26
Control logic              19 of 20     19 of 20     14
=========================  ===========  ===========  =====

The survivors are 22, 29 and 92 of Section 3, with no new one. The draw
holds no mutant of the hold before block 0, so a hand-made one was
simulated as well. With the marked beat left out of the hold in IDLE
(``acq_wipeoff.sv`` line 114), all twelve runs of the bench of commit
e4aecbb pass, and the bench of margin.mutv fails the midblock run with
``marked beat at START + 2 not taken: PEAK1 28 value 5, expected 222 value 64``.
With the new bench, seven of the twelve runs were run on this mutant.
