========================
Aveiro-ACQ Design Review
========================

The tables below come from reading the architecture plan, which became the
Aveiro-ACQ Specification, against the specification's requirements. Concrete
cases were worked through it in ordinary operation, at limits, on errors and
across resets, and its budgets were recomputed. Each fault that could be
shown with a failing case is listed with the fix now in the specification and
the test or run that covers it. A test or run named as passing passes on the
current RTL, and "not yet run" marks coverage that does not exist yet. The
figures of the runs are kept in the run records.


1 Review of the Plan
====================

The first review, made before design work began, found the twelve faults
below.

+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| Item | Failing case                             | Severity | Fix, or reason for none            | Covered by                         |
+======+==========================================+==========+====================================+====================================+
| R1   | The ready loop between abutted copies    | high     | West stage of three entries,       | Testbench runs ``stalls`` (seeds 1 |
|      | runs through two registers               |          | middle and east stages of two.     | and 2, random stalls on            |
|      | (``w_smp_ready`` and the neighbour's     |          | ``w_smp_ready`` promises room for  | ``e_smp_ready`` while the stream   |
|      | ``e_smp_ready`` input register). With    |          | every beat still in flight         | stays valid). Four-copy run        |
|      | one skid entry the west stage is full    |          | (Interface, Section 3.4).          | ``all_search_stalls``. Stream and  |
|      | while the neighbour still sees ready,    |          |                                    | stream-chain unit tests. All pass. |
|      | and the next beat is lost.               |          |                                    |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R2   | The stream has no block framing. A copy  | high     | ``smp_first`` marks the first beat | Testbench run ``midblock`` (301    |
|      | restarted 100 beats into a block takes a |          | of a block. A started copy takes   | unmarked beats before the first    |
|      | window across two blocks, and it and a   |          | beats from the next marked beat    | marked one). Four-copy run         |
|      | running copy then hold the chain in      |          | (Interface, Section 3.6).          | ``restart`` (copy 1 stopped and    |
|      | turn, so each block takes about 18,400   |          |                                    | restarted while the others run).   |
|      | cycles.                                  |          |                                    | Model framing test. All pass.      |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R3   | The lag memory is never cleared, so a    | high     | The first block of a dump writes   | Testbench run ``back_to_back``     |
|      | second search adds onto the first one's  |          | the coherent sum and the first     | (second search on an absent        |
|      | sums, or onto power-up contents, and     |          | dump of a search writes the        | satellite). Model test with random |
|      | reports a stale peak.                    |          | non-coherent sum (Specification,   | old contents. Both pass. A netlist |
|      |                                          |          | Section 4.5).                      | simulation from a random start     |
|      |                                          |          |                                    | state is not yet run.              |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R4   | The rule W^(e+256) = -j W^e gives -j W^0 | high     | Both butterflies use W^0 in the    | Address-map script                 |
|      | to butterfly i + 256 where every         |          | last forward and the first inverse | ``scripts/check_addrmap.py``, seen |
|      | butterfly needs W^0. At the last forward |          | stage (Specification, Sections 5.6 | to fail on a broken map. Model     |
|      | stage this rotates 256 bins of each      |          | and 5.8).                          | tests against a floating-point     |
|      | spectrum, which the correlation cancels. |          |                                    | FFT, and of both faulty rules.     |
|      | At the first inverse stage the peak      |          |                                    | Testbench runs ``workload`` and    |
|      | falls to about 78% with false lags       |          |                                    | ``avg1`` with known delays. All    |
|      | beside it.                               |          |                                    | pass.                              |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R5   | The product pass has no stated scaling.  | high     | Product shift 1 and replica        | Model level-budget test at         |
|      | With the multipliers' Q1.15 shift the    |          | amplitude 2^14, derived from the   | averaging 1 and 5. Testbench runs  |
|      | total gain is 2^-35 and every lag of a   |          | level budget (Specification,       | ``workload``, ``avg1`` and         |
|      | realistic input rounds to zero.          |          | Section 6). The model uses the     | ``saturate`` against the model's   |
|      |                                          |          | same values.                       | expected peaks. All pass.          |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R6   | The hop between abutted copies has no    | high     | Outputs change no earlier than     | Not yet run. Sign-off hold of      |
|      | hold budget. With 0.13 ns of variation   |          | 0.15 ns after the mean clock       | ``acq`` at the fast corner needs   |
|      | between the copies' trees, every forward |          | arrival (output minimum -0.15 ns). | the clock tree and routing, and    |
|      | bit misses hold at the fast corner, and  |          | Inputs meet hold with data at the  | the flat timing of ``acq_quad`` on |
|      | only a new hardening fixes it.           |          | mean arrival.                      | every hop path is not yet written. |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R7   | After a reset in mid-packet the tail is  | medium   | After reset a copy drops bytes     | Testbench run ``reset`` (copy IDs  |
|      | forwarded, and a copy just out of reset  |          | until it has seen an idle cycle,   | 0 and 3). Ring unit test.          |
|      | decodes a payload byte as a header,      |          | and writes take effect only on a   | Four-copy reset run                |
|      | possibly a broadcast write.              |          | packet's last byte (Interface,     | ``ready_reset`` (copy 1 reset      |
|      |                                          |          | Section 4.7).                      | across a broadcast write with a    |
|      |                                          |          |                                    | complete write in its tail, then a |
|      |                                          |          |                                    | packet in the first cycle after    |
|      |                                          |          |                                    | reset). Four-copy run ``ring``     |
|      |                                          |          |                                    | (shared reset in mid-packet). All  |
|      |                                          |          |                                    | pass.                              |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R8   | ``w_smp_ready`` is a register, so a beat | medium   | The logic resets from ``rst_n``    | Stream assertion, in every         |
|      | is handed over in the cycle in which     |          | delayed by two registers, and the  | simulation, that no beat is        |
|      | reset is asserted and lost by logic that |          | ready register clears from         | accepted while the logic is in     |
|      | is in reset.                             |          | ``rst_n`` itself (Interface,       | reset. Testbench run ``reset``     |
|      |                                          |          | Section 2.2).                      | (reset in mid-traffic, stream used |
|      |                                          |          |                                    | in the first cycles after it).     |
|      |                                          |          |                                    | Both four-copy reset runs check    |
|      |                                          |          |                                    | the first transfer after each      |
|      |                                          |          |                                    | reset. All pass.                   |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R9   | At averaging 1 a beat gives four samples | medium   | Each beat is held two cycles at    | Testbench run ``avg1`` with the    |
|      | but capture writes two a cycle, so half  |          | averaging 1.                       | stream always valid. Passes.       |
|      | would be dropped.                        |          |                                    |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R10  | Stage drains cannot overlap on           | medium   | Each stage ends with the slots     | Testbench run ``workload``         |
|      | single-port buffers, so the transforms   |          | whose words the next stage's first | (BLOCK_CYCLES 9,503,               |
|      | take 7,680 + 30 L cycles (7,920 at L =   |          | eight read, and those eight take   | TRANSFORM_CYCLES 7,698,            |
|      | 8) against the 7,700 given in the        |          | them from the engine's pipeline,   | PRODUCT_CYCLES 521). FFT engine    |
|      | sizing.                                  |          | so only the last stage of a pass   | unit test of every pass length and |
|      |                                          |          | drains. The input transform starts | of the linked forward passes.      |
|      |                                          |          | at the replica transform's last    | Address-map script with the slot   |
|      |                                          |          | read. The three transforms take    | order and the forwarded words.     |
|      |                                          |          | 7,682 + 2 L cycles, 7,698 at L =   | Model schedule test. All pass.     |
|      |                                          |          | 8, and a block takes 9,503 against |                                    |
|      |                                          |          | the goal of 11,000 (Specification, |                                    |
|      |                                          |          | Sections 3.2 and 4.3).             |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R11  | Channel A at 60 um (47,000 um2) would    | medium   | Channels hold only SRAM-facing     | Project floorplan check of the run |
|      | have to hold about 57,900 um2 of         |          | registers, delay cells and ties.   | place-first b2 (channel heights,   |
|      | registers, accumulation, peak unit, hold |          | Channel A is at least 130 um, with | keep-outs), passes. Congestion of  |
|      | padding and ties.                        |          | accumulation and peak at its mouth | channel A is not yet run, because  |
|      |                                          |          | (Specification, Section 7.2). As   | nothing has been routed, and its   |
|      |                                          |          | built it is 216.9 um.              | placement density has not been     |
|      |                                          |          |                                    | read.                              |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| R12  | From a south pin the farthest sinks are  | medium   | Trunk of upper metal with a        | Not yet run. The clock tree has    |
|      | about 2.7 mm of wire away, and a plain   |          | non-default rule to a root in the  | not been built.                    |
|      | tree lands at about 2.6 ns against the   |          | middle of the logic column,        |                                    |
|      | 2.7 ns limit.                            |          | planned for 2.3 ns (Specification, |                                    |
|      |                                          |          | Section 8.2).                      |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+


2 Review of the Stream and Reset Rules
======================================

A second reading of the plan against the sample-stream and reset
requirements found the two faults below.

+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| Item | Failing case                             | Severity | Fix, or reason for none            | Covered by                         |
+======+==========================================+==========+====================================+====================================+
| S1   | Copies 1 to 3 see the ready of the copy  | high     | Two acceptance rules. Copy 0       | Four-copy run ``only_copy1`` (only |
|      | to their east one cycle late, through    |          | accepts on valid and the ready of  | copy 1 searches, so copy 0 stalls  |
|      | their own ``e_smp_ready`` register,      |          | the same cycle, every other copy   | behind it under the late rule      |
|      | while the capture memory in front of     |          | on valid and the ready of the      | while the capture memory uses the  |
|      | copy 0 sees ready in the same cycle.     |          | cycle before, which is how its     | ordinary one). Stream and          |
|      | With one acceptance rule in every copy,  |          | sender counts a beat as sent       | stream-chain unit tests. All pass. |
|      | either copy 0 and the capture memory or  |          | (Interface, Sections 3.2 and 3.3). |                                    |
|      | two copies count a transfer differently, |          |                                    |                                    |
|      | and a beat is lost or doubled.           |          |                                    |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| S2   | A reset of one copy drops the beats      | high     | ``smp_first`` must be set on the   | Four-copy reset runs               |
|      | inside its stages, and the copies to the |          | first beat of every block and on   | ``reset_copy1`` (copy 1 reset in   |
|      | east go on with blocks that are shifted  |          | no other beat. A copy checks every | mid-block, copies 2 and 3 end with |
|      | by the lost beats, with no sign of it.   |          | beat that it takes and ends the    | BLOCK_ERROR, copy 0 is right) and  |
|      |                                          |          | search with STATUS.BLOCK_ERROR on  | ``ready_reset`` (a copy that lost  |
|      |                                          |          | a mismatch. Two cases still slip   | beats of its last block stays BUSY |
|      |                                          |          | past, which are listed in the      | until stopped). Both pass. The     |
|      |                                          |          | Interface, Section 7.              | case that ends DONE has no run.    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+


3 Review of the First Full Pass
===============================

A reading of the records of the first full pass to GDS, before closure,
found the eight items below. Each names the run or test that now covers it.

+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| Item | Failing case                             | Severity | Fix, or reason for none            | Covered by                         |
+======+==========================================+==========+====================================+====================================+
| C1   | The tree builder's stock tree was 23     | high     | Own tree of fixed depth: gate or   | Clock check levels item at every   |
|      | levels deep on the frozen netlist and 43 |          | stand-in, delay cell, head and     | corner, and ``tree_compare.sh`` on |
|      | on the launch fix's, one flop fewer, at  |          | four levels of equal splits, 11    | the frozen RTL against the current |
|      | 2.9 to 3.3 ns of latency against the     |          | cells below ``clk`` for every sink | one (Clock tree of fixed depth,    |
|      | 2.7 ns limit.                            |          | (Specification, Section 8.2).      | Section 3). Both pass.             |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| C2   | The launch fix's first netlist failed    | high     | Placement regions that keep each   | Floorplan demand and placement     |
|      | global routing between ``u_wb0_lo`` and  |          | buffer port in its channel and the | regions, and the clock tree stage: |
|      | ``u_wb1_hi``, and FFT registers sat 400  |          | engine in the logic column during  | without the regions the current    |
|      | to 700 um from the logic that reads      |          | global placement. Channel heights  | netlist fails global routing       |
|      | them.                                    |          | unchanged, since measured demand   | (GRT-0116), with them it routes.   |
|      |                                          |          | gave no gain.                      |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| C3   | No maximum transition was set, so the    | medium   | ``set_max_transition`` of 1.0 ns   | Sign-off electrical group, and the |
|      | library's 2.5 ns applied and one data    |          | on data and 0.33 ns on clock pins  | flow's report at each stage. One   |
|      | net reached 2.14 ns.                     |          | in both modes. Tie cells are no    | tie cell for each load, since a    |
|      |                                          |          | longer shared, since a shared      | shared tie's buffer tree reached   |
|      |                                          |          | tie's buffers broke the limit.     | 1.6 ns at reset pins.              |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| C4   | The transforms took 7,923 cycles against | medium   | Linked stages: each stage ends     | Bench workload run (FIGURE         |
|      | 7,700, on the reasoning that the next    |          | with the slots whose results the   | ``transform_cycles`` 7,698), the   |
|      | stage reads every input from the SRAM.   |          | next stage's first slots read,     | address-map check on every slot    |
|      |                                          |          | which take them from the pipeline  | order (Transform time, attempt     |
|      |                                          |          | (Specification, Section 4.3).      | a3b).                              |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| C5   | The bench's midblock run failed: a START | high     | Block 0's capture starts in the    | Bench run ``midblock``, mutants,   |
|      | against a flowing stream stalled the     |          | launch cycle (Launch stall at      | coverage and gate-level simulation |
|      | chain for one or two cycles.             |          | START).                            | of the sign-off run.               |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| C6   | ``scan_en`` missed hold by 0.020 ns at   | medium   | A tree of the clock's depth behind | Scan enable check, all corners:    |
|      | the fast corner through a repair tree    |          | a delay cell at the pin.           | hold +0.334 ns at the fast corner  |
|      | up to 30 cells deep.                     |          |                                    | (Clock tree of fixed depth).       |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| C7   | Five surviving mutants were judged       | medium   | Each gets a bench run that catches | Surviving mutants record.          |
|      | equivalent by reading only.              |          | it or a proof of equivalence.      |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| C8   | The planned size was still the estimate  | low      | Planned size set from the measured | ``make cell-breakdown`` (Placed    |
|      | of about 33,000 cells.                   |          | counts with their breakdown        | cells by origin).                  |
|      |                                          |          | (Specification, Section 7.1).      |                                    |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+


4 Change of Release 1.3
=======================

Release 1.3 adds one function to the design of release 1.2, made as a
functional ECO on its layout. The change is listed below with the failing
case that calls for it and the tests that cover it. The bench passed them
in the release run (run record "Release 1.3", Section 2), and the mutants
of the new lines run in continuous integration.

+------+------------------------------------------+----------+------------------------------------+------------------------------------+
| Item | Failing case                             | Severity | Fix, or reason for none            | Covered by                         |
+======+==========================================+==========+====================================+====================================+
| E1   | A strong signal clamps the non-coherent  | medium   | Sticky flag STATUS[6] SATURATED,   | Testbench cases in the saturate    |
|      | sum at its peak lags, which then compare |          | set when a lag is written with a   | runs: a clamp of the coherent sum  |
|      | equal, and PEAK1 reports the lowest of   |          | clamped coherent or non-coherent   | alone, of the non-coherent sum     |
|      | them. With many blocks per dump the      |          | sum, and cleared by CLEAR, which   | alone, a CLEAR around the clamp's  |
|      | coherent sum clamps at 20 bits (for      |          | now clears STATUS[6:2], and by     | cycle, a STOP, framing error and   |
|      | example a signal of 1 input LSB with     |          | reset (Interface, Section 5.3,     | reset around the clamped write;    |
|      | COHERENT above 206 at *N* = 5). Software |          | Specification, Sections 4.5 and    | the noise runs read the flag 0. A  |
|      | reading PEAK1 cannot tell either result  |          | 6). Made as a functional ECO on    | four-copy case in which one copy   |
|      | from a clean one.                        |          | the layout of release 1.2. It adds | saturates. 73 of 73 mutants of the |
|      |                                          |          | four flops and leaves the cycle    | new lines caught. All pass (run    |
|      |                                          |          | counts and every other register as | record "Functional ECO: the        |
|      |                                          |          | they were.                         | saturation flag", Section 2).      |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+
