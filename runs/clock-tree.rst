Clock tree of fixed depth
=========================

The macro's clock tree is built by the flow's own script
(``flow/clock_tree.tcl``, called from ``flow/cts.tcl``) instead of the tree
builder. The trunk runs from the ``clk`` pin to the root in the middle of
the logic column as before. Below the root the sinks fall into groups: one
for each clock gate's registers, one for the registers without a gate and
one for the eight SRAM clock pins. Each group has its gate, or a single
buffer standing in for one, then a delay cell and a head at the middle of
its sinks, and four levels that split the sinks in equal parts across the
longer side of their bounding box. A leaf drives at most eight registers
or one SRAM pin. Every sink therefore sits exactly 11 cells below ``clk``,
whatever the netlist. The delay cells and then the leaves are sized from
global routes, each the weakest that keeps its sinks within the latest
arrival and its loads' slew within 0.25 ns. A node that falls on an SRAM
moves to the SRAM's edge on the side of most of its loads.

``scan_en`` gets a tree of the same shape behind a delay cell at its pin,
in place of the buffers that repair put on it.

1. Cause
--------

The tree builder balanced the SRAM clock pins and the gated branches
against the free registers by chains of buffers, and its depth followed the
netlist. Trees built with the same settings on the same floorplan, figures
from the tree builder's own report, are listed below.

=====================================  ======  ===================  ==========
Netlist and settings                   Levels  Latency (ns)         Skew (ns)
=====================================  ======  ===================  ==========
Frozen RTL, skew bound 0.25 ns         13-23   1.660 to 1.930       0.271
Launch fix, skew bound 0.25 ns         31-43   2.861 to 3.092       0.231
Launch fix, skew bound 0.25 ns, no     25-31   2.729 to 2.819       0.090
timing
=====================================  ======  ===================  ==========

One flop less doubled the depth, and a one-gate change could rebuild the
tree past the insertion limit of 2.7 ns.

2. Structure found on the way
-----------------------------

The first form of the script placed every node at the centroid of its
sinks and legalized it. In the channels between the SRAMs the rows were
full, so 76 of 1,510 tree cells moved more than 50 um, some across an SRAM,
and their nets detoured round it. Nodes on an SRAM now move to its edge
first, which left 10 cells over 50 um (mean displacement 4.6 um, was 9.1).

Delays estimated from placement missed those detours by up to 1 ns, so a
balance on them put weak cells on long nets. The balance therefore reads
global routes. Balancing the middle levels as well gave weak cells on the
longest nets and was dropped. Cuts moved to the widest gap between sinks
made the spread worse (0.82 ns against 0.34 ns at global route) and were
dropped too.

Without the placement regions of the floorplan record, the linked
transform stages' netlist failed global routing in the clock tree stage
(GRT-0116, 1,119 nets across the band between ``u_wb0_lo`` and
``u_wb1_hi`` with 686 tracks). With them, the tree's global-route spread
was 0.175 ns (1.836 to 2.011 ns at the slow corner, late derate).

3. Results
----------

The clock check of the routed macro, on extracted wires, gave the figures
below for the current RTL (run closure-first, commit 6687e95: the linked
transform stages and the launch fix) and for the RTL of the first freeze
(commit 88271a7), built with the same flow by ``scripts/tree_compare.sh``,
which passed.

======  ===========  ===========  ===============  ===============
Corner  Levels       Levels       Insertion (ns)   Skew (ns)
        current      frozen       current/frozen   current/frozen
======  ===========  ===========  ===============  ===============
slow    11 (5,397)   11 (4,831)   2.161 / 2.243    0.267 / 0.331
typ     11 (5,397)   11 (4,831)   1.366 / 1.427    0.155 / 0.217
fast    11 (5,397)   11 (4,831)   0.901 / 0.951    0.089 / 0.143
======  ===========  ===========  ===============  ===============

Insertion and skew differ by 0.082 ns at most, against the 0.1 ns allowed,
and every sink of both netlists sits 11 cells below ``clk``. The clock
check's levels item fails, as its test shows (``make test-check-clock``, 8
of 8 passed on closure-first), on a copy of the layout with one register's
clock pin moved from its leaf to the net above it. The stock tree
on route-third e gave 2.178 ns and 0.420 ns at the slow corner.

The insertion delay is less steady than the depth. Two builds of the same
netlist that differed only in the names of the tree's nets and in the scan
enable tree's head gave 1.864 ns and 2.161 ns at the slow corner, with skew
of 0.256 and 0.267 ns, since the global routes that size the delay cells
and leaves change with the order of the nets. The depth stayed at 11.

``scan_en``, timed in the shift mode with its case analysis released, now
meets hold at every corner, where the stock repair tree missed by 0.020 ns
at the fast corner (figures in the record of run closure-first).

4. Not done
-----------

The delay cells are the kit's ``dlygate4sd`` cells, whose delay varies more
with the corner than a buffer's. The trunk stays on Metal4. Useful skew is
not used. The sizing of the delay cells and leaves is repeatable for a
given netlist and order of nets, but not across orders (Section 3).
