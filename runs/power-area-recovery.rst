Power and area recovery
=======================

Release 1.0 signed off both levels with 53,332 placed standard cells in the
macro, against the requirements' estimate of about 33,000, and 54.72 mW at
the typical corner on the workload run. This record follows the layout and
synthesis changes that took back what the ties, the repairs, the clock tree
and the enable multiplexers cost, each at its cause, to release 1.1: 40,678
cells and 45.20 mW, with every target of the specification held and both
levels signed off (run record "Release 1.1").

The RTL did not change. Clock gating came from synthesis, so the RTL freeze
declared at commit 6ca55b8 stands. The bench and its cases were locked for
this job and did not change either.

1. Runs
-------

Every run below built the macro from synthesis to GDS with ``make final``
(the test top with ``make views quad`` where named) on eight threads, and
was judged by sign-off's power, slack, electrical and clocks groups
(``signoff run signoff/acq.toml --only power,slack,electrical,clocks`` on a
frozen copy of the build) and by the project's clock check. Runs recovery-1
to recovery-6 and recovery-8 were builds of the working tree between
commits 8d6d1e1 and 8609e49 and between 8609e49 and 620e4dd, with the
changes named; their flow states were not committed one by one. The
release 1.0 row gives the figures of release 1.0 (run record "Release
1.0"). A build of commit 8d6d1e1 at the start of this work, whose build
inputs are those of commit 26586d6 (release 1.0), gave the same final DEF (SHA-256
``fb5d736b``); its power-only sign-off run gave the power per group and per
instance that Sections 2 and 3.3 set beside release 1.1's.

===========  ======================================================  =========
Run          Change over the run before                              Commit
===========  ======================================================  =========
release 1.0  none (release 1.0)                                      8d6d1e1
recovery-1   P1 shared ties; P2 global placement buffers nothing     working
recovery-2   P3 synthesis gates enables of 8 bits or more, at most   working
             8 registers a gate, each gate in place of a leaf
recovery-3   P3, P4 tree of full nodes from the sinks up; a gate     working
             drives a leaf of its own and sits at its registers;
             ``scan_en`` tree of full nodes
recovery-4   P5 hold cells of ``dlygate4sd3_1`` only; P4 branches    working
             sized like leaves, tree slew 0.20 ns
recovery-5   P4 gates on one enable share their registers out by     working
             place; leaves within 150 um
recovery-6   P4 ``scan_en`` leaves within 150 um                     working
recovery-7   repair on extracted wires aims +0.15 ns                 8609e49
recovery-8   delay cells off the edge outputs, their hold padded     working
             with buffers
recovery-9   registers of edge outputs placed at their ports         620e4dd
release 1.1  tree slew 0.18 ns                                       4b39d5b
===========  ======================================================  =========

The figures of each run, macro first and then the test top's slack group
where it was run. Power is sign-off's, at the typical corner. A dash marks a
figure that the run did not give.

===========  ======  =======  ========  ========  ==========  =========  ===========================================
Run          Cells   Power    Setup     Hold      Insertion,  Clock      Groups that failed, and why
                     (mW)     (ns)      (ns)      skew (ns)   slew (ps)
===========  ======  =======  ========  ========  ==========  =========  ===========================================
release 1.0  53,332  54.724   +0.399    +0.142    2.161,      143        none
                                                  0.267
recovery-1   47,355  55.232   +0.252    +0.132    -           170.7      clocks: 23 pins over 150 ps; electrical:
                                                                         ``scan_en`` slew 1.174 ns at six pins, on
                                                                         release 1.0's trees
recovery-2   44,541  -        -         -         3.016,      -          clock check: one clock gate drives eight
                                                  0.975                  registers at 0.56 ns of slew
recovery-3   42,245  45.001   +0.291    +0.137    2.482,      170.8      clocks: 403 pins over 150 ps; electrical:
                                                  0.454                  upper ``scan_en`` nodes 1.056 ns
recovery-4   41,320  45.166   +0.117    +0.126    2.529,      170.1      clocks: 16 pins over, leaves of registers
                                                  0.505                  spread over up to 1,144 um
recovery-5   41,189  45.096   +0.278    +0.131    2.361,      139.3      electrical: a ``scan_en`` leaf across two
                                                  0.360                  channels, 1.503 ns
recovery-6   41,374  45.215   -0.051    +0.132    2.416,      132.8      slack: one butterfly product path
                                                  0.401
recovery-7   41,371  45.216   +0.154    +0.132    2.416,      132.8      test top, slack: output setup -0.575 ns
                                                  0.401
recovery-8   -       -        -         -         -           -          test top, slack: output setup -0.262 ns
recovery-9   41,269  45.199   +0.328    +0.118    2.407,      147.4      none; test top +0.111 ns output setup,
                                                  0.418                  +0.022 ns hold
release 1.1  40,678  45.197   +0.333    +0.127    2.440,      135.8      none; test top +0.264 ns output setup,
                                                  0.433                  +0.039 ns hold
===========  ======  =======  ========  ========  ==========  =========  ===========================================

Insertion and skew are the project's clock check at the slow corner, on
extracted wires. Setup is at the slow corner and hold at the fast one. The
whole sign-off of recovery-9's build passed 29 groups; its record group
failed, as it must without ``--record``, since the synthesized cell count,
the timed endpoints and the wire length had left those of
``runs/signoff.csv``.

2. Cells by origin and power by group
--------------------------------------

``make cell-breakdown`` on the final layout of each release:

============================  ===========  ===========
Origin                        Release 1.0  Release 1.1
============================  ===========  ===========
Logic from synthesis          34,512       30,780
Logic remapped by repair      0            289
Tie cells                     6,759        1,112
Scan output buffers           8            8
Scan enable tree              1,124        1,024
Port buffers                  107          107
Repair buffers and inverters  5,344        3,567
Clock trunk                   4            4
Clock tree                    1,638        968
Clock gate copies             0            34
Hold delay cells              2,128        2,662
Hold buffers                  1,707        122
Antenna diodes                1            1
Standard cells placed         53,332       40,678
Clock gates among the logic   5            396
Hold cells before SRAM pins   3,188        1,960
============================  ===========  ===========

Synthesis gives 31,834 cells against 37,400, since 2,660 register bits now
sit behind 357 clock gates in place of their enable multiplexers.

Each run's final layout by origin, from ``scripts/cell_breakdown.py`` on
its build folder (r-1 to r-9 are recovery-1 to recovery-9; recovery-8 was a
change of path repair on recovery-7's layout whose build was not kept):

==============================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Origin                          1.0     r-1     r-2     r-3     r-4     r-5     r-6     r-7     r-9     1.1
==============================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Logic from synthesis            34,512  35,219  30,686  30,660  30,849  31,149  31,145  31,145  30,843  30,780
Logic remapped by repair        0       265     850     483     319     0       0       0       261     289
Tie cells                       6,759   1,156   1,109   1,109   1,109   1,109   1,109   1,109   1,112   1,112
Scan output buffers             8       7       8       8       8       8       8       8       8       8
Scan enable tree                1,124   1,045   1,093   1,066   1,078   840     1,066   1,066   1,026   1,024
Port buffers                    107     107     107     107     107     107     107     107     107     107
Repair buffers and inverters    5,344   4,331   3,758   3,692   4,001   3,891   4,137   4,136   3,894   3,567
Clock trunk                     4       4       4       4       4       4       4       4       4       4
Clock tree                      1,638   1,638   1,249   836     836     973     973     973     968     968
Clock gate copies               0       0       0       0       0       34      34      34      34      34
Hold delay cells                2,128   2,287   3,614   2,224   2,961   3,057   2,769   2,767   2,892   2,662
Hold buffers                    1,707   1,295   2,063   2,056   47      16      20      20      119     122
Antenna diodes                  1       1       0       0       1       1       2       2       1       1
Standard cells placed           53,332  47,355  44,541  42,245  41,320  41,189  41,374  41,371  41,269  40,678
Scan flops among the logic      5,389   5,389   5,389   5,389   5,389   5,389   5,389   5,389   5,389   5,389
Clock gates, copies included    5       5       362     362     362     396     396     396     396     396
Hold cells before SRAM pins     3,188   2,988   3,962   2,908   1,963   2,288   2,040   2,038   2,125   1,960
==============================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

In recovery-1 repair took out one of the eight scan output buffers, which
placement's buffering had kept in release 1.0. In the later runs each
``scan_out`` port keeps its buffer, but nothing holds it there: the scan
output buffers are not set ``dont_touch`` (Section 5).

Sign-off's power group, typical corner, workload run of 308,224 ns:

====================  ===========  ===========  ======
Group (mW)            Release 1.0  Release 1.1  Saved
====================  ===========  ===========  ======
Total                 54.724       45.197       9.527
Internal              42.520       34.435
Switching             12.192       10.750
Leakage               0.012        0.011
Clock network         10.295       5.949        4.346
Sequential            20.558       15.589       4.969
Combinational         8.807        8.594        0.213
SRAMs                 15.064       15.064       0.000
====================  ===========  ===========  ======

The release 1.1 figures are those of run release 1.1 above; the whole
sign-off of the release (run record "Release 1.1") gives them again.

3. The steps
------------

3.1 P1: shared tie cells
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 put one tie cell on each tied pin, 6,759 in all: 5,389 hold the
reset pins of the flops, whose reset is synchronous, 128 the data pins of
constant registers, and the rest the SRAMs' test and delay pins. An earlier
shared tie had failed because repair grew a buffer tree across the die on a
tie net, which the timer took for a quiet net.

Placement still puts one tie on each pin while the cells spread
(``repair_tie_fanout``). After global placement ``flow/ties.tcl`` walks the
tied pins in bands of 20 um, west to east and back, and takes them in runs
of at most eight pins, the kit's fanout limit, whose half perimeter stays
within 60 um; each run gets one tie cell at its middle, and every tie cell
and tie net is then set ``dont_touch``, so that no repair buffers it. In
release 1.1 (working build of commit 4b39d5b), ``make tie-nets`` gives
1,112 tie cells for the 6,762 tied pins, at most eight on a net. On
extracted wires at the slow corner the widest net spans 74 um and holds
0.020 pF, the most loaded 0.062 pF, against the kit's 0.3 pF, and the worst
slew that the timer gives at a tied pin is 0.012 ns; a tie cell has no
timing arc, so that slew is the wire's alone.
Saved: 5,647 tie cells in release 1.1 (5,603 in recovery-1).

3.2 P2: repair buffers
~~~~~~~~~~~~~~~~~~~~~~

Repair names each buffer by its reason. In release 1.0's final netlist:

=================================  ===========  ===========
Reason (instance name)             Release 1.0  Release 1.1
=================================  ===========  ===========
Setup, and placement's buffering   4,994        2,225
for timing (``rebuffer``)
Slew and capacitance               146          894
(``load_slew``)
Fanout (``fanout``)                443          737
Wire length (``wire``)             0            1
Logic rebuilt by repair            0            289
(``remap``)
=================================  ===========  ===========

The counts include the repair buffers that the ``scan_en`` tree absorbs
(Section 3.4). Most of release 1.0's buffers came from global placement,
whose timing-driven mode buffers and sizes for slew, load and fanout as it
spreads the cells and keeps them (+8.74% of cell area). Placement now runs
with ``-keep_resize_below_overflow 0`` and buffers nothing; repair then
buffers what a limit or the clock asks for. The slew and capacitance
buffers rose, since repair now does what placement did before, but 1,726
fewer cells remain in all.

``set_max_fanout 8`` in the constraints is the kit's own limit as well:
the standard-cell Liberty sets ``default_max_fanout`` to 8, and sign-off's
electrical group holds every net to Liberty's limits, so the fanout
buffers stay whatever the constraints say. The slew and capacitance margins
of repair stay at 10% of the limits, which kept sign-off's electrical group
clean in every run above that had repair on its own nets. The constraints
did not change.

3.3 P3: clock gating
~~~~~~~~~~~~~~~~~~~~

Synthesis now turns each register enable that at least eight bits share
into clock gates (``sg13g2_slgcp_1``) of at most eight registers each
(``set_clock_gating -min_bits 8 -max_bits 8`` in the synthesis script):
357 gates for 2,660 bits, with no multiplexer kept, beside the RTL's five
gates. The layout joins each gate's test enable to ``scan_en``, so shift
clocks every flop (scan flush of one and four copies passes). A gate's
enable is timed as a clock-gating check at its latch; sign-off's slack
group covers it. The equivalence check of the placed netlist and sign-off's
equivalence and rtl groups pass with the gates.

The first build (recovery-2) put each gate in place of a leaf: one
``slgcp_1`` then drove eight registers at 0.56 ns of slew, and insertion
rose to 3.016 ns. From recovery-3 each gate drives a leaf of its own, sits
at the middle of its registers, and stands one level above the leaves.
Synthesis groups the bits of an enable by name, not place, so one gate's
registers lay up to 1,144 um apart (recovery-4). From recovery-5 the gates
on one enable and one clock net share their registers out by place, in
parts of at most eight within 150 um, one gate a part: 391 gates, 34 of
them copies.

By unit (``make power-by-unit`` with release 1.0's and release 1.1's
netlists and power files; a logic cell counts with the first register or
SRAM that it feeds, and the layout's own cells have rows of their own):

======================  =======  =======  =========  =====  =======  =======  ======
Unit or cells           Cells    Cells    Registers  Gated  mW       mW       Saved
                        1.0      1.1                        1.0      1.1
======================  =======  =======  =========  =====  =======  =======  ======
u_accum                 2,096    1,580    349        266    1.706    0.691    1.015
u_fft                   15,533   15,656   1,676      10     10.884   11.116   -0.231
u_peak                  534      518      98         98     0.487    0.033    0.454
u_port_a                1,037    798      408        128    2.714    2.441    0.273
u_port_b                717      473      408        128    2.248    1.851    0.397
u_port_c                710      471      408        128    2.279    1.981    0.298
u_regs                  1,485    877      449        442    0.531    0.118    0.412
u_replica               2,940    2,251    499        468    0.327    0.208    0.118
u_ring                  740      549      143        104    0.745    0.334    0.411
u_seq                   626      531      135        118    0.646    0.275    0.371
u_stream                840      589      244        231    1.092    0.833    0.259
u_table                 431      194      141        128    0.666    0.324    0.342
u_wipeoff               6,819    6,289    427        411    0.728    0.632    0.096
SRAMs (8)               8        8        0          0      15.064   15.064   0.000
Clock trunk and tree    1,642    972      0          0      10.285   5.413    4.871
Hold cells              3,835    2,784    0          0      1.057    0.971    0.086
Repair cells            5,583    4,146    0          0      3.219    2.860    0.360
Tie cells               6,759    1,112    0          0      0.000    0.000    0.000
======================  =======  =======  =========  =====  =======  =======  ======

The rows come from run release 1.1 (commit 4b39d5b) against release 1.0;
the rows of the units hold their gates and the gates' enable logic. The
repair rows count the cells by instance name, including those that the
``scan_en`` tree absorbs, and the tree rows the trunk, the tree and the
clock gate copies apart (972 and 34).
Port buffers, scan output buffers, the ``scan_en`` tree (no power on the
workload run), clock gate copies, the diode and the four top-level
registers are left out of the table. The engine (``u_fft``) keeps its
pipeline registers free of gates: they load every cycle, and its
forwarding registers sit behind the RTL's own gate. Its power rose by
0.23 mW with its share of the packed tree.

3.4 P4: clock and ``scan_en`` trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps its depth of 11 cells below ``clk`` for every sink, but is
now built from the sinks up with full nodes: leaves of at most eight
registers (or one SRAM pin) within 150 um, then nodes of at most eight
below them, with a clock gate of synthesis one level above the leaves.
Release 1.0 split each level in equal parts from the top, which left most
leaves with four or five registers and every branch a ``buf_16``. The
branches are now sized like the leaves, each the weakest of ``buf_16``,
``buf_8``, ``buf_4`` and ``buf_2`` that keeps its sinks within the latest
arrival, and every node's load slew stays within 0.18 ns at the slow corner
on global routes. Trunk and tree: 1,642 cells to 972 (with the 34 gate
copies, 1,006), clock power 10.30 mW to 5.95 mW, insertion 2.440 ns and
skew 0.433 ns at the slow corner against 2.7 ns and 0.6 ns (release 1.0:
2.161 ns and 0.267 ns; the plan allowed 2.3 ns), clock slew 135.8 ps at the
typical corner against 150 (release 1.0: 143 ps).

Leaves still drive at most eight registers: the kit's Liberty sets
``default_max_fanout`` to 8, which binds clock nets as it binds data nets,
and sign-off's electrical group judges it. Sizing the leaves by the 0.33 ns
slew limit and the wire, not by a count, is therefore not open to this kit;
within eight, each leaf takes the weakest cell that its wire and loads
allow.

The ``scan_en`` tree is built the same way, from the loads up, with
``buf_1`` leaves within 150 um, ``buf_2`` above them and ``buf_8`` higher
up, behind its delay cell and head: 1,124 cells to 1,024, with 5,785 loads
since the gates' test enables joined it. ``make check-scan-enable`` passes
at every corner (hold +0.618 ns at the fast corner in recovery-9).

Two builds of one netlist that differ only in names: ``scripts/tree_names.sh``
builds HEAD a second time with every net of the clock and ``scan_en`` trees
named ``..._wire`` in place of ``..._net`` and holds its clock check to the
first build's. On commit 620e4dd (recovery-9) both gave 2.407, 1.514 and
1.004 ns of insertion and 0.418, 0.262 and 0.173 ns of skew at the slow,
typical and fast corners: the same to the picosecond, where release 1.0's
tree moved by 0.3 ns. Section 4 gives the run on the release commit.

3.5 P5: hold cells
~~~~~~~~~~~~~~~~~~

Of release 1.0's 3,835 hold cells, 3,188 stood before SRAM pins, whose hold
is the library's, about 1.05 ns. Hold repair now draws only
``sg13g2_dlygate4sd3_1``, the kit's slowest delay cell, which gives the most
delay for its area (16.3 um2) and for its power: every other buffer is
barred while hold is repaired (``flow/hold.tcl``). A delay cell slows the
slow corner more than buffers do for the same delay at the fast corner, so
on the edge outputs, whose budget at the test top reads the slow corner,
path repair swaps delay cells for buffers and pads hold with buffers alone
(recovery-8).

=========================  ===========  ===========
Hold cells before          Release 1.0  Release 1.1
=========================  ===========  ===========
``A_DIN`` (512 pins)       1,686        1,030
``A_BM`` (512 pins)        1,352        899
``A_ADDR`` (66 pins)       196          100
Control pins (24)          43           26
All hold cells             3,835        2,784
=========================  ===========  ===========

Not done: driving write-mask pins that always carry one value from one
register. The masks are registered in ``acq_bufport``, one module for the
three buffer ports, whose clients drive masks of different shapes (halves of
32 bits for the capture, all ones for the replica, per-word masks for the
accumulator port). One register per group of alike bits would change the
port's own function, which its clients' patterns would then have to be
proved to keep, and it is an RTL change of its own with a new freeze. With
both targets met by the layout and synthesis alone, it was left out of this
release; at about 2.6 hold cells a mask pin it could save some 850 hold cells
and 372 registers more.

4. Targets
----------

=================================  ==================  =================  ========
Target                             Bound               Release 1.1        Status
=================================  ==================  =================  ========
Placed standard cells, macro       at most 44,000      40,678             met
Power, macro, typical, workload    at most 50.0 mW     45.197 mW          met
Test top hold on the views         not worse than      +0.039 ns          met
                                   +0.022 ns
Test top output setup              not worse than      +0.264 ns          met
                                   +0.087 ns
Clock insertion between two        within 0.1 ns       0.000 ns           met
builds that differ in names                            (recovery-9)
=================================  ==================  =================  ========

The release 1.1 figures of this table are those of run release 1.1 in
Section 1, from the working build of commit 4b39d5b; the whole sign-off of
that commit from a clean checkout is in the run record "Release 1.1".

5. Weaknesses found on the way
------------------------------

- Setup of the macro moved from +0.278 to -0.051 ns between recovery-5 and
  recovery-6, whose placements were the same, as the trees and repairs
  before it changed; repair on extracted wires now aims 0.15 ns above
  zero, which a change of that size would still eat.
- The clock gates of synthesis group bits by enable, not by place. The
  layout shares registers out among gates on one enable only where the
  enables are one net behind buffers; gates whose enables are equal in
  function but built apart are not merged.
- Registers that drive edge outputs are placed at their ports by a step of
  the flow, not by timing; a register with far inputs pays for it in its
  input wires.
- The ``scan_en`` tree and the clock tree keep their 11 levels; useful skew
  is not used, and the trunk stays on Metal4.
- The scan output buffers are not held against repair, which took one out
  in recovery-1; sign-off's electrical group checks that every port has a
  buffer.
