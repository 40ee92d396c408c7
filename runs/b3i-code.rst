B3I Code Against the Interface Control Document
===============================================

The B3I code of the reference model (``b3i_code`` in ``acq_model.py``) and
of the replica RTL (``acq_replica.sv``) was compared with the ranging code of
"BeiDou Navigation Satellite System Signal In Space Interface Control
Document, Open Service Signal B3I", section Ranging Code Characteristics.
Both agree with it for PRN 1, 2 and 30 over more than one period of 10,230
chips, across the G1 reset and the end of the period. Nothing in the model
or the RTL was changed. The checks were made on commit e6b5ab0, whose
replica is that of the frozen RTL.

1. Figures from the document
----------------------------

The figures below were typed into both checks from that section. Start
states are written stage 1 first.

================  =============================================================
Figure            Value
================  =============================================================
G1                1 + x + x^3 + x^4 + x^13, start state 1111111111111
G1 reset          To all ones after chip 8,189, so G1 repeats every 8,190 chips
G2                1 + x + x^5 + x^6 + x^7 + x^9 + x^10 + x^12 + x^13
Code chip         Stage 13 of G1 XOR stage 13 of G2
G2 start, PRN 1   1010111111111
G2 start, PRN 2   1111000101011
G2 start, PRN 30  0111111111111
================  =============================================================

Each check builds its own generator from these figures, with the stages
held as an array indexed 1 to 13, and derives the ``B3I_CODE`` value from
it with stage *k* in bit 13 - *k* (``B3I_CODE[12]`` is stage 1). Neither
reads the model's tap lists or bit order.

2. Checks
---------

The checks are listed below. Both run in ``make test``, the model's tests
through ``make check-model`` and the bench through ``make unit``, which
picks up every file list in ``tests/unit``.

================================  ========================================================
Check                             Compares
================================  ========================================================
``test_icd_generator_shape``      The generator's own G1 period of 8,190 chips, the code
                                  period and the register value of a start state
``test_b3i_code_against_icd``     ``b3i_code`` of the register value that ``Config`` reads
                                  from ``B3I_CODE``, for PRN 1, 2 and 30, all 10,230 chips
``test_b3i_replica_against_icd``  The model's replica blocks, 21 blocks from chip 0 at a
                                  code step of 0xFFFFFFFF (10,752 samples), for each PRN
``replica_b3i_tb``                The RTL's buffer B writes for each PRN in three cases:
                                  chip 0 at step 0xFFFFFFFF for 21 blocks, chip 8,100 at
                                  step 0x80000000 and chip 10,100 at step 0xC0000000
================================  ========================================================

The bench expects sample *s* of a search to carry chip (start + *s* x step /
2^32) modulo 10,230, rounded down. The cases at chips 8,100 and 10,100 also
take the replica's walk from chip 0 through the G1 reset before block 0.
The bench counts the G1 resets and period ends that the compared samples
pass and fails unless it sees two of each for every PRN. It also fails on
any table read in B3I.

3. Results
----------

The commands and their results are listed below.

==================================================  =====================================
Command                                             Result
==================================================  =====================================
``python3 -m pytest -q -p no:cacheprovider model``  42 passed in 18.4 s, 7 of them new
``tests/unit/run_unit.sh replica_b3i``              Pass, 35,328 samples compared, 12.8 s
                                                    with the build
``UNIT_JOBS=2 tests/unit/run_unit.sh``              13 passed, 0 failed
==================================================  =====================================

The bench's log ends with::

    samples compared 35328, G1 resets passed 6, period ends passed 6
    replica_b3i_tb: 9 passed, 0 failed
    replica_b3i_tb PASS

4. Checks on broken inputs
--------------------------

Each check was run once on broken copies of the model and of the replica,
made outside the repository, and failed on every copy. The model's copies
were run with ``pytest -k icd``, and the replica's with the bench's file
list pointing at the copy.

============  ================================================  ===================================================
Copy          Change                                            Result
============  ================================================  ===================================================
Model, tap    G2 tap on stage 11 in place of stage 12           6 failed, 1 passed (the generator's own test)
Model, reset  ``B3I_G1_RESET`` 8,191 in place of 8,190          6 failed, 1 passed
Model, start  G2 start state read stage 13 first                6 failed, 1 passed
RTL, tap      G2 feedback from ``g2[5]`` in place of ``g2[4]``  Fails, PRN 1 case 0 sample 18, chip 17
RTL, reset    ``G1_LAST_CHIP`` 8,190 in place of 8,189          Fails, PRN 1 case 0 block 15 sample 511, chip 8,190
RTL, start    G2 loaded with ``b3i_g2_init`` bit-reversed       Fails, PRN 1 case 0 sample 2, chip 1
============  ================================================  ===================================================

5. Not checked
--------------

- The document is not held in the repository. The figures were typed in
  from its ranging code section, and the checks are only as good as that
  transcription. Its section number was not confirmed, so the document is
  cited by the section's title.
- Only the G2 start states of PRN 1, 2 and 30 were typed in. The others
  reach the replica through ``B3I_CODE`` and are as correct as the value
  that software writes.
- A failing bench stops at its first wrong sample, since ``$error`` ends the
  run, so the broken copies give no count of wrong chips.
- The routed netlist was not simulated against the document. Its
  equivalence to the RTL rests on the equivalence checks of the flow.
