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
case of item T3 on release 2.0's RTL.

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
|        |                                            |            |                                      | pass 30 leave BLOCKS 30. A STOP      |
|        |                                            |            |                                      | between the two fails (item T9).     |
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
|        |                                            |            |                                      | show. Those up to that cycle keep    |
|        |                                            |            |                                      | block 0's three counts, later ones   |
|        |                                            |            |                                      | give block 1's, and every STOP       |
|        |                                            |            |                                      | leaves BLOCKS 1, STOPPED and the     |
|        |                                            |            |                                      | results of the last search that      |
|        |                                            |            |                                      | ended normally.                      |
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
| T9     | A STOP that shows STOPPED from the cycle   | low        | None in release 2.0. The sequencer   | Testbench run stop_pass_end (make    |
|        | in which STATUS shows the clamp of an      |            | leaves the state in which it counts  | stop-pass-end) fails: STATUS         |
|        | accumulation pass's last lag: the lag is   |            | a pass at the STOP, one cycle before | 001d0060, expected 001e0060. It is   |
|        | written and SATURATED set, but BLOCKS does |            | the pass's done arrives. Counting    | not among the sign-off runs, which   |
|        | not count the pass, which was not cut      |            | also a done that arrives with the    | would fail with it. Run back_to_back |
|        | short (Interface, Sections 5.3 and 6.3).   |            | abort, one term in acq_seq, passed   | checks the cycles on either side.    |
|        | One cycle later the pass is counted.       |            | stop_pass_end and the twelve         |                                      |
|        |                                            |            | sign-off runs on a copy of the RTL.  |                                      |
|        |                                            |            | Interface, Section 8 could instead   |                                      |
|        |                                            |            | make that cycle free.                |                                      |
+--------+--------------------------------------------+------------+--------------------------------------+--------------------------------------+
