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
|      | coherent sum clamps at 20 bits (for      |          | cleared STATUS[6:2] in 1.3, and by | cycle, a STOP, framing error and   |
|      | example a signal of 1 input LSB with     |          | reset (Interface, Section 5.3,     | reset around the clamped write;    |
|      | COHERENT above 206 at *N* = 5). Software |          | Specification, Sections 4.5 and    | the noise runs read the flag 0. A  |
|      | reading PEAK1 cannot tell either result  |          | 6). Made as a functional ECO on    | four-copy case in which one copy   |
|      | from a clean one.                        |          | the layout of release 1.2. It adds | saturates. 73 of 73 mutants of the |
|      |                                          |          | four flops and leaves the cycle    | new lines caught. All pass (run    |
|      |                                          |          | counts and every other register as | record "Functional ECO: the        |
|      |                                          |          | they were.                         | saturation flag", Section 2).      |
+------+------------------------------------------+----------+------------------------------------+------------------------------------+

5 Review of the Spare Plan
==========================

The spare-cell plan of release 2.0 (Specification, Section 7.5) was
reviewed before its flow was run, against the requirements and Sections 7
and 8.1 to 8.2 of the specification only. The cases worked were a change of
release 1.3's size in each region, a new register with and without an
enable, an inverted signal at the far corner of a region, a gated SRAM
write enable, mask or address bit in a pin channel, and the kit's limits at
build and after a fix. Each fault that could be shown is listed below. No
case showed a kind of fix that could not be made in metal alone.

+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| Item   | Failing case                               | Severity   | Fix, or reason for none              | Covered by                           |
+========+============================================+============+======================================+======================================+
| P1     | A change of release 1.3's size in channel  | medium     | Two groups at each place of the      | Floorplan check: groups by region,   |
|        | W0, W1, W2 or the band takes all four      |            | channels and the band, so the two    | count by kind, distance rule; its    |
|        | groups of the region (one flop each), with |            | nearest places hold such a change    | test removes a group. Run record     |
|        | wires of up to 690 um (about 1.2 ns at the |            | within about 305 um of any cell      | "Release 2.0: spare cells".          |
|        | slow corner), and leaves the channel       |            | (Specification, Section 7.5).        |                                      |
|        | without a spare flop.                      |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| P2     | A tie net routed through one spare input's | medium     | A fix reroutes the rest of every tie | Not yet run: the first fix in metal. |
|        | pin on Metal1 leaves the inputs beyond it  |            | net that it cuts, as it does every   |                                      |
|        | floating when a fix cuts that input off    |            | net that it touches, so the other    |                                      |
|        | the net.                                   |            | inputs stay tied whatever path the   |                                      |
|        |                                            |            | router took (Section 7.5).           |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| P3     | Once a fix uses a spare, its output has    | medium     | A fix keeps the list of the spares   | Not yet run: the first fix in metal. |
|        | loads and its inputs leave the tie nets,   |            | that it uses, and the open-output    |                                      |
|        | so the spare checks fail on a correct fix, |            | and tie-net checks must leave those  |                                      |
|        | while name-prefix allowances still excuse  |            | out while their cells and places     |                                      |
|        | it.                                        |            | stay held (Section 7.5).             |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| P4     | The plan put the spare flops' clock power  | medium     | Figure corrected, and the measured   | Sign-off power of release 2.0 (run   |
|        | at 0.05 mW, which leaves out their         |            | share given in the run record.       | record "Release 2.0: spare cells").  |
|        | internal power: about 3.6 uW a flop at the |            |                                      |                                      |
|        | typical corner.                            |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| P5     | Four groups in channel A already meet the  | medium     | The reason is the snap margin: four  | Floorplan check: largest distance    |
|        | distance rule (146 um), so the stated      |            | places would leave 4 um between the  | per region.                          |
|        | reason for five was wrong.                 |            | corners' 146 um and the rule once    |                                      |
|        |                                            |            | groups snap to rows.                 |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| P6     | The plan said every clock leaf is at the   | low        | Text corrected: a leaf with room     | Clock check and cell breakdown of    |
|        | fanout limit, against Section 8.2, and     |            | cannot be counted on near every      | release 2.0.                         |
|        | counted about six new leaves and no scan-  |            | group; at least nine clock leaves    |                                      |
|        | enable leaves for the spare flops.         |            | and about nine scan-enable leaves    |                                      |
|        |                                            |            | for 72 flops.                        |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| P7     | The mapping of release 1.3's gates left    | low        | Mapping table for every gate kind of | Text only.                           |
|        | out nor2b and nand3, so the counts of each |            | release 1.3, with the stand-ins once |                                      |
|        | kind could not be rebuilt from the plan.   |            | the inverters are used.              |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| P8     | The plan did not say what holds a spare    | low        | Its fixed place and dont-touch tie   | Floorplan check on the final layout: |
|        | flop before the tree, or whether hold      |            | nets hold it until the tree is       | every spare keeps its cell and       |
|        | repair may pad the net into its scan data  |            | built; hold repair may pad nets into | place.                               |
|        | pin.                                       |            | its scan data pin, which belong to   |                                      |
|        |                                            |            | the chain.                           |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| P9     | The starting utilization with spares was   | low        | 55.9% without and 56.7% with the     | Text only.                           |
|        | not stated.                                |            | spares (Section 7.5).                |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| P10    | Section 7.2 says a pin channel holds only  | low        | Section 7.2 lists the spare groups.  | Text only.                           |
|        | what faces its SRAMs, against the spare    |            |                                      |                                      |
|        | groups of Section 7.5.                     |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| P11    | The distance rule bounds neither a group's | low        | A group takes three rows and about   | Floorplan check: each group within   |
|        | extent nor the routed length to it.        |            | 24 um, so each of its cells lies     | its rows.                            |
|        |                                            |            | within 15 um of its centre; the      |                                      |
|        |                                            |            | fourth-nearest distances are given   |                                      |
|        |                                            |            | for fix timing.                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+

6 Review of the Linked Stage Schedule
=====================================

The linked transform stage schedule (Specification, Sections 3.1 to 3.3 and
4.1 to 4.3) was reviewed against the requirements, those sections and the
Aveiro-ACQ Interface's sections on reset, framing, status and the search,
without the RTL. The cases worked were both slot orders of every stage of
every pass with their hand-overs, the drain, the product pass and the
overlap of phases 2 and 3, buffer rotation over two blocks and the final
pass, the forwarding registers at engine latencies 7 to 9, the one-butterfly
build, and a STOP, framing error or reset in every phase, head, tail and
hand-over of a block. Normal operation showed no fault. The faults that
could be shown are listed below. Item T9 was found later, by a testbench
case of item T3 on release 2.0's RTL, and mended in release 3.0.

+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| Item   | Failing case                               | Severity   | Fix, or reason for none              | Covered by                           |
+========+============================================+============+======================================+======================================+
| T1     | A STOP in an odd stage of phase 2 just     | medium     | Interface, Section 6.3, and          | Testbench run back_to_back: six      |
|        | after a slot issues, with a START in the   |            | Specification, Section 4.3, now      | restarts 100 to 850 cycles after a   |
|        | next ring packet: if the engine finished   |            | state that a STOP, framing error or  | STOP in a transform, 16 in the       |
|        | its issued slots, their writes to buffer B |            | reset drops every issued slot and    | packet after a STOP at successive    |
|        | would meet the new search's first replica  |            | restarts the engine, which the RTL   | cycles of a stage, and 24 in the     |
|        | writes and leave a stale word 0.           |            | already does (the engine's write     | packet after a STOP at places 248 to |
|        |                                            |            | strobe is gated by the abort and its | 259 of stages 1 and 9 of phase 2,    |
|        |                                            |            | pipeline cleared). No RTL change.    | placed from the block's counts, all  |
|        |                                            |            |                                      | against the model. The collision     |
|        |                                            |            |                                      | cannot be reached at the ports: the  |
|        |                                            |            |                                      | START's launch hands every buffer    |
|        |                                            |            |                                      | port to capture and replica 7 cycles |
|        |                                            |            |                                      | after the STOP acts, before the last |
|        |                                            |            |                                      | two writes of kept slots, and the    |
|        |                                            |            |                                      | others land earlier, in buffers that |
|        |                                            |            |                                      | the new search writes whole before   |
|        |                                            |            |                                      | it reads them. A mutant that keeps   |
|        |                                            |            |                                      | the issued slots therefore passes    |
|        |                                            |            |                                      | these runs. The engine's unit bench  |
|        |                                            |            |                                      | catches it (16 engine accesses after |
|        |                                            |            |                                      | the abort), and make t1-mutant       |
|        |                                            |            |                                      | checks both.                         |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| T2     | The schedule holds only for an engine      | low        | Section 4.3 states *L* = 8 exactly,  | Address-map script fails at          |
|        | latency of exactly 8: at 7 a head word is  |            | head and tail of *L* slots, and the  | latencies 7 and 9. Testbench figures |
|        | older than the registers keep, at 9 the    |            | cycle in which a head slot uses its  | 7,698 and 521 in every run.          |
|        | tail's last write meets the next stage's   |            | words.                               |                                      |
|        | first read. Section 3.2 only said *L* must |            |                                      |                                      |
|        | not grow beyond 8.                         |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| T3     | Whether BLOCKS counts an accumulation pass | low        | Interface, Section 6.3: such a pass  | Testbench run back_to_back (case     |
|        | that a STOP or framing error cuts short    |            | is not counted, as the RTL counts a  | sat_edge): STOPs that show STOPPED   |
|        | was not stated.                            |            | pass only at its last lag.           | one cycle before and one cycle after |
|        |                                            |            |                                      | STATUS shows the clamp of pass 29's  |
|        |                                            |            |                                      | last lag leave BLOCKS 29 with        |
|        |                                            |            |                                      | SATURATED clear and BLOCKS 30 with   |
|        |                                            |            |                                      | SATURATED set. A STOP at the start   |
|        |                                            |            |                                      | of a search's final pass leaves      |
|        |                                            |            |                                      | BLOCKS 1 of 2. Run saturate: STOPs   |
|        |                                            |            |                                      | and framing errors around lag 259 of |
|        |                                            |            |                                      | pass 30 leave BLOCKS 30. The STOP    |
|        |                                            |            |                                      | between the two is item T9.          |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| T4     | "On the bus" was not defined, and no rule  | low        | Section 3.1 defines the term and     | Workload run: 9,503 cycles a block,  |
|        | said when the next block's phase 1 may     |            | states that phase 1 starts no        | as the model's count.                |
|        | read C. One cycle early, its first read    |            | earlier than the inverse transform's |                                      |
|        | meets the inverse transform's last write   |            | last write on the bus.               |                                      |
|        | on C.                                      |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| T5     | A STOP as a block finishes its inverse     | low        | Interface, Section 5.4: a block      | Testbench run back_to_back (case     |
|        | transform left open which block's figures  |            | whose inverse transform is cut short | b1c_delay, two dumps): STOPs from    |
|        | the cycle counts hold.                     |            | writes none of them.                 | three cycles before to two after the |
|        |                                            |            |                                      | cycle from which block 1's counts    |
|        |                                            |            |                                      | show. Those before that cycle keep   |
|        |                                            |            |                                      | block 0's three counts, that cycle   |
|        |                                            |            |                                      | and later ones give block 1's, and   |
|        |                                            |            |                                      | every STOP leaves BLOCKS 1, STOPPED  |
|        |                                            |            |                                      | and the results of the last search   |
|        |                                            |            |                                      | that ended normally.                 |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| T6     | For one butterfly the block figure of      | low        | Section 3.2 gives phase 2 a row of   | Text only; the one-butterfly build   |
|        | 17,911 needs phase 2 at 10 x 512 + 9 *L*,  |            | its own.                             | is not measured by the bench.        |
|        | not the table's pass formula.              |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| T7     | Section 4.3 said the address-map script    | low        | The sentence now lists what the      | Text only.                           |
|        | checks the cycle schedule of a whole       |            | script checks and what it leaves     |                                      |
|        | block, but it does not model the           |            | out.                                 |                                      |
|        | forwarding registers, the block hand-over, |            |                                      |                                      |
|        | the hand-over cycles or a STOP.            |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| T8     | Interface 6.3 said every search that ends  | low        | "other than by a reset" added.       | Testbench run reset: STATUS reads 0  |
|        | sets one of DONE, STOPPED and BLOCK_ERROR, |            |                                      | after a reset in mid-search.         |
|        | which a reset in mid-search contradicts.   |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| T9     | A STOP that shows STOPPED from the cycle   | low        | Release 3.0: the sequencer also      | Testbench run back_to_back, among    |
|        | in which STATUS shows the clamp of an      |            | counts a pass whose done arrives in  | the sign-off runs (stop_pass_end,    |
|        | accumulation pass's last lag: the lag is   |            | the cycle after the halt, the final  | stop_final_pass and stop_inverse_end |
|        | written and SATURATED set, but BLOCKS does |            | pass included, and writes the cycle  | alone): STOPs one cycle before and   |
|        | not count the pass, which was not cut      |            | counts when the inverse transform's  | in the cycle of pass 29's last lag   |
|        | short (Interface, Sections 5.3 and 6.3).   |            | done arrives so (Interface, Sections | leave BLOCKS 29 and 30, at the final |
|        | One cycle later the pass is counted.       |            | 5.4 and 6.3).                        | pass's end BLOCKS 9 and 10 of 10     |
|        |                                            |            |                                      | with STOPPED, and at block 1's       |
|        |                                            |            |                                      | counts block 0's and block 1's       |
|        |                                            |            |                                      | figures. The STOP in that cycle      |
|        |                                            |            |                                      | fails each of the three on release   |
|        |                                            |            |                                      | 2.1's RTL.                           |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+

7 Review of the Change of Release 2.1
=====================================

The change of release 2.1 (Specification, Section 7.6) was worked through
the spare plan before its ECO stage was written. The cases worked were the
lines of the RTL patch, the logic of release 2.0 that they touch, the free
spares nearest to each net that the change joins, the clock leaves and
scan chains of the spare flops, and the timing of the touched paths in
release 2.0. The review read the patch, the RTL of the accumulation, the
register bank and the ring, release 2.0's final netlist, its final DEF
(SHA-256 beginning ``2db54508dd5322cc``), its slow and fast parasitics,
the spare stage's group table and the flop's slow Liberty model, and it
ran the two scripts named in Sections 7.2 and 7.3 on that build. Neither
the ECO stage, nor a synthesis of the patch restricted to the spare
kinds, nor routing, equivalence, sign-off or the testbench on the patched
RTL has been run, so the gate counts below are estimates and every row's
coverage is still to come.

7.1 Logic that the change touches
---------------------------------

The terms of the patch were found in release 2.0's netlist by tracing the
input cones of ``u_accum.saturated``, ``u_regs.status_saturated`` and bits
0, 6, 7 and 8 of ``u_ring.read_value``, and by reading each gate's
function. For example, bit 6 of the read value takes
``u_regs.status_saturated`` through a NOR2B whose other input is
``_18413_``, so ``_18413_`` is the inverted select of STATUS. The nets and
their drivers are listed below, with the centre of each cell in the final
DEF.

=================================== ============================ ============================= ================
Term of the patch                   Release 2.0 net              Driver                        Centre (um)
=================================== ============================ ============================= ================
``stage_valid[5]``, reset and abort ``_17643_``                  AND3 ``_43926_``              514.3, 1608.4
``pass_last_block``                 ``net29983``                 BUF2 ``load_slew29991``       444.2, 1665.1
``noncoherent_total[24]``, inverted ``_18110_``                  NAND2 ``_44393_``             938.4, 1672.7
SATURATED's pulse                   ``u_accum.saturated``        Scan flop                     878.2, 1657.5
Internal reset                      ``_01190_``                  BUF1 ``_27473_``              392.2, 1702.9
CLEAR request, inverted             ``_17610_``                  NAND2 ``_43893_``             360.0, 1563.0
SATURATED's sticky flag             ``u_regs.status_saturated``  Scan flop                     375.6, 1653.8
STATUS read, inverted               ``_18413_``                  OR2 ``_44696_``               276.2, 1650.0
IDENT read                          ``_18445_``                  NOR2B ``_44728_``             269.5, 1642.4
Bit 7 of release 2.0's read data    ``_18545_``                  NAND4 ``_44828_``             268.3, 1691.6
Bit 8 of release 2.0's read data    ``_18560_``                  NAND3 ``_44843_``             278.6, 1665.1
Read value, bit 7                   ``u_ring.read_value[7]``     Scan flop                     279.1, 1608.4
Read value, bit 8                   ``u_ring.read_value[8]``     Scan flop                     302.2, 1650.0
=================================== ============================ ============================= ================

The read data reaches bit 7's flop through the delay cell ``hold36027``
and bit 8's through ``hold36009`` and ``hold36010``. ``net29983`` also
reaches the AOI21 ``_44395_`` beside the carry, at 932.9, 1668.9 um, so
the accumulation's terms meet within 75 um of ``u_accum.saturated``. The
register terms lie between x = 268 and 392 um, about 500 um west of the
accumulation's.

7.2 Spares for each part
------------------------

The change maps onto the spare kinds as below. The reach of a part is the
Manhattan distance from the spare's centre to the nearest pin of each net
that it joins, which bounds the new wire to that net's route apart from
detours. The spares were ranked by ``scripts/spare_reach.py`` on the final
DEF, and the table takes the nearest free spare of each kind. A distance
between two cells, such as the pulse flop's to the AOI21 of group 26, is
taken between the centres that the script prints for ``--cell``.

========================= ================================================ ===================== ======== =====================
Part                      Function on release 2.0's nets                   Spare cells           Group    Reach (um)
========================= ================================================ ===================== ======== =====================
Pulse AND                 ``_17643_`` and ``net29983`` and not ``_18110_`` ``nand2_1``,          35 (A)   49.0, 32.2, 56.3
                                                                           ``nor2_0``
Pulse flop                ``u_accum.power_saturated``                      ``sdff_0``            35 (A)   484 to group 26
Sticky OR and AND-NOT     Not reset, and the pulse or the flag without     ``a21oi_1``,          26       33.1, 41.3
                          CLEAR                                            ``nor2_1``            (logic)
Sticky flag               ``u_regs.status_power_saturated``                ``sdff_0``            26       172 to group 25
                                                                                                 (logic)
Read bit 7                The flag while ``_18413_`` is low, else          ``mux2_0``            25       68.9, 35.3, and 69.2
                          ``_18545_``                                                            (logic)  to ``hold36027``
Read bit 8                ``_18560_`` or ``_18445_``                       ``nor2_0``, ``inv_0`` 25       34.1, 25.0, and 34.5
                                                                                                 (logic)  to ``hold36009``
========================= ================================================ ===================== ======== =====================

The change takes two flops and seven gates: one NAND2, three NOR2, one
AOI21, one MUX2 and one inverter, in three groups. The next groups of each
kind are farther: 34 for the pulse (84.1 um), 25 for the sticky flag
(135.8 um), and 26 for bit 7 (176.2 um) and bit 8 (150.7 um). The single
MUX2 of bit 7 relies on bit 7 of release 2.0's read data being 0 whenever
STATUS is read, which holds because release 2.0's STATUS has no bit 7.
Without that, bit 7 takes an inverter, an AOI21 and another inverter, for
nine gates in all. The pulse flop is loaded at the edge at which
``u_accum.saturated`` is, from the same clock leaf, and the sticky flag at
the edge at which ``u_regs.status_saturated`` is, so the timing of the
Aveiro-ACQ Interface, Section 5.3, holds for both flags. The ranking was
made with the command below.

::

    scripts/spare_reach.py --def final.def --lef sg13g2_stdcell.lef \
        --element pulse_and:nand2:net29983,_17643_ \
        --element pulse_carry:nor2:_18110_ \
        --element pulse:sdff:net29983,_17643_,_18110_ \
        --element sticky:sdff:_17610_,_01190_ \
        --element sticky_or:a21oi:_17610_ \
        --element sticky_reset:nor2:_01190_ \
        --element bit7:mux2:_18545_,_18413_ \
        --element bit8:nor2:_18560_,_18445_ \
        --element bit8_invert:inv:_18560_

7.3 Margins of the touched paths
--------------------------------

The table gives the setup slack at the slow corner and the hold slack at
the fast corner at the pins that the change joins, in release 2.0 before
the change. They were read with ``scripts/pin_margins.tcl`` in OpenSTA on
the final netlist, its parasitics and the macro's constraints. The same
session gives the whole macro +0.242 ns of setup and +0.136 ns of hold,
against sign-off's +0.255 ns and +0.120 ns (run record "Release 2.0: spare
cells"), so the margins below are estimates within about 0.02 ns.

================================= ====================================== ============== ==============
Pin                               Role                                   Setup (ns)     Hold (ns)
================================= ====================================== ============== ==============
``u_accum.saturated`` D           SATURATED's pulse                      +1.644         +0.252
``_44393_`` Y                     Carry, inverted (arrives 8.044 ns)     +1.644         +0.422
``_43926_`` X                     Stage-5 valid, reset and abort         +4.610         +0.346
``load_slew29991`` X              ``pass_last_block``                    +6.479         +0.297
``rebuffer33653`` X               SATURATED's pulse, 140 um from its     +6.677         +0.392
                                  flop on the way to the flag
``u_regs.status_saturated`` D     SATURATED's flag                       +5.153         +0.266
``_43893_`` Y                     CLEAR request, inverted                +4.519         +0.425
``_27473_`` X                     Internal reset                         +4.180         +0.722
``_44696_`` X                     STATUS read, inverted                  +1.585         +1.069
``_44728_`` Y                     IDENT read                             +3.517         +0.861
``u_ring.read_value[7]`` D        Read bit 7                             +2.752         +0.435
``u_ring.read_value[8]`` D        Read bit 8                             +1.645         +0.663
================================= ====================================== ============== ==============

7.4 Findings
------------

The cases above gave the findings below. Rows of severity "none" are cases
that showed no fault and are listed because a metal fix must account for
them. The entries "Not yet run" stand as the review wrote them, and
Section 7.5 gives what the ECO run showed for each.

+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| Item   | Failing case                               | Severity   | Fix, or reason for none              | Covered by                           |
+========+============================================+============+======================================+======================================+
| E2     | STATUS[6] SATURATED shows that a lag's sum | medium     | STATUS[7] POWER_SATURATED, sticky,   | Not yet run: testbench cases of a    |
|        | clamped, not which sum. A clamp of the     |            | set by a written lag whose           | clamp of the non-coherent sum alone  |
|        | coherent sum asks for fewer blocks per     |            | non-coherent sum clamped, with       | and of the coherent sum alone, the   |
|        | dump and one of the non-coherent sum for   |            | SATURATED's timing and CLEAR rules,  | noise run, a CLEAR at the edge of a  |
|        | fewer dumps, so software cannot choose its |            | and IDENT[15:8] REVISION, 0x01 in    | clamp, a STOP in a clamping pass,    |
|        | next search from the flag, and it cannot   |            | release 2.1 (Aveiro-ACQ Interface,   | four copies of which one clamps,     |
|        | tell a metal revision of the macro from    |            | Sections 5.3 and 5.5). Made in metal | IDENT in every copy, and the mutants |
|        | its base.                                  |            | on release 2.0's layout with the     | of the patched lines.                |
|        |                                            |            | spares of Section 7.2.               |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| F1     | Six terms of the patch have no named net   | medium     | The stage joins the existing nets    | Not yet run: the ECO stage and its   |
|        | in release 2.0's netlist: the carry of     |            | that equal these terms (Section      | equivalence check.                   |
|        | stage 5's 25-bit sum, the stage-5 valid    |            | 7.1), found by proof and not by      |                                      |
|        | with reset and abort, the internal reset,  |            | name, and the equivalence check      |                                      |
|        | the CLEAR request and the STATUS and IDENT |            | holds the result to the patched RTL. |                                      |
|        | read selects. A mapping that joins only    |            | With them the change takes seven     |                                      |
|        | named nets must rebuild the carry (a       |            | gates.                               |                                      |
|        | 25-bit adder, which no group holds) and    |            |                                      |                                      |
|        | decode addresses 0x08 and 0x0E again from  |            |                                      |                                      |
|        | the ring's stage-1 registers, which sit in |            |                                      |                                      |
|        | the band about 700 um away.                |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| F2     | Each spare group holds one flop, so the    | medium     | None needed. The net carries a       | Not yet run: sign-off timing and     |
|        | pulse flop and the sticky flag take two    |            | registered pulse with a whole cycle. | electrical groups of the ECO run.    |
|        | groups: 35 at the accumulator's carry and  |            | At about 0.065 pF (0.11 fF/um, as on |                                      |
|        | 26 at the status registers. The pulse then |            | the route of SATURATED's pulse) the  |                                      |
|        | crosses about 485 um, from x = 892 um to x |            | flop's slow Liberty table gives a    |                                      |
|        | = 405 um.                                  |            | slew of about 0.42 ns against the    |                                      |
|        |                                            |            | 1.0 ns limit. Release 2.0 routes     |                                      |
|        |                                            |            | SATURATED's pulse over the same span |                                      |
|        |                                            |            | with 6.677 ns of setup slack. A      |                                      |
|        |                                            |            | spare BUF2 of group 32 or 33 (x =    |                                      |
|        |                                            |            | 735 um) is the repeater if a run     |                                      |
|        |                                            |            | shows one is needed.                 |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| F3     | Bits 7 and 8 of the read value keep their  | medium     | The new gates take the outputs of    | Not yet run: hold at the fast corner |
|        | hold margin (0.435 and 0.663 ns at the     |            | ``_44828_`` and ``_44843_`` and      | in the ECO run.                      |
|        | fast corner) through delay cells in front  |            | drive the first delay cell           |                                      |
|        | of their flops. A gate joined between      |            | (``hold36027``, ``hold36009``), so   |                                      |
|        | those cells and the flop leaves the new    |            | every new path to the two flops      |                                      |
|        | paths from the sticky flag and the IDENT   |            | passes the delay cells that release  |                                      |
|        | select with none, and the fix cannot add a |            | 2.0 placed.                          |                                      |
|        | delay cell.                                |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| F4     | The two used flops keep their spare names  | low        | The used-spare list gives the RTL    | Not yet run: the equivalence group   |
|        | (``spare_g35_sdff_0``,                     |            | register that each spare flop takes, | of the ECO run.                      |
|        | ``spare_g26_sdff_0``), while the patched   |            | and the equivalence set-up maps the  |                                      |
|        | RTL names ``u_accum.power_saturated`` and  |            | two by it.                           |                                      |
|        | ``u_regs.status_power_saturated``.         |            |                                      |                                      |
|        | Registers matched by name leave both       |            |                                      |                                      |
|        | unmatched.                                 |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| F5     | A spare flop's ``Q`` already drives the    | low        | For each spare in the used-spare     | Not yet run: the floorplan check's   |
|        | next scan data pin, so the open-output     |            | list, the floorplan check requires   | used-spare items and their failing   |
|        | check cannot tell a used flop from an      |            | every input off the spare tie nets   | case.                                |
|        | unused one, and only ``D`` leaving its tie |            | and a load other than the chain on   |                                      |
|        | net shows the use.                         |            | the output. A used spare missing     |                                      |
|        |                                            |            | from the list fails it.              |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| F6     | Seven tie nets are cut:                    | low        | Each cut net is routed again as a    | Not yet run: floorplan check's       |
|        | ``spare_g35_low_3`` (flop ``D`` and NOR2), |            | touched net (finding P2). Every      | tie-net items and LVS of the ECO     |
|        | ``spare_g35_low_0`` (NAND2),               |            | input of each used gate is used, so  | run.                                 |
|        | ``spare_g26_low_3`` (flop ``D``),          |            | no used gate keeps a tied input.     |                                      |
|        | ``spare_g26_low_2`` (AOI21),               |            | ``RESET_B`` of both flops stays on   |                                      |
|        | ``spare_g26_low_0`` (NOR2),                |            | its group's tie-high net.            |                                      |
|        | ``spare_g25_low_4`` (MUX2 and inverter)    |            |                                      |                                      |
|        | and ``spare_g25_low_3`` (NOR2). Four to    |            |                                      |                                      |
|        | seven inputs of other spares stay on each. |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| F7     | Clock tree. The pulse flop hangs on        | none       | No sink or leaf is added and no      | Not yet run: clock check at every    |
|        | ``clock_tree_free_4_220``, the leaf of     |            | clock pin load changes, so insertion | corner, within 0.02 ns of release    |
|        | ``u_accum.saturated`` (four sinks), and    |            | and skew move only by the coupling   | 2.0.                                 |
|        | the sticky flag on                         |            | of new routes. The two pulses launch |                                      |
|        | ``clock_tree_free_4_168``, a leaf of its   |            | from one leaf, as the flags' common  |                                      |
|        | own.                                       |            | timing asks.                         |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| F8     | Scan. The pulse flop is flop 637 of chain  | none       | Scan data and scan enable stay as    | Not yet run: scan flush in one copy  |
|        | 6, between the spare flop of group 34 and  |            | wired, and shift does not read       | and in four.                         |
|        | ``u_accum.saturated``. The sticky flag is  |            | ``D``, so the chains keep 683 and    |                                      |
|        | flop 582 of chain 3.                       |            | 684 flops and their order.           |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| F9     | Timing. The latest input is the            | none       | The touched paths keep more than 1   | Not yet run: sign-off timing of the  |
|        | accumulator's carry (8.044 ns at the slow  |            | ns against the +0.15 ns goal. The    | ECO run.                             |
|        | corner, 1.644 ns of slack to               |            | extra load on ``_18110_`` is         |                                      |
|        | ``u_accum.saturated``), and the least      |            | expected to slow SATURATED's path by |                                      |
|        | margin on the read path is bit 8's 1.645   |            | a few tens of ps.                    |                                      |
|        | ns. One or two gates add about 0.1 to 0.3  |            |                                      |                                      |
|        | ns each.                                   |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| F10    | The 485 um pulse route ends on gate inputs | low        | Antennas are fixed by the router's   | Not yet run: the strict antenna      |
|        | of group 26, and no diode can be added.    |            | layer changes.                       | check of the ECO run.                |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| F11    | Power. Release 2.0 draws 46.13 mW against  | low        | None needed. The two spare flops are | Not yet run: sign-off power of the   |
|        | the 46.2 mW that the ECO run may not       |            | clocked already. The pulse and the   | ECO run.                             |
|        | exceed.                                    |            | flag switch only on a clamp or       |                                      |
|        |                                            |            | CLEAR, and the read-path gates only  |                                      |
|        |                                            |            | on register reads.                   |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
| F12    | Capacity. Group 25 gives up its one MUX2,  | low        | A later fix at the status registers  | ECO run record: spare capacity left  |
|        | and groups 26 and 35 their one flop.       |            | takes its flop from group 25 (136    | by group and region.                 |
|        | Channel A keeps 9 of its 10 spare flops    |            | um) or 23 (173 um).                  |                                      |
|        | and the logic column 29 of 30.             |            |                                      |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+

7.5 Outcome of the ECO run
--------------------------

The ECO stage and the release run of release 2.1 answered the findings as
below (run record "Metal-only ECO: power saturation flag and revision").
The stage did not follow the review's mapping in every part. It chose its
spares by placing each gate at the middle of the nets that it joins, which
put the pulse flop in group 31 of channel A, about midway between the
accumulator and the register bank, rather than in group 35 beside the
accumulator. It built bit 7 as an AOI21 and an inverter, because it does
not use the don't-care on which the single MUX2 rests, so the change took
eight gates in four groups. The slacks of the touched paths were read in
OpenSTA on the final netlists and parasitics of release 2.0 and 2.1, as in
Section 7.3.

====== =====================================================================
Item   Outcome
====== =====================================================================
E2     Both benches pass on the patched copy with every case that the row
       names, and 45 of 45 mutants of the patch's lines are caught
F1     The stage found the six terms by proof, no adder or decode was
       rebuilt, and sign-off's equiv and rtl groups pass
F2     The pulse net runs from group 31 (x = 570 um) to group 26 (x = 401
       um). The electrical group passes with no slew over the limit, and the
       pulse flop's data has 1.164 ns of setup slack, so no repeater was
       needed
F3     Not followed: the new term joins behind the delay cells, which stay in
       front of the old data. Hold at the fast corner is +0.314 ns at bit 7
       and +0.523 ns at bit 8 (release 2.0: +0.435 and +0.663 ns), and the
       slack group passes hold at every corner and mode
F4     The rtl group paired both spare flops with the RTL's registers
       without a list, and equiv compares them by their spare names in the
       release's netlist with the patch
F5     The floorplan check's used-spare items pass on the release run, and
       an unlisted used spare fails them in ``make test-check-used-spares``
F6     Eight tie nets were cut and routed again. The tie-net items and LVS
       pass
F7     No sink or leaf was added, and the clock check reads release 2.0's
       insertion and skew at every corner within a picosecond
F8     Both flops keep their places in the chains, which the flush passes in
       one copy and in four
F9     Setup +0.255 ns at the slow corner as in release 2.0, and SATURATED's
       flop lost 0.012 ns to the carry's extra load (+1.632 ns)
F10    The strict antenna check passes with no diode and no cell added
F11    46.13 mW, 0.001 mW over release 2.0
F12    Section 8 of the run record gives the spares left by region and kind
====== =====================================================================
