Third routing of the macro: clock trunk, flop drive and path repair
===================================================================

The four-copy test top missed its output setup and its minimum period on
the views of route-first c. This record judges the clock trunk on the upper
metals, the edge output budget of route-second d and a repair of the worst
paths. The trunk does not pay, and repairs that start again from the tree
keep moving the layout by tenths of a nanosecond. Route-third e repairs the
slow drivers of the worst paths on the final layout of route-first c, on its
extracted wires. It gives the macro +0.227 ns of setup and +0.116 ns of hold
at sign-off, and the test top meets its output setup by +0.365 ns and its
period by +0.114 ns. No change of the RTL is needed. The default build is
still route-first c, and every change of this record is a layout variant
that is off unless named.

1. Findings on route-first c
----------------------------

1.1 Clock insertion
~~~~~~~~~~~~~~~~~~~

The clock reaches the root at 0.530 ns, through the four ``sg13g2_buf_16``
of the trunk, and the flop of ``e_ring_valid`` at 2.051 ns. The wires of the
trunk cost 0.007 to 0.013 ns a segment, so the trunk is four buffer delays
and little else. The other 1.5 ns are the tree below the root, whose
branches reach the far flops through 9 to 17 cells, each of about 0.05 to
0.2 ns. The launch clock of the worst path reads, at the slow
corner on extracted wires::

     1    0.018    0.053    0.024    0.024 ^ clk (in)
     1    0.048    0.040    0.120    0.145 ^ clock_trunk12118/X (sg13g2_buf_16)
                   0.044    0.012    0.157 ^ clock_trunk12119/A (sg13g2_buf_16)
     1    0.058    0.043    0.118    0.275 ^ clock_trunk12119/X (sg13g2_buf_16)
                   0.046    0.011    0.286 ^ clock_trunk12120/A (sg13g2_buf_16)
     1    0.054    0.041    0.118    0.403 ^ clock_trunk12120/X (sg13g2_buf_16)
                   0.046    0.013    0.416 ^ clock_trunk12121/A (sg13g2_buf_16)
     1    0.038    0.037    0.114    0.530 ^ clock_trunk12121/X (sg13g2_buf_16)

1.2 Worst paths
~~~~~~~~~~~~~~~

The worst setup path starts at a scan flop of drive 1 that drives 205 fF::

    2.129 ^ u_fft.word0_q[50]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    0.205    1.295    1.189    3.318 ^ u_fft.word0_q[50]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
             1.309    0.114    3.432 ^ remap11007/A (sg13g2_and2_2)

The flop stands at x = 1,071 um, in a channel of the SRAM column beside the
SRAM pins that load it, and the gates that read it stand at x = 442 and
488 um in the logic column. The routed picture of route-first c shows the
channels filled with cells across the whole SRAM column, so that many nets
between FFT registers and their logic run 400 to 700 um.

Of the 4,823 flops, 4,803 are ``sg13g2_sdfrbpq_1``. The settings bar the
scan flops from synthesis, and the same list bars them from every repair,
so no flop is ever sized up after the scan swap. In a trial on the final
layout and its extracted wires, the 10 launching flops of the paths within
0.5 ns of the limit were replaced by ``sg13g2_sdfrbpq_2``, and the worst
slack rose from +0.008 to +0.088 ns. The next limits are small gates on long
nets, such as ``sg13g2_nand2_1`` driving 114 fF in 0.974 ns, and gates that
the kit has in one size only (``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_xnor2_1``).

The router's own setup repair, run in the same trial with a margin of
0.25 ns, the flops free and a higher price of area against slack, took back
every step and changed no cell.

Useful skew was judged in the same way. An ``sg13g2_buf_2`` was put before
the clock pins of the capture flops of the paths under +0.15 ns, one for
each leaf net, 14 buffers for 24 flops. The worst slack rose from +0.008 to
+0.10 ns and hold at the fast corner stayed at +0.13 ns. The new clock nets
had no extracted wires in this trial. Useful skew was not built, since the
path repair alone reached the goal.

2. Runs
-------

Each run is a layout variant (Tools, Section 3), built into a folder of its
own on 4 threads. Runs a to d start from the placement of route-first c, run
e from its final layout. The tree trials stop after the tree. Runs a to d
and the tree trials were made while the variant's make rules were being
written, with the stage scripts and settings as committed. Run e was built
again from commits be9db06 and e39d0a8 and gave the same final DEF each
time.

================  ===========================================================
Run               Changes against route-first c
================  ===========================================================
route-third a     None, on 4 threads in place of 8
tree-t1           Clock nets above the leaves on Metal5 to TopMetal1, trunk
                  buffers every 1,000 um
tree-t2           Trunk buffers every 1,000 um
tree-t3           Clock nets above the leaves on Metal5 to TopMetal1
tree-t4           Tree buffers up to 320 um apart, in place of 160 um
route-third b     Flops sized from the tree on, edge output budget of 6.90 ns
                  in every repair, setup margin of 0.20 ns in the repair
                  rounds
route-third c     As b, with the router's price of area against slack raised
                  from 1.2 to 20 % of area for 1 % of period, from the tree
                  on
route-third d     As c, without the edge output budget
route-third e     Final layout of route-first c, then two rounds of path
                  repair with the flops free, the edge output budget of
                  6.90 ns and a setup margin of 0.20 ns
route-third f     As c, then two rounds of path repair as in e
================  ===========================================================

The path repair (``flow/eco_paths.tcl``) reads the extracted wires of the
layout before it. On each path under the margin, a driver whose own delay
passes 0.30 ns, or a launching flop with more than 40 fF on its output, gets
the next size of its cell. Where the kit has no larger size, an
``sg13g2_buf_4`` beside it takes its loads. A change stays only where the
worst of its paths gains and the worst slack of the macro does not fall.
Hold is then repaired as in the repair rounds, and the changed nets are
routed again. The edge output budget reads the east outputs and
``w_smp_ready`` against 6.90 ns of external delay in place of 4.25 ns, in
the repairs only.

3. Results
----------

3.1 Clock tree trials
~~~~~~~~~~~~~~~~~~~~~

The trials were judged after the tree, on wires estimated from placement, at
the slow corner. The table gives the arrival at the output of the root's
first inverter and the latest arrival at a clock pin.

================  ===============  ===============  =========================
Run               Root (ns)        Latest (ns)      Tree below the trunk
================  ===============  ===============  =========================
route-third a     0.599            2.00             as built
tree-t1           0.578            2.26             deeper
tree-t2           0.513            1.96             as built
tree-t3           0.644            2.33             deeper
tree-t4           0.848            2.36             inverters on every trunk
                                                    segment
================  ===============  ===============  =========================

3.2 Layouts
~~~~~~~~~~~

The results of the layouts are listed below. Setup and hold are at the slow
and fast corners in mode ``func`` on extracted wires. The flow's figures are
from its final report, sign-off's from its slack group. Insertion is the
latest clock arrival at the slow corner. The edge output arrival is the
latest arrival at an east output or ``w_smp_ready`` in the flow's final
timing. The top's figures are from sign-off's slack group of the test top,
laid out again on each run's views.

=============  =======  ========  =======  ========  =========  =======  ========  ========
Run            Setup,   Setup,    Hold,    Hold,     Insertion  Edge     Top       Top
               flow     sign-off  flow     sign-off  (ns)       output   output    period
               (ns)     (ns)      (ns)     (ns)                 (ns)     setup     slack
                                                                         (ns)      (ns)
=============  =======  ========  =======  ========  =========  =======  ========  ========
route-third a  +0.01    +0.021 f  +0.13    +0.134 f  2.178      4.171    -0.586    -0.105
route-third b  -0.89    not run   +0.09    not run   2.23       3.610    not run   not run
route-third c  -0.52    not run   +0.09    not run   2.22       3.267    not run   not run
route-third d  -0.34    not run   +0.14    not run   2.29       4.160    not run   not run
route-third e  +0.22    +0.227    +0.08    +0.116    2.178      3.174    +0.365    +0.114
route-third f  +0.26    +0.274    +0.09    +0.126    2.22       3.265    +0.226    +0.131
=============  =======  ========  =======  ========  =========  =======  ========  ========

Run a wrote a final DEF equal to that of route-first c byte for byte, so the
figures marked ``f`` are those of route-first c's sign-off run. Its top
figures come from the test top laid out again on route-first c's views,
which gave a DEF equal to the committed top's. The insertion of runs a and e
is from the clock check, the others from the flow's latency report. Run f
was made after run e, from commit e39d0a8, to see whether the path repair
holds on a layout that ends short. Its first round took the worst slack
under the margin and the budget from -0.717 to -0.265 ns, and the second
changed nothing. Sign-off's electrical and clocks groups passed on it. On
its views the top's worst output is ``e_smp_data[11]`` of copy 3, and its
hold is +0.037 ns at ``w_smp_valid`` of copy 0.

Sign-off's slack group on run e reads::

    pass setup/func/slow_1p08V_125C: 0.227 ns (at least 0), u_fft.g_butterfly[1].u_butterfly.second_re[12]$_DFF_P_/Q to u_fft.g_butterfly[1].u_butterfly.u_cmul.re_re[31]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C: 0.13356 ns (at least 0), u_fft.g_butterfly[1].u_butterfly.first_re[12]$_DFF_P_/Q to u_fft.g_butterfly[1].u_butterfly.first_delay_re[12]$_DFF_P_/D
    pass output_hold/func/fast_1p32V_m40C: 0.11566 ns (at least 0), u_stream.east_head[14]$_DFFE_PP_/Q to e_smp_data[14]

Its electrical and clocks groups passed, and the clock check gave 2.178 ns
of insertion and 0.420 ns of skew at the slow corner, both unchanged. On the
views of run e the test top reads::

    pass output_setup/func/slow_1p08V_125C: 0.36484 ns (at least 0), u_copy0/w_smp_ready to w_smp_ready
    pass min_period/func/slow_1p08V_125C: 0.11391 ns (at least 0), u_copy0/clk
    pass hold/func/fast_1p32V_m40C: 0.043008 ns (at least 0), scan_in[1] to u_copy0/scan_in[1]

The minimum period in the slow view is 8.396 ns, against 8.615 ns before.
The clock-to-output of ``u_copy3/e_ring_valid`` in the top's timing fell
from 4.051 to 2.960 ns, and the worst output is now ``w_smp_ready`` at
3.119 ns. The flat timing of the top on these views agreed with the Liberty
models on all 1,728 hop checks within 0.010 ns.

The path to ``e_ring_valid`` in run e reads::

    2.051 ^ u_ring.e_ring_valid$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_2)
    0.010    0.076    0.369    2.420 ^ u_ring.e_ring_valid$_SDFF_PP0_/Q (sg13g2_sdfrbpq_2)
    0.265    0.143    0.185    2.605 ^ eco_path18433/X (sg13g2_buf_8)
    0.011    0.097    0.538    3.143 ^ output12074/X (sg13g2_buf_1)

The first round of path repair sized up 144 cells, added 10 buffers and
took 94 changes back. It took the worst slack under the margin and the edge
output budget from -1.201 to -0.175 ns. On the extracted wires after its
routing, every path that still missed the margin ended at an edge output,
against the budget. The second round sized up one cell. Of the 145 cells,
17 are flops. Hold repair added 17 and 3 buffers. The router reported
no violation after either round, and the macro grew by 1,156 um2 to
1,559,641 um2 and 45,942 cells.

4. Causes
---------

The clock insertion is set by the tree below the root, not by the trunk. A
trunk with fewer buffers saves at most 0.04 ns, because the tree builder
buffers a long trunk segment again with inverters of its own (tree-t2 and
tree-t4). The clock nets on Metal5 and TopMetal1 made the tree deeper, and
later by 0.26 to 0.33 ns (tree-t1 and tree-t3). The trunk stays
on Metal4, and the test top's output budget is met by the clock-to-output
of the edge flops instead.

The setup paths of butterfly 1 are long because the FFT registers stand
beside their SRAM pins in the channels, far from their logic, and are driven
by scan flops of drive 1 and by small gates, some of which the kit has in
one size only. Repair never sized the
flops, since the list that keeps scan flops out of synthesis also bars them
from repair. Freeing them from the tree on (runs b to d) changed the tree's
repair, the global routes and the detailed routes, and the layouts came out
0.34 to 0.89 ns short after routing, as the runs of route-second did. On
the global routes of run d the router's setup repair took back its sizing
and buffering steps, and ended at -0.768 ns. Repair on the extracted wires
of a finished layout, driver by driver, moves only the nets it changes. On
route-first c it kept its gains through routing, and the worst slack ended
at +0.227 ns against the +0.20 ns that it aimed for. On run c, which ended
0.52 ns short, the same two rounds ended at +0.274 ns (run f).

5. State
--------

Route-first c stays the committed layout, built by the default targets.
The ten stage hashes of the default build, from synthesis to ``6_final``,
were computed again with the scripts of this record and equal those of the
build of route-first c. Run e is built by the committed scripts with::

    make ROUTE_VARIANT=third-e VARIANT_FROM=final ECO_PATHS=2 VARIANT_SIZE_FLOPS=1 \
        REPAIR_EDGE_DELAY=6.90 ECO_SETUP_MARGIN=0.20 THREADS=4 final report

Its figures are listed below.

=============================================  ==========================
Figure                                         Value
=============================================  ==========================
Setup WNS, sign-off (slow, func)               +0.227 ns
Hold WNS, sign-off (fast)                      +0.116 ns
Slack, electrical and clocks groups            pass
Clock insertion and skew, slow corner          2.178 ns and 0.420 ns
Minimum period in the slow Liberty view        8.396 ns
Worst clock-to-output in the top, slow view    3.119 ns at ``w_smp_ready``
Top's output setup, minimum period slack       +0.365 ns, +0.114 ns
=============================================  ==========================

The following were not run or not judged:

- On run e, sign-off's placement, routing, antenna, equivalence, LVS and
  DRC groups passed, each run alone with ``--only`` (DRC in 2,253 s, with
  density not checked, as sign-off notes). The equivalence proof read
  the synthesized netlist of route-first c, copied into the run's folder,
  since a variant does not synthesize. The scan flush of its final netlist
  (``make scan-flush``) shifted all eight chains back, its four-state run
  from unknown registers (``make xcheck-netlist``) passed with no unknown
  output in 442 cycles, and sign-off's static IR drop group passed. The
  other groups of a whole sign-off were not run on it.
- Sign-off was not run on runs b to d, nor were their views made. On run f
  only the slack, electrical and clocks groups of the macro and the slack
  group of the top were run.
- The tree trials were judged on wires estimated from placement only.
- Useful skew was judged only in the trial of Section 1.2.
- The top's hold fell from +0.111 ns at ``w_ring_data[7]`` to +0.043 ns at
  ``scan_in[1]``, where the top had +0.119 ns before. The macro asks for
  0.457 ns of hold at that pin in the new fast view and 0.459 ns in the old
  one, and the top's own hold repair put three delay cells on the input in
  place of four. The top's hold margin was not raised.
- The edge output budget of 6.90 ns asks for more than the top needs. A
  smaller budget was not tried.
- The two open items of the test top would no longer fail on these views,
  and sign-off then fails their pending rows, which stay until run e is
  adopted.

6. Adoption
-----------

The path repair rounds of run e became part of the default flow at commit
640046b, between the repair rounds and the finish, with the scan flops free,
the edge output budget of 6.90 ns and the setup margin of 0.20 ns. The
default build on eight threads from commit 7b84fe1 wrote a final DEF equal
to that of run e. On it, sign-off's slack, electrical and clocks groups
gave setup +0.227 ns and hold +0.116 ns (``head.t``), and the clock check
gave 2.178 ns of insertion and 0.420 ns of skew at the slow corner. The
test top laid out on its views met its output setup by +0.365 ns and its
period (``head.quad``).
