Transform time
==============

With two butterflies the engine now issues the ten stages of a transform
back to back. Each stage ends with the eight slots whose results the first
eight slots of the next stage read, and those eight take their words from
the engine's pipeline instead of the buffer. The input transform starts in
the cycle in which the replica transform issues its last read. The three
transforms of a block take 7,698 cycles against the 7,700 that the
specification gives, where they took 7,923. The product pass is counted
beside them, in a register of its own. The schedule is given in the
Aveiro-ACQ Specification, Sections 3.1, 3.2 and 4.3.

1. Cause
--------

Before this change every stage waited until the stage before it had its last
write on the bus, so each stage cost 256 + *L* cycles (*L* = 8), and each
pass started one cycle after the pass before it reported done. The workload
run of the bench read TRANSFORM_CYCLES 8,444, which counted phases 2 to 5,
product pass included. The three transforms took 3 x 2,641 = 7,923 cycles.
The recorded reason was that the specification's figure needs *L* below one
cycle if the next stage reads every input from the buffer.

That reason does not hold for constant-geometry stages. Forward slot *m*
writes words 2\ *m* and 2\ *m* + 1, and slot *m* + 128 writes words
2\ *m* + 256 and 2\ *m* + 257, which are all that slots 2\ *m* and 2\ *m* + 1
of the next stage read. The inverse stages are the mirror. Only the reads of
the next stage's first *L* slots would meet the last *L* writes on the two
single-port macros, and each cycle's own accesses are free of conflict in
any order of the slots.

2. Fix
------

Each stage ends with four pairs of slots (its tail) and the next one starts
with the eight slots that they feed (its head). Head and tail sets alternate
with the stage parity, so that a stage's head and tail never share a slot.
The order of the other 240 slots is a plain count that skips both sets. A
head slot issues no read. Its words come from the tail's results, which wait
3 to 5 cycles behind the write data register in three 128-bit registers and
one 64-bit register. The tail's writes still reach the buffer with no read
against them. The slot's index, its buffers, its read swap and its unity
twiddle flag now travel with each slot down the pipeline, because one
stage's slots are still in flight when the next one issues.

The sequencer starts the input transform in the engine's new
``reads_done`` cycle of the replica transform, since the two use other
buffers, and the engine then drops the end marks of the replica transform so
that only the input transform reports done. The product pass and the
inverse transform still start when the pass before them reports done, because
they read what it wrote. TRANSFORM_CYCLES now counts the three transforms,
and the new register PRODUCT_CYCLES (0x11) the product pass, as given in the
Aveiro-ACQ Interface, Section 5.4. With one butterfly every stage still
drains, and only the linked start of the input transform applies.

The address-map script follows the new order. It checks every butterfly of
both transforms in issue order, lays out a block cycle by cycle, and checks
each head slot's forwarded words against the words its butterflies need.
Each of its six broken maps and orders makes it fail, among them the natural
slot order (``forwarded words (496, 498), slot 0 needs (0, 256)``) and heads
that read the buffer (``forward stage 1 reads C point 0 in cycle 1280,
written in cycle 1280``). The engine unit bench runs the two forward passes
linked, checks both buffers and the pass lengths (2,560 cycles to the last
read, 2,569 to done), and failed on a forwarding register taken one cycle
late (77 errors).

3. Attempts
-----------

Three versions of the engine were built, and the third was corrected once
after its mutants run (a3b, Section 4). All give the same cycle counts and
results, and they differ only in registers.

======= ======== ===========================================================
Attempt Commit   Engine
======= ======== ===========================================================
a1      0b8902a  Linked stages as above, each slot's index carried to its
                 write
a2      a8e6947  As a1, with the write address taken from a count of writes
                 and the stage parity
a3      13984eb  As a1, with the forwarding registers on a clock gate that
                 opens only while head slots are in the pipeline (11 cycles
                 of each 256)
a3b     448e34f  As a3, with PRODUCT_CYCLES written as the inverse
                 transform ends, as the interface gives (Section 4)
======= ======== ===========================================================

Each attempt was judged by the bench and then by synthesis and placement
with the project's flow on four threads, in a build folder of its own. The
bench figures before and after are listed below. Before is commit e6b5ab0,
built and run the same way, and after is each of a1 to a3b, which print the
same lines.

=========================================  ================  ================
Figure (workload run)                      e6b5ab0           a1 to a3b
=========================================  ================  ================
FIGURE block_cycles                        9,728             9,503
Three transforms                           7,923 (computed)  7,698
FIGURE transform_cycles                    8,444 (phases     7,698
                                           2 to 5)
FIGURE product_cycles                      n/a               521
Bench runs passing                         12 of 12          12 of 12
=========================================  ================  ================

The workload run of a3b printed::

    bench: marked beats 9503 and 9503 cycles apart, BLOCK_CYCLES 9503, TRANSFORM_CYCLES 7698, PRODUCT_CYCLES 521
    FIGURE block_cycles 9503
    FIGURE transform_cycles 7698
    FIGURE product_cycles 521
    BENCH PASS

The figures of synthesis and placement are listed below. The baseline is
commit e6b5ab0 placed the same way. Placed cells leave out the eight SRAMs.
The routing estimate is global placement's share of the routing target at
its busiest 1% and 5% of the die.

=====================================  ==============  ==============  ==============  ==============  ==============
Figure                                 e6b5ab0         a1              a2              a3              a3b
=====================================  ==============  ==============  ==============  ==============  ==============
Cells after synthesis                  35,609          37,363          36,592          36,572          37,408
Registers after synthesis              4,822           5,389           5,327           5,389           5,389
Area after synthesis (um2)             1,382,078       1,417,868       1,411,828       1,413,376       1,418,707
Placed cells                           40,553          41,709          42,129          41,938          41,673
Area after placement (um2)             1,485,675       1,525,450       1,526,566       1,527,238       1,525,634
Utilization after placement            60.7%           60.8%           61.1%           61.1%           60.8%
Worst setup slack, ideal clocks (ns)   +0.64           +0.71           +0.62           +0.77           +0.81
Total negative slack (ns)              0.00            0.00            0.00            0.00            0.00
Hold before repair (ns)                -0.713          -0.720          -0.716          -0.714          -0.717
Routing estimate, top 1%               1.123           1.253           1.292           1.206           1.215
Routing estimate, top 5% (H / V)       0.931 / 0.880   0.922 / 0.905   0.953 / 0.944   0.938 / 0.907   0.906 / 0.917
Wire estimate (m)                      2.272           2.365           2.447           2.468           2.383
=====================================  ==============  ==============  ==============  ==============  ==============

The floorplan sizes the die from the synthesized area at 56% starting
utilization, so the added cells grow the outline. a1 placed on a die of
1,312.32 x 1,969.38 um and a3b on one of 1,312.80 x 1,969.38 um
(2,585,402 um2), where e6b5ab0 gives 1,295.52 x 1,946.70 um (2,521,988 um2).
The outline frozen with the RTL holds the die to 2,523,000 um2, and later
changes must fit inside it. a3b was therefore also placed in the frozen
outline (run transform fit), with the starting utilization set to
57.49% in a copy of the settings outside the repository so that the
floorplan gives the frozen die. The figures are listed below.

====================================  ===================  ===================
Figure                                a3b, own outline     a3b, frozen outline
====================================  ===================  ===================
Die (um)                              1,312.80 x 1,969.38  1,295.52 x 1,946.70
Starting utilization                  56.0%                57.4%
Placed cells                          41,673               41,583
Area after placement (um2)            1,525,634            1,524,485
Utilization after placement           60.8%                62.3%
Worst setup slack, ideal clocks (ns)  +0.81                +0.73
Hold before repair (ns)               -0.717               -0.715
Routing estimate, top 1%              1.215                1.217
Routing estimate, top 5% (H / V)      0.906 / 0.917        0.921 / 0.911
Wire estimate (m)                     2.383                2.369
====================================  ===================  ===================

In the frozen outline the project floorplan check fails one item and passes
the others::

    FAIL  utilization at start      57.38% (37408 cells and macros, 1418894 um2 over 2472731 um2)

The linked stages therefore meet the transform figure at the cost of either
the frozen outline or the 56% starting utilization that the specification
sets. The forwarding registers alone hold about 22,000 um2 of the 36,629 um2
that synthesis adds, and no version with less storage meets 7,700, since
every stage boundary that drains costs *L* cycles and the three transforms
have 2 cycles to spare.

The worst setup endpoints of every attempt are the table port's read data,
the butterflies' multipliers and the wipe-off, as before the change. No path
through the slot order, the forwarding registers or the address multiplexers
is among the worst 20. The clock tree of a3 was built once to see the fifth
clock gate in it. Its report gives::

    [INFO CTS-0901]  Latency 1850.2 - 2123.9 ps, skew 273.7 ps, largest slew at a register 57.1 ps, wire 127635 um

The same stage on e6b5ab0 gave latencies of 2,861 to 3,092 ps and a skew
of 231 ps. These are the tree builder's figures before repair, and the
project's clock check was not run on either.

4. Sign-off groups
------------------

The groups bench, coverage and mutants of ``signoff run`` were run on a3b
(commit 448e34f), each with an output folder of its own. The first mutants
run, on a3 with the comment change of commit a4f9831, kept two survivors of
the new code: bit 7 of ``product_timer`` stuck at 0 (mutant 94) and the
product pass's end mark stuck at 1 in the store of PRODUCT_CYCLES (mutant
99). The workload run now checks PRODUCT_CYCLES against the product pass
of 521 cycles and BLOCK_CYCLES against phase 1 (1,284 cycles) plus both
counts, and PRODUCT_CYCLES is written as the inverse transform ends, as the
Aveiro-ACQ Interface, Section 5.4, gives for all three counts. A product
timer started at 1 instead of 0 fails the new checks with
``PRODUCT_CYCLES 522, the product pass takes 521``. The results are listed
below beside those of the runs acq.cov3 and acq.mut2 (run record "Coverage
and mutants of the macro testbench").

=======================  ==================  ==========================
Group                    Before              a3b
=======================  ==================  ==========================
Bench, 12 runs           12 pass (e6b5ab0)   15 of 15 items pass
Coverage, lines          1,315 of 1,315      1,368 of 1,368
Coverage, branches       585 of 587          614 of 616
Mutants, all modules     28 of 30 (bar 26)   28 of 30
Mutants, control logic   19 of 20 (bar 14)   19 of 20
=======================  ==================  ==========================

The survivors are 22, 29 and 92, as before, with no new one. The two
branches left are those of acq.cov3, in ``acq_peak.sv`` line 37 and
``acq_replica.sv`` line 201. The bench group of the four-copy top, whose
bench now probes address 0x12 as an unlisted one, passed 15 of 15 items on
a3b. The groups design of both levels, and the early run on a3b's placed
DEF (exceptions, constrained, sdc), pass. The equivalence checker proved
a3b's placed netlist equal to the RTL in 50 s (``make eqcheck-place``)::

    No difference was found.

All twelve unit benches, the model tests, the case check and the
address-map script pass. The macro's bench group printed::

    PASS  bench        15 of 15 items passed, 47 s
    figures: bench_block_cycles=9503 bench_transform_cycles=7698 bench_product_cycles=521

5. Choice
---------

a3, in its form a3b, is kept. The attempts differ by fewer cells than the
flow's own spread. a3b changes only the product timer of a3, 22 registers
that are the same in both, yet it synthesizes to 836 more cells and places
265 fewer. a2 has 62 registers fewer than a1, synthesizes 771 cells below
it and places 420 above it. A placement of one netlist repeats exactly, also
on three threads, so the spread comes from synthesis and placement of
slightly different netlists. The register count is the firm figure, and it
is the same for a1 and a3. Within that spread a3 and a3b placed with the
best setup slack (+0.77 and +0.81 ns) and a busiest 1% of the routing
estimate below a1's and a2's. a2's saving of 62 registers did not show at
placement. The clock gate of a3 stops 448 registers in all but 11 cycles of
each stage, which no figure above measures.

Against the baseline, a3b adds 567 registers, most of them the forwarding
registers and the slot attributes that travel down the pipeline, and
1,799 cells after synthesis (5.1%) and 1,120 after placement (2.8%). The
main build's placement of the frozen RTL (``build/acq/3_place.log``) read
40,563 placed cells and +0.71 ns when this work began and 41,686 cells and
+0.65 ns after the main build was run again during it, so the baseline above
was placed in a folder of its own.

6. Not run or open
------------------

- The macro with a3b was not routed, so routed timing, the clock check,
  equivalence of the routed netlist, gate-level simulation and the four-copy
  top's views were not run on it. The clock tree was built once and not
  checked.
- The RTL change comes after the RTL freeze, so it needs the freeze lifted
  or an ECO before it can land.
- With the flow's own outline rule the die grows to 2,585,402 um2, past the
  frozen outline's 2,523,000 um2. In the frozen outline the starting
  utilization is 57.4% against the specification's 56%, and the project
  floorplan check fails on it (Section 3). One of the two has to give.
- The three transforms leave 2 cycles to the specification's figure. Each
  cycle added to *L* adds two, and the forwarding registers fit *L* = 8
  alone.
- The new schedule has not had a design review of its own.
- One butterfly was run in the engine unit bench only (24 of 24 pass, pass
  lengths 5,201 and 5,192 to the last read of a linked pass). It was not
  synthesized or placed again.
