========================
Aveiro-ACQ Design Review
========================

The tables below come from reading the architecture plan, which became the
Aveiro-ACQ Specification, against the specification's requirements. Concrete
cases were worked through it in ordinary operation, at limits, on errors and
across resets, and its budgets were recomputed. Each fault that could be
shown with a failing case is listed with the fix now in the specification and
the test or run that covers it. "Planned" marks a test or run that does not
exist yet. The tables record coverage, and the results of the runs are kept
in the run records.


1 Review of the Plan
====================

The first review, made before design work began, found the twelve faults
below.

+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| Item | Failing case                             | Severity | Fix, or reason for none            | Covered by                         |
+======+==========================================+==========+====================================+====================================+
| R1   | The ready loop between abutted copies    | high     | West stage of three entries,       | Bench run ``stalls`` (random       |
|      | runs through two registers               |          | middle and east stages of two.     | stalls on ``e_smp_ready`` while    |
|      | (``w_smp_ready`` and the neighbour's     |          | ``w_smp_ready`` promises room for  | the stream stays valid). Stream    |
|      | ``e_smp_ready`` input register). With    |          | every beat still in flight.        | unit test and four-copy chain test |
|      | one skid entry the west stage is full    |          |                                    | with staggered holds.              |
|      | while the neighbour still sees ready,    |          |                                    |                                    |
|      | and the next beat is lost.               |          |                                    |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R2   | The stream has no block framing. A copy  | high     | ``smp_first`` marks the first beat | Bench run ``midblock`` (search     |
|      | restarted 100 beats into a block takes a |          | of a block. A started copy takes   | started behind 301 unmarked        |
|      | window across two blocks, and it and a   |          | beats from the next marked beat    | beats). Model framing test. A      |
|      | running copy then hold the chain in      |          | (Interface, Section 3.6).          | four-copy search with one copy     |
|      | turn, so each block takes about 18,400   |          |                                    | restarted is planned.              |
|      | cycles.                                  |          |                                    |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R3   | The lag memory is never cleared, so a    | high     | The first block of a dump writes   | Bench run ``back_to_back`` (second |
|      | second search adds onto the first one's  |          | the coherent sum and the first     | search on an absent satellite).    |
|      | sums, or onto power-up contents, and     |          | dump of a search writes the non-   | Model test with random old         |
|      | reports a stale peak.                    |          | coherent sum (Specification,       | contents. A netlist simulation     |
|      |                                          |          | Section 4.5).                      | from a random start state is       |
|      |                                          |          |                                    | planned.                           |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R4   | The rule W^(e+256) = -j W^e gives -j W^0 | high     | Both butterflies use W^0 in the    | Address-map script                 |
|      | to butterfly i + 256 where every         |          | last forward and the first inverse | ``scripts/check_addrmap.py``, seen |
|      | butterfly needs W^0. At the last forward |          | stage (Specification, Sections 5.6 | to fail on a broken map. Model     |
|      | stage this rotates 256 bins of each      |          | and 5.8).                          | tests against a floating-point     |
|      | spectrum, which the correlation cancels. |          |                                    | FFT, and of both faulty rules.     |
|      | At the first inverse stage the peak      |          |                                    | Bench runs ``workload`` and        |
|      | falls to about 78% with false lags       |          |                                    | ``avg1`` with known delays.        |
|      | beside it.                               |          |                                    |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R5   | The product pass has no stated scaling.  | high     | Product shift 1 and replica        | Model level-budget test at         |
|      | With the multipliers' Q1.15 shift the    |          | amplitude 2^14, derived from the   | averaging 1 and 5. Bench runs      |
|      | total gain is 2^-35 and every lag of a   |          | level budget (Specification,       | ``workload``, ``avg1`` and         |
|      | realistic input rounds to zero.          |          | Section 6). The model uses the     | ``saturate`` against the model's   |
|      |                                          |          | same values.                       | expected peaks.                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R6   | The hop between abutted copies has no    | high     | Outputs change no earlier than     | Sign-off hold of ``acq`` at the    |
|      | hold budget. With 0.13 ns of variation   |          | 0.15 ns after the mean clock       | fast corner. Flat timing of        |
|      | between the copies' trees, every forward |          | arrival (output minimum -0.15 ns). | ``acq_quad`` on every hop path     |
|      | bit misses hold at the fast corner, and  |          | Inputs meet hold with data at the  | (project script). Both planned.    |
|      | only a new hardening fixes it.           |          | mean arrival.                      |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R7   | After a reset in mid-packet the tail is  | medium   | After reset a copy drops bytes     | Bench run ``reset`` (write cut by  |
|      | forwarded, and a copy just out of reset  |          | until it has seen an idle cycle,   | reset with a complete write in its |
|      | decodes a payload byte as a header,      |          | and writes take effect only on a   | tail, access in the first cycle    |
|      | possibly a broadcast write.              |          | packet's last byte (Interface,     | after reset). Ring unit test on    |
|      |                                          |          | Section 4.7).                      | four copies with resets of one     |
|      |                                          |          |                                    | copy.                              |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R8   | ``w_smp_ready`` is a register, so a beat | medium   | The logic resets from ``rst_n``    | Stream assertion that no beat is   |
|      | is handed over in the cycle in which     |          | delayed by two registers, and the  | accepted while the logic is in     |
|      | reset is asserted and lost by logic that |          | ready register clears from         | reset. Bench run ``reset`` (reset  |
|      | is in reset.                             |          | ``rst_n`` itself (Interface,       | in mid-traffic, stream used in the |
|      |                                          |          | Section 2.2).                      | first cycles after it).            |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R9   | At averaging 1 a beat gives four samples | medium   | Each beat is held two cycles at    | Bench run ``avg1`` with the stream |
|      | but capture writes two a cycle, so half  |          | averaging 1.                       | always valid.                      |
|      | would be dropped.                        |          |                                    |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R10  | Stage drains cannot overlap on single-   | medium   | No fix meets 7,700, which would    | Bench run ``workload`` reports     |
|      | port buffers, so the transforms take     |          | need L below one cycle. L is 8,    | BLOCK_CYCLES and TRANSFORM_CYCLES. |
|      | 7,680 + 30 L cycles (7,920 at L = 8)     |          | phases start in the cycle the      | Model schedule test.               |
|      | against the 7,700 given in the sizing.   |          | previous one ends, and the block   |                                    |
|      |                                          |          | limit of 11,000 holds with 1,280   |                                    |
|      |                                          |          | cycles of margin (Specification,   |                                    |
|      |                                          |          | Section 3.2). The transform figure |                                    |
|      |                                          |          | stays a listed miss.               |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R11  | Channel A at 60 um (47,000 um2) would    | medium   | Channels hold only SRAM-facing     | Placement density and congestion   |
|      | have to hold about 57,900 um2 of         |          | registers, delay cells and ties.   | of channel A, and the project      |
|      | registers, accumulation, peak unit, hold |          | Channel A is at least 130 um, with | floorplan check. Planned.          |
|      | padding and ties.                        |          | accumulation and peak at its mouth |                                    |
|      |                                          |          | (Specification, Section 7.2).      |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R12  | From a south pin the farthest sinks are  | medium   | Trunk of upper metal with a non-   | Project clock script for insertion |
|      | about 2.7 mm of wire away, and a plain   |          | default rule to a root in the      | and skew at every corner after the |
|      | tree lands at about 2.6 ns against the   |          | middle of the logic column,        | clock tree. Planned.               |
|      | 2.7 ns limit.                            |          | planned for 2.3 ns (Specification, |                                    |
|      |                                          |          | Section 8.2).                      |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+


2 Second Review of the Stream and Reset Rules
=============================================

A later reading of the plan against the sample-stream and reset requirements
found the two faults below.

+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| Item | Failing case                             | Severity | Fix, or reason for none            | Covered by                         |
+======+==========================================+==========+====================================+====================================+
| S1   | A copy's west neighbour sees its ready   | high     | Two acceptance rules. Copy 0       | Stream unit test of both rules and |
|      | one cycle late, through its own          |          | accepts on valid and the same      | four-copy chain test. A four-copy  |
|      | ``e_smp_ready`` register, while the      |          | cycle's ready, every other copy on | search in which only copy 1        |
|      | capture memory in front of copy 0 uses   |          | valid and the previous cycle's     | searches is planned and has not    |
|      | ordinary valid and ready. With one       |          | ready, which is the rule by which  | been run.                          |
|      | acceptance rule for all copies, either   |          | the sender counts a beat as sent   |                                    |
|      | copy 0 and the capture memory or two     |          | (Interface, Sections 3.2 and 3.3). |                                    |
|      | copies disagree about a transfer, and a  |          |                                    |                                    |
|      | beat is lost or doubled.                 |          |                                    |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| S2   | Resetting one copy drops the beats       | high     | ``smp_first`` must be set on the   | Four-copy chain test (beat loss    |
|      | inside it, and the copies to the east go |          | first beat of every block and on   | confined to the reset copy). Reset |
|      | on with blocks that are misaligned by    |          | no other. A copy checks every beat | of copy 1 alone in mid-block       |
|      | the lost beats.                          |          | that it takes and ends the search  | during a search, planned.          |
|      |                                          |          | with BLOCK_ERROR on a mismatch.    |                                    |
|      |                                          |          | Two cases escape the check         |                                    |
|      |                                          |          | (Interface, Section 7).            |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
