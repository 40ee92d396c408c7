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

Three versions of the engine were built. All three give the same cycle
counts and results, and they differ only in registers.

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
======= ======== ===========================================================

Each attempt was judged by the bench and then by synthesis and placement
with the project's flow on four threads, in a build folder of its own. The
bench figures before and after are listed below. Before is commit e6b5ab0,
after is each of a1, a2 and a3, which print the same lines.

=========================================  ================  ================
Figure (workload run)                      e6b5ab0           a1, a2, a3
=========================================  ================  ================
FIGURE block_cycles                        9,728             9,503
Three transforms                           7,923 (computed)  7,698
FIGURE transform_cycles                    8,444 (phases     7,698
                                           2 to 5)
FIGURE product_cycles                      n/a               521
Bench runs passing                         12 of 12          12 of 12
=========================================  ================  ================

The workload run of a3 printed::

    bench: marked beats 9503 and 9503 cycles apart, BLOCK_CYCLES 9503, TRANSFORM_CYCLES 7698, PRODUCT_CYCLES 521
    FIGURE block_cycles 9503
    FIGURE transform_cycles 7698
    FIGURE product_cycles 521
    BENCH PASS

The figures of synthesis and placement are listed below. The baseline is
commit e6b5ab0 placed the same way. Placed cells leave out the eight SRAMs.
The routing estimate is global placement's share of the routing target at
its busiest 1% and 5% of the die.

=====================================  ==============  ==============  ==============  ==============
Figure                                 e6b5ab0         a1              a2              a3
=====================================  ==============  ==============  ==============  ==============
Cells after synthesis                  35,609          37,363          36,592          36,572
Registers after synthesis              4,822           5,389           5,327           5,389
Area after synthesis (um2)             1,382,078       1,417,868       1,411,828       1,413,376
Placed cells                           40,553          41,709          42,129          41,938
Area after placement (um2)             1,485,675       1,525,450       1,526,566       1,527,238
Utilization after placement            60.7%           60.8%           61.1%           61.1%
Worst setup slack, ideal clocks (ns)   +0.64           +0.71           +0.62           +0.77
Total negative slack (ns)              0.00            0.00            0.00            0.00
Hold before repair (ns)                -0.713          -0.720          -0.716          -0.714
Routing estimate, top 1%               1.123           1.253           1.292           1.206
Routing estimate, top 5% (H / V)       0.931 / 0.880   0.922 / 0.905   0.953 / 0.944   0.938 / 0.907
Wire estimate (m)                      2.272           2.365           2.447           2.468
=====================================  ==============  ==============  ==============  ==============

The worst setup endpoints of every attempt are the table port's read data,
the butterflies' multipliers and the wipe-off, as before the change. No path
through the slot order, the forwarding registers or the address multiplexers
is among the worst 20. The clock tree of a3 was built once to see the fifth
clock gate in it. Its report gives::

    [INFO CTS-0901]  Latency 1850.2 - 2123.9 ps, skew 273.7 ps, largest slew at a register 57.1 ps, wire 127635 um

The same stage on e6b5ab0 gave latencies of 2,861 to 3,092 ps and a skew
of 231 ps. These are the tree builder's figures before repair, and the
project's clock check was not run on either.

4. Choice
---------

a3 is kept. Its synthesized netlist is 791 cells smaller than a1's, and at
placement it has the best setup slack and the lowest busiest 1% of the
routing estimate of the three. It places 229 cells more than a1 (0.5%),
less than the spread seen between netlists of nearly the same size (a2
synthesizes 771 cells below a1 and places 420 above it). A placement of the
same netlist repeats exactly, also on three threads, so that spread comes
from the netlist alone. The clock gate also stops 448 registers in all but
11 cycles of each stage, which no figure above measures.

Against the baseline, a3 adds 963 cells after synthesis (2.7%) and 1,385
after placement (3.4%), most of them the 567 registers of the forwarding
path and the pipelined slot attributes. The main build's placement of the
frozen RTL (``build/acq/3_place.log``) read 40,563 placed cells and +0.71 ns
when this work began and 41,686 cells and +0.65 ns after the main build was
run again during it, so the baseline above was placed in a folder of its
own.

5. Not run or open
------------------

- The macro with a3 was not routed, so routed timing, the clock check,
  equivalence, gate-level simulation and the four-copy top's views were not
  run on it. The clock tree was built once and not checked.
- The RTL change comes after the RTL freeze, so it needs the freeze lifted
  or an ECO before it can land.
- The three transforms leave 2 cycles to the specification's figure. Each
  cycle added to *L* adds two, and the forwarding registers fit *L* = 8
  alone.
- The new schedule has not had a design review of its own.
- One butterfly was run in the engine unit bench only (24 of 24 pass, pass
  lengths 5,201 and 5,192 to the last read of a linked pass). It was not
  synthesized or placed again.
