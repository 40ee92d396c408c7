Surviving mutants
=================

The mutants group of the sign-off draws 30 mutants over all modules and 20
in control logic, from the macro's RTL for ``acq`` and from the test top's
for ``acq_quad``, and runs the bench against each. This record takes the
survivors of both draws on the RTL of main and answers each one with a bench
check that catches it or with a proof that it changes no output. A survivor
that has neither is listed in Section 5 as open.

1. Runs
-------

Every sign-off run used ``signoff run signoff/NAME.toml --only GROUP`` with
an output folder of its own and at most four cores. The runs are listed
below. The suffix "+ bench" means the bench checks of Section 3, which
change no RTL. The RTL of main changed from e6b5ab0 to c59ccf2 during the
work (linked transform stages in ``acq_fft.sv``, PRODUCT_CYCLES), so the
draw was taken again on c59ccf2.

==========  ================  ==============  =============================================
Run         RTL               Groups          Result
==========  ================  ==============  =============================================
mut.acq     e6b5ab0           mutants         pass, 28 of 30 and 19 of 20 caught,
                                              survivors 22, 29 and 92
mut.quad    e6b5ab0           mutants         pass, 30 of 30 (one proved equivalent by the
                                              sign-off) and 18 of 20, survivors 105 and 106
mut.bench   e6b5ab0 + bench   bench           pass, 15 of 15 bench items, 5.4 s of
                                              simulation
mut.acq2    e6b5ab0 + bench   mutants         pass, 28 of 30 and 20 of 20 caught,
                                              survivors 22 and 29
mut.quad2   e6b5ab0 + bench   bench, mutants  pass, 15 of 15 bench items, 30 of 30 and
                                              18 of 20, survivors 105 and 106
mut.acq3    c59ccf2 + bench   bench, mutants  pass, 15 of 15 bench items, 6.5 s of
                                              simulation, 28 of 30 and 20 of 20 caught,
                                              survivors 22 and 29
mut.quad3   c59ccf2 + bench   bench, mutants  pass, 15 of 15 bench items, 14.0 s of
                                              simulation, 30 of 30 (one proved equivalent
                                              by the sign-off) and 18 of 20, survivors 106
                                              and 107
mut.bench4  c59ccf2 + bench   bench           pass, 15 of 15 bench items, 5.1 s of
                                              simulation, on the committed macro bench
==========  ================  ==============  =============================================

The RTL changed in the working tree while mut.quad2 ran. Its draw and its
builds came before the change, as the survivors' line numbers show, but its
report lists the hashes of the later files. The bars are 26 of 30 and 14 of
20 at both levels, so every run passes. On
c59ccf2 the test top's draw numbers the two engine survivors 106 and 107,
which were 105 and 106 on e6b5ab0. Mutant numbers below are those of
c59ccf2.

2. Survivors
------------

The survivors of mut.acq and mut.quad3 and their answers are listed below.
Lines are those of c59ccf2, in which ``acq_accum.sv``, ``acq_wipeoff.sv``
and ``acq_replica.sv`` are the same as in e6b5ab0.

========  =========================  ==================================================  =================
Mutant    Place                      Change                                              Answer
========  =========================  ==================================================  =================
acq 22    ``acq_accum.sv`` 283       ``pass_final`` stuck at 1 in the valid of the       proved equivalent
                                     peak stream, so every accumulation pass feeds
                                     the peak unit
acq 29    ``acq_wipeoff.sv`` 374     Bit 17 of ``write_point[0]`` inverted on its hold   proved equivalent
                                     path, so it toggles on every gated clock edge
                                     while the averager is idle
acq 92    ``acq_replica.sv`` 295     ``jump_changes_word[0]`` stuck at 1, so pointer 0   caught by the
                                     leaves its word at every code wrap                  b1c run
quad 106  ``acq_fft.sv`` 224,        ``running`` kept high after the last write of a     caught by the
          ``u_copy1``                pass, so the engine's clock gate stays open         engine's
                                                                                         assertion
                                                                                         (3.3), proved
                                                                                         equivalent
                                                                                         (4.6)
quad 107  ``acq_fft.sv`` 202,        The reset and abort condition stuck at 0 in the     proved
          ``u_copy3``                logic of ``stage`` alone, so reset and abort leave  equivalent
                                     ``stage`` as it runs on                             (4.5)
========  =========================  ==================================================  =================

Every change was written as a one-line edit of a copy of the RTL in
``tests/mutants/NAME.toml``, from the sign-off's description of the mutant.
The sign-off's own mutated netlist was not used.

3. Bench checks added
---------------------

3.1 Code wrap inside one Legendre word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier reading of mutant 92 held that the word loaded at a wrap is the
same word whenever the restart and last bits share one. That is true of the
data but not of the timing. The mutant treats the wrap as a change of word,
so it prefetches the restart word, which is the same word, in place of the
following one, and asks for the following word only at the wrap. Where the
restart bit is bit 63 of its word, pointer 0 leaves the word one chip after
the wrap, before that fetch returns, and the replica stalls.

The b1c run now ends with two single-block B1C searches on the stream of the
case ``start_edge``, started against a steady stream as the midblock run's
timed starts are, so that the replica ends phase 1 of block 0. CODE_STEP is
0xF0000000 and the start chip 10,129, so the code wraps inside the block.
The truncation point is 3,200 in the first search (restart bit 3,199, the
last bit of word 49, with the last bit 3,185 in the same word) and 3,168 in
the second (restart bit in mid-word). Both searches must give the same
BLOCK_CYCLES. The figures below come from ``scripts/mutant_bench.py``, which
builds the bench on a copy of the RTL with the mutant's one-line change, and
from the run on the unchanged copy of e6b5ab0. On c59ccf2 the design's run
was made by the sign-off's bench group alone, which passed.

==========================  =====================  =====================
Run b1c                     BLOCK_CYCLES at 3,200  BLOCK_CYCLES at 3,168
==========================  =====================  =====================
Design, e6b5ab0             8,973                  8,973
Mutant 92, e6b5ab0          8,977                  8,973
Mutant 92, c59ccf2 (make)   8,752                  8,748
==========================  =====================  =====================

The mutant fails the run with ``code wrap with the restart bit at the word
end took BLOCK_CYCLES 8977, 8973 without``. The sign-off reports mutant 92
caught by the b1c run in mut.acq2 and mut.acq3, and ``make mutant-benches``
passed on c59ccf2 with the run failing on the mutant as above.

3.2 Restart after a STOP in a transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro bench's back_to_back run and the test top's stop_transform run now
end with six STOPs 300 cycles into the first forward transform, each
followed by the same search again 100 to 850 cycles after the STOP, in steps
of 150 cycles. Every new search must give the model's results on every copy.
Before, only the test top's stop_transform run restarted after a STOP, and
only after reading every copy's status and results.

The check was written for an engine that reset and abort do not stop at
all, which was a misreading of the survivor. With reset and abort taken
from all four registers ``running``, ``issuing``, ``stage`` and ``count``,
the back_to_back run of e6b5ab0 failed in each of the four restarts that
ran before the bench stopped at 20 errors (``avg1 PEAK1_VALUE: register 0a
reads 00000019, expected 00000024``). On c59ccf2 the stop_transform run
fails on that change at its first, older restart, before the sweep. The
sign-off's mutant 107 takes reset and abort from ``stage`` alone and
survives the sweep (mut.quad3), because reset and abort still stop the
engine and every start clears ``stage``. The sweep therefore answers no
survivor. It stays in both benches as a check of restarts after a STOP.

The bench runs stay within their budget. The macro's twelve runs take 6.5 s
of simulation in mut.acq3 and the test top's 14.0 s in mut.quad3, against
5.4 s and 15.9 s for the same checks on e6b5ab0.

3.3 Engine assertions on mutant 106
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's bench, and ``scripts/mutant_bench.py`` by default, run
without the RTL's assertions. The engine checks that no start meets a pass
that still reads (``fft: start while a pass reads``). Mutant 106 keeps
``running`` high after the last write of a pass, so the next start that is
not linked at the end of the reads meets it. ``scripts/mutant_bench.py
--assertions`` (``assertions = true`` in a description) keeps the
assertions and starts from all zeros, since the assertions are armed while
the synchronized reset is high and the all-ones start of the bench holds it
high at the first edge, before any reset has reached the logic. With the
all-ones start the unchanged design's back_to_back run stopped at the first
edge on ``table port: replica read meets engine read``.

The runs below were made on the RTL of release 1.0 (the RTL of 6ca55b8),
each with ``python3 scripts/mutant_bench.py`` and the options shown.

=====================================  ==========================  =====================================================
Run                                    Options                     Result
=====================================  ==========================  =====================================================
Design, the twelve runs of the bench   ``--assertions``            ``BENCH PASS`` in all twelve
Mutant 106, back_to_back               ``quad_106_assert.toml``    FAIL, ``fft: start while a pass reads`` at 108,668 ns
Mutant 107, back_to_back               ``--assertions``            ``BENCH PASS``: not caught
Unchanged line as a mutant             mutant text = original      ``nochange_assert: the bench run +test=back_to_back
                                                                   did not catch it``, so ``run.sh`` fails
=====================================  ==========================  =====================================================

``make mutant-benches`` then ended ``mutants: 2 checked in mode benches, all
as expected``, with mutant 92 failing the b1c run and
``quad_106_assert`` failing the back_to_back run with assertions. The
description ``tests/mutants/quad_106_assert.toml`` holds the same one-line
change as ``quad_106.toml``, whose port-level proof was undecided then and
is decided in Section 4.6. The sign-off's mutants group still reports
106 as a survivor, since its bench keeps no assertion of the RTL.
Mutant 107 leaves ``stage`` set in an idle engine, which no assertion of the
RTL judges. It is answered by the proof of Section 4.5.

4. Proofs
---------

4.1 Method
~~~~~~~~~~

``scripts/mutant_proof.py`` proves a mutant equal to the design at the
macro's ports, from a start of all zeros and under every input sequence, as
the sign-off's own proof does. It reads the RTL and the mutated copy with
Yosys and takes both to gates and single-bit flops. Each clock gate becomes
an enable of the flops that it clocks (its enable OR its test enable, as the
kit's cell latches them), and each SRAM macro is cut out. Both copies then
read the same free data at every macro output, and the miter compares every
port and, at each macro, the pins that act: the enable always, write and
read enables while enabled, the address on a read or a write, the bit mask
on a write and each data bit that the mask writes. Equal acting pins keep
both copies' memory contents equal, so the shared read data stands for the
real one. Inputs are free unless the mutant's description holds one.

The two copies are joined into one netlist before the search. Flops of the
same name are taken as equal, the mutant's gates are hashed onto the
design's, and every pair whose next states do not hash together is split,
until none splits. What stays shared is equal in every cycle by induction,
so only the mutant's own cone is duplicated. ABC first checks the miter for
four cycles from the zero start (``bmc3``) and tries induction over one
cycle (``ind``), and where that does not close, its signal correspondence
and then its property-directed reachability (``pdr``) search the miter. The
script passes only on ``Networks are equivalent`` from ``ind`` after a clean
``bmc3``, or on ``Property proved`` from ``pdr``. A difference is reported
with the frame in which ABC found it, and anything else is undecided.

A description may also list

- nets to cut. Both copies then read a free input in place of each cut net,
  so a proof holds for the real values as well, but a difference found
  through a cut may be false and is reported as undecided.
- an invariant over named nets of either copy. It is proved together with
  the miter, as part of the same property, and every split flop pair outside
  a list of nets it names must stay equal in every cycle.
- inputs to hold, such as ``scan_en`` at 0, as the sign-off holds it in mode
  func. A proof then covers only that mode.
- a forced join. Every flop pair outside the listed nets is then shared
  from the start, and each pair whose next states no longer hash together
  becomes part of the property, which must show them equal in every cycle.
  This is sound by induction over the cycles, and a difference found under
  it may be false, so it is reported as undecided.
- nets that may differ, each with a condition under which it must equal
  the design's (``equal_when``). A condition is a Verilog expression over
  probed nets, and a net of several entries may take one condition per
  entry. Each listed pair, flop or gate output, is proved equal under its
  condition as part of the property. A split mutant flop whose next state
  hashes onto the design's, once every listed net in its cone is read as
  the design's, takes the design's next state while the conditions of
  those nets hold, and its own next state otherwise. Where the next state
  is the flop's enable multiplexer, the enable and the data are chosen
  apart. The choice changes no value in a cycle in which the property
  holds, so a proof stays sound, but logic that is equal only under a
  condition, such as a multiplier fed by a valid slot, is then shared and
  not compared by the search. A difference found with conditions or an
  invariant may be false and is reported as undecided.

4.2 Results
~~~~~~~~~~~

The proofs of the survivors on c59ccf2 are listed below with their
options, the flops of the joined miter and ABC's verdict line. Each ran with
``python3 scripts/mutant_proof.py tests/mutants/NAME.toml --work DIR
--budget SECONDS`` on one core.

========  ===========================  ======  =======  ==============================================
Mutant    Options                      Flops   Budget   Result
========  ===========================  ======  =======  ==============================================
acq 22    seven nets cut, invariant    906     1,500 s  equivalent, ``Property proved.  Time =
                                                        27.70 sec`` (pdr), and by induction,
                                                        ``Networks are equivalent.  Time =
                                                        0.40 sec``
acq 29    ten nets cut, invariant      197     600 s    equivalent by induction, ``Networks are
                                                        equivalent.  Time =     2.31 sec``
quad 106  none                         9,332   900 s    undecided, ``Reached timeout (900 seconds)
                                                        in frame 15``
quad 107  ``scan_en`` at 0, invariant  9,332   900 s    undecided, ``Reached timeout (900 seconds)
                                                        in frame 11``
========  ===========================  ======  =======  ==============================================

The rows of mutants 106 and 107 come from runs made before the induction
step was added, which cannot close without an invariant that holds for one
cycle.

``make mutant-proofs`` repeated every proof of the table and both mutants of
Section 4.3 on c59ccf2, with 900 s for each (``MUTANT_BUDGET=900``), before
the invariant of mutant 29 and the induction step were added. Mutant 22 was
proved again in 27 s and both changed designs were found different, while
mutants 29, 106 and 107 ended undecided, so the target failed with
``mutants: 6 checked in mode proofs, FAILED``. Afterwards
``tests/mutants/run.sh proofs`` on acq_22, acq_29, bad_ready and bad_table
ended ``mutants: 4 checked in mode proofs, all as expected``, with mutants
22 and 29 proved by induction in 0.3 s and 2.2 s. The whole target was not
run again, as mutants 106 and 107 would still fail it.

A pdr frame *k* that is reached without a difference shows that no input
sequence of *k* cycles from the zero start tells the two apart. That is a
bounded result and not a proof.

Mutant 22 was undecided without the invariant. On e6b5ab0 the plain miter
held 1,556 flops after the join and pdr stopped at frame 52 after 1,200 s,
and with the cuts alone (884 flops) it was still at frame 429 after 670 s,
when it was stopped. The invariant states what pdr did not find. The two
lag counts of ``u_accum`` differ by the lags in flight, a busy ``u_accum``
belongs to a gather with a pass pending, to FINAL or to the cycle of an
abort, FINAL runs the final pass, and both peak units agree in FINAL and at
``search_done``. With it the property is proved in 28 s. The cut nets are
the capture, replica and transform ends, the framing error and the peak
stream's lag and value, which this argument does not need.

Mutant 29 rests on a fact about the capture unit: a block's capture never
starts in a cycle in which the averager issues a pair, so a held point that
differs is always reloaded before it is written. Without an invariant pdr
did not reach it (frame 921 after 1,200 s on e6b5ab0 without cuts, frame
928 after 600 s on c59ccf2 with them). The invariant counts the samples
that the averager has taken in while a search runs (four a beat, two in
each half at averaging 1). They fix the group position, the points made and
the pairs issued, and the pair being written, so the last pair of a block
comes only with every beat taken and the pipeline empty. A capture that is
done, a transform, the final pass and an idle copy then leave the capture
unit empty, so no capture starts beside a pair. It also states the
sequencer's own bounds (state codes, an abort only while busy, valid
averaging at a start). The counterexamples to induction that Yosys's
``sat -tempinduct`` gave on the miter were used to find these terms, and
the proof itself is ABC's. The cut nets of mutant 29 are the replica,
transform and accumulation ends, the averaged points and the engine's side
of port A.

Mutants 106 and 107 change the engine, whose every later result depends on
its stage and its clock gate, so the join leaves both copies whole (about
4,600 flops each) and pdr gets no further than a few frames. The invariant
given for mutant 107 (a stage of its own only in an idle engine) is not
enough, because the pipeline registers that a start takes from the stage
differ for the engine's latency after the start. A forced join that left
the stage, the engine's pipeline and butterfly registers and the buffer
ports' address and data registers apart (5,298 flops after ABC's signal
correspondence, 691 flop bits to be shown equal) was still at frame 17
after 650 s, when ABC ended without a verdict. Both mutants need an
invariant that ties each pipeline register, in the engine and in the
butterflies, to the valid bit of its slot. Sections 4.5 and 4.6 give that
argument for both.

4.3 The flow on mutants that differ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mutants that change the design were run through the same flow, one
visible at a port and one only at a memory's pins. Both were found, as
listed below.

============  ===========================================  =================================
Mutant        Change                                       Result
============  ===========================================  =================================
bad_ready     ``acq.sv`` 52, ``w_smp_ready`` raised one    not equivalent, frame 2 (0.6 s)
              cycle early after reset
bad_table     ``acq_tableport.sv`` 55, bit 0 of every      not equivalent, frame 26 (0.1 s)
              table write inverted
============  ===========================================  =================================

ABC's lines were ``Output 0 of miter "miter" was asserted in frame 2`` and
``... in frame 26``, and the script exits 1 on both, which
``tests/mutants/run.sh`` requires of a mutant described as different.

4.4 Make targets
~~~~~~~~~~~~~~~~

``make mutant-proofs`` runs every description in ``tests/mutants`` whose
result is a proof or a difference, and fails unless each ends as described.
``make mutant-benches`` builds the bench on each mutant that a bench run
must catch and fails unless that run fails. Both write under
``build/mutants`` (``MUTANT_OUT``). Neither is part of ``make test``, since
the proofs take longer than three minutes (284 s in Section 4.6).

4.5 Mutant 107 under slot conditions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proof below ran on the RTL of 487f924, in which the changed line of
``acq_fft.sv`` is line 205. Reset and abort still clear ``running``,
``issuing``, ``count`` and the valid bits in the mutant, so its ``stage``
can differ from the design's only in an idle engine, and every start
clears it. No module other than the engine reads ``stage``, and no status
or debug register holds it. The readers inside the engine are listed
below with what each does with the stage of an idle engine.

================================  ==============================  =============================================
Reader                            Use                             In an idle engine and at a start from idle
================================  ==============================  =============================================
``final_stage``                   end of a stage and of a pass    read only with ``issue``, which is low
``source``, ``destination``       buffer roles of reads and       read enables need ``issue``, and the roles
                                  writes                          reach only the start's pipeline slot
``index``, ``read_swap``          read row and word order         the address is loaded at the start with its
                                                                  enable low, and the slot is not valid
``forwarded``                     head slot mark                  ``pipe_head`` of the start's slot, which
                                                                  opens the forwarding clock gate for four
                                                                  cycles
``exponent``                      twiddle index                   loaded at the start with ``twiddle_read`` low
``unity``                         stage that uses W^0             ``pipe_unity`` of the start's slot
Assertions                        checks                          not in the netlist
================================  ==============================  =============================================

The start's slot then passes through the word registers, both butterflies
and the write data register with its write enable low. The forwarding
registers that its head mark clocks are reloaded before any valid head
slot reads them, since the first head slot comes one stage, 256 cycles,
after a start from idle. By this reading no port changes, so the answer is
a proof, and no bench test was written.

The description ``tests/mutants/quad_107.toml`` gives that reading as
conditions (Section 4.1) and an invariant. The conditions are listed below.

=====================================  ==================================================================
Registers                              Equal to the design's when
=====================================  ==================================================================
Engine control                         always, for ``running``, ``issuing``, ``pipe_final``, the engine's
                                       enables and writes, and ``reads_done`` (a gate output)
``stage``                              the engine runs or issues
Pipeline entry k                       ``pipe_valid[k]``, for ``pipe_index``, ``pipe_destination``,
                                       ``pipe_source``, ``pipe_swap``, ``pipe_head`` and ``pipe_unity``
``word0_q``, ``word1_q``               ``pipe_valid[4]``
Butterfly stage 1                      ``pipe_valid[5]``, for the sum, difference and factor
Butterfly stage 2                      ``pipe_valid[6]``, for the delayed sum and partial products
Butterfly stage 3                      ``pipe_valid[7]``, for the rounded sum and products
``write_data_q``, ``word0_macro_q``    the engine writes a buffer in that cycle
``result_2``                           a valid head slot in ``pipe_head[3:1]``
``result_3``                           a valid head slot in ``pipe_head[3:2]``
``result_4``                           a valid head slot in ``pipe_head[3]``
``result_5``                           a valid head slot in ``pipe_head[3]`` whose word order is swapped
Port addresses and write data          the port's enable, or its write, for the engine's and the buffer
                                       ports' addresses and the buffer ports' write data
Table port address                     the table port's enable
=====================================  ==================================================================

The invariant holds in the design's copy. An idle engine holds no valid
slot and does not issue, and the count stays within 255 outside the
product pass. While the engine issues, every slot issued since the pass
began is valid, and after the first stage all eight are. A valid head
slot belongs to a full pipeline no more than twelve slots into a stage,
follows a write, and a swapped one follows another head slot. An odd
slot early in a later stage follows a head slot. A valid final slot has
no valid slot behind it and ends the issue, and every destination is a
buffer code.

The runs are listed below, all on the files of 57db7ab. Each ran on one
core, since Yosys and ABC use one thread here, and no more than three ran
at a time.

================  ==========================================  ==========================================================
Run               Command or change                           Result
================  ==========================================  ==========================================================
Proof             ``python3 scripts/mutant_proof.py           ``quad_107: equivalent by induction (bmc3: no difference
                  tests/mutants/quad_107.toml --work DIR      in 4 frames; ind: Networks are equivalent.  Time =
                  --budget 900``                              13.73 sec)``, exit 0, 70 s in all
Regression        ``MUTANT_BUDGET=900 tests/mutants/run.sh    ``mutants: 5 checked in mode proofs, all as expected``,
                  proofs OUT acq_22 acq_29 bad_ready          215 s in all, with mutant 107 proved in ``ind`` in
                  bad_table quad_107``                        13.01 s, mutants 22 and 29 in 0.18 s and 0.91 s, and
                                                              ``bad_ready`` and ``bad_table`` different in frames 2
                                                              and 26
Wrong mutant 1    the description of mutant 107 with line     ``undecided, a difference through cut nets, forced
                  205 changed to ``stage <= '0; issuing <=    pairs, an invariant or a condition may be false (Output
                  1'b1;``                                     0 of miter "miter" was asserted in frame 1 ...)``,
                                                              exit 2
Wrong mutant 2    the same conditions, on                     ``ind``: ``Networks are UNDECIDED``, then ``Reached
                  ``acq_butterfly.sv`` line 105 with the      timeout (300 seconds) in frame 9``, exit 2, 366 s with
                  rounding constant 3 in place of 1           ``--budget 300``
Wrong condition   the description of mutant 107 with          ``ind``: ``Networks are UNDECIDED``, then ``Reached
                  ``stage`` listed as always equal            timeout (300 seconds) in frame 142``, exit 2, 329 s
                                                              with ``--budget 300``
================  ==========================================  ==========================================================

The joined miter holds 5,870 flops (2,043 mutant flop bits split), and
2,039 of the split bits take the design's next state under their
conditions. Only ``stage`` keeps its own logic. The last three rows are
inputs that the conditions must not pass: a change in the engine's control
at reset, a change in every butterfly result, and a condition that is
false after an abort. None of them is proved. Their descriptions were kept
out of ``tests/mutants``, because ``run.sh`` has no outcome for a run that
must end undecided. The conditions share the butterflies instead of
leaving them to the search, because ABC's one-step induction on a small
circuit written for the purpose outside the project, two 17 x 16
multipliers whose inputs are equal only under a condition, did not finish
in 300 s. ABC's pdr alone on the miter of mutant 107 reached frame 9 in
600 s without a verdict, so the proof rests on the induction.

The following were not run. The sign-off's mutants group was not run.
Its own proof is not changed by this one, so it will go on listing mutant
107 as a survivor, as it lists mutant 106. ``make mutant-proofs`` was run
as a whole only after the proof of mutant 106 (Section 4.6). No bench test
was added, and the bench was not run, since neither the RTL nor the
testbench changed. The proof holds at the ports of the macro ``acq``, in
mode func and from the zero start, so it covers the test top's copy that
the mutant changes, whose ports are the macro's. A power-up state other
than zeros is not covered.

4.6 Mutant 106 under the same conditions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 106 keeps ``running`` high after the final write of a pass, until
the next start, abort or reset. Nothing but the pipeline clock gate reads
``running``, so the idle engine's pipeline goes on taking in slots whose
valid bits are low, and the forwarding clock gate opens for the head marks
that they carry. A start then refills the pipeline, and no invalid slot is
written. The description ``tests/mutants/quad_106.toml`` holds the
conditions and invariant of mutant 107, with the changes listed below.

=====================================  =====================================
Registers                              Equal to the design's when
=====================================  =====================================
``running``                            a slot is issued or valid
Entry k of ``pipe_final``              ``pipe_valid[k]``
``twiddle_q``                          ``pipe_valid[4]``
``conjugate_q`` of both multipliers    ``pipe_valid[6]``
``done``                               always
``stage``                              not listed, since it is not split
=====================================  =====================================

The runs below were made on the files of 6721479, one core each.

================  ==========================================  ==========================================================
Run               Command                                     Result
================  ==========================================  ==========================================================
Proof             ``python3 scripts/mutant_proof.py           ``quad_106: equivalent by induction (bmc3: no difference
                  tests/mutants/quad_106.toml --work DIR      in 4 frames; ind: Networks are equivalent.  Time =
                  --budget 900``                              11.36 sec)``, exit 0, 58 s in all
Make target       ``make mutant-proofs``                      ``mutants: 6 checked in mode proofs, all as expected``,
                                                              284 s in all, with mutants 106 and 107 proved in ``ind``
                                                              in 12.76 s and 13.87 s
================  ==========================================  ==========================================================

The joined miter holds 5,920 flops (2,090 mutant flop bits split), and
only ``running`` keeps its own logic. Two earlier runs of the same
description without the ``twiddle_q`` and ``conjugate_q`` conditions
failed the induction step, and Yosys's ``sat -tempinduct`` named those
split pairs, which the description had left to be equal in every cycle.
The negative checks of Section 4.5 were not repeated on this description.
The sign-off's mutants group was not run, and it will go on listing
mutant 106 as a survivor.

5. Open points
--------------

The points below are open or were not checked.

- Mutants 106 and 107 of the test top are proved equivalent at the
  macro's ports (Sections 4.5 and 4.6) by the project's own proof. The
  sign-off's mutants group was not run after these proofs, and its own
  proof and its bench, which keeps no assertion, leave both listed as
  survivors.
- Every proof starts from all zeros, as the sign-off's own does, with reset
  free in every cycle. A power-up state other than zeros is not covered,
  which matters most for mutant 107, since reset leaves its ``stage`` as it
  is.
- The miter stands the SRAM macros in by the kit's behavioral model: a write
  takes the data bits that the mask selects, a read needs REN without WEN,
  and both together write through. The macros' timing is not modelled.
- Undefined values of the RTL (for example an unassigned case) are resolved
  the same way in both copies, first towards the other multiplexer input and
  then to 0, so a mutant whose only effect is on such a value is not judged.
- The one-line edits follow the sign-off's description of each mutant and
  were not compared with the sign-off's mutated netlist.
- The test top's bench took 14.0 s of simulation in mut.quad3, over the
  12 s that its design file gives. The sign-off's bench group passed.
- The restart sweep of Section 3.2 catches no survivor. The test top's
  stop_transform run took 69,986 cycles in mut.quad and 144,600 in
  mut.quad3. Its cost in the macro bench was not measured apart.
- The records "Coverage and mutants of the macro testbench", Section 3 and
  Section 6.3, still give the earlier readings of mutants 92, 105 and 106,
  and the README still calls survivors 22, 29 and 92 equivalent by reading.
  Neither was changed here.
- The README, the integration notes and the record of release 1.1 still
  give mutant 107 as open with an undecided proof. They were not changed
  here.
