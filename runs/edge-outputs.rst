Edge outputs and the test top's hold
====================================

This record covers the layout change of commit e04c0ee, which closed the
four-copy top's output setup miss of run closure-first, and a trial on the
top's thin hold that was not kept. Figures are from the working tree's build at that commit: the macro
rebuilt from its repair rounds on (``make final``), its views and the top
rebuilt (``make views quad``), and the top judged by ``make quad-part`` and
the macro by ``make slack``. The whole sign-off of both levels on that
commit is recorded in ``runs/release-1.0.rst``.

1. Cause of the output miss
---------------------------

The top counts its outputs from its own ideal clock, so the macro's
clock-to-output counts there in full, together with the top's clock
insertion (0.382 ns to copy 3) and its output buffer (0.132 ns). The
macro's own timing of ``e_ring_data[1]`` at the slow corner, read on its
extracted wires, was::

    clock network delay (propagated)               2.019
    u_ring.e_ring_data[1]$_DFF_P_/Q (sdfrbpq_1)    0.484   2.503
    rebuffer8340 .. rebuffer12872 (3 inv_1, inv_2) 0.556   3.059
    output15703/X (buf_1, port buffer)             0.189   3.248
    hold20522/X (buf_1)                            0.100   3.349
    hold21258/X (buf_1)                            0.135   3.484
    hold slack at the fast corner                          0.220

The two hold buffers had been put on the path by an earlier repair round,
when the path was faster; the later rounds' inverters then slowed it, and
the hold slack of 0.220 ns left them surplus: without them it is still above
the flow's hold margin of 0.10 ns. The path repair (``flow/eco_paths.tcl``)
changed the drivers on each path but never took a cell away.

2. Change
---------

After its hold repair, each round of path repair now looks at the setup
path of every edge output (the east outputs and ``w_smp_ready``). A hold
buffer on it is taken off when the output's hold slack at the fast corner,
less that buffer's delay on the hold path, stays at the hold margin or
above. The nearest buffer to the port is tested first. The round prints the
output's setup slack before and after and its hold slack, and stops with an
error if a hold slack falls below zero. The first round took off seven
buffers:

==================  ===================  ====================
Output              Setup, repair aim    Hold, fast corner
==================  ===================  ====================
``e_ring_data[1]``  -0.507 to -0.317 ns  0.148 ns
``e_smp_data[20]``  -0.262 to -0.166 ns  0.151 ns
``e_smp_data[28]``  -0.303 to -0.101 ns  0.124 ns
``w_smp_ready``     -0.261 to -0.069 ns  0.114 ns
==================  ===================  ====================

The setup figures are against the repair aim (external delay 6.90 ns and a
margin of 0.20 ns), not against sign-off's constraints. The second round
found nothing more to take off. The macro now places 53,332 standard cells
(``make cell-breakdown``), seven fewer hold buffers than closure-first.

3. Hold of the test top
-----------------------

The top's flow repairs hold to 0.05 ns on global-route estimates and read
0.13 ns after repair, but sign-off's slack group gives +0.022 ns at copy
0's ``w_ring_data[7]``, fast corner. Sign-off times the top on the copies'
Liberty views, whose port delays count from the copies' ``clk`` pins, about
2 ns before their registers at the slow corner and 0.8 ns at the fast one.
The project's flat timing, which counts from the registers, finds no edge
pin of a copy under +0.156 ns of hold at the fast corner.

A margin of 0.15 ns was tried (working tree of e04c0ee). Sign-off's hold
then read +0.074 ns (+0.148 ns at the typical corner), but the delay cells
it put on the inputs took the worst flat setup of the copies' edge pins at
the slow corner from +0.103 ns to -0.072 ns, at copy 0's
``w_smp_data[12]``. Flat timing does not judge the edge pins, but it is the
timing that counts the ports from the registers, as the constraints mean
them. The margin went back to 0.05 ns (commit 26586d6), and the thin hold
on the views stays listed.

4. Results
----------

=========================================  ==========================  =========================  =========================
Figure                                     closure-first               e04c0ee, margin 0.15 ns    26586d6, margin 0.05 ns
=========================================  ==========================  =========================  =========================
Top, output setup, slow corner             -0.0116 ns                  +0.0871 ns                 +0.0875 ns
Top, worst output                          copy 3 ``e_ring_data[1]``   copy 3 ``e_smp_valid``     copy 3 ``e_smp_valid``
Top, ``e_ring_data[1]``                    -0.0116 ns                  +0.158 ns                  not read
Top, hold on the views, fast corner        +0.0216 ns                  +0.0742 ns                 +0.0216 ns
Flat setup of the edge pins, slow corner   +0.103 ns                   -0.072 ns                  +0.103 ns
Macro, setup (``make slack``)              +0.399 ns                   +0.399 ns                  same layout
Macro, hold (``make slack``)               +0.142 ns                   +0.142 ns                  same layout
=========================================  ==========================  =========================  =========================

``make quad-part`` passed its seven groups (parasitics, slack, electrical,
clocks, placement, routing, antenna) on both builds of the top; its slack
group had first failed on the now empty pending row of the output miss,
which was taken out of ``signoff/pending``. The top's worst output is now
0.087 ns, which is thin: the east edge's outputs leave the macro between
3.1 and 3.4 ns after ``clk`` at the slow corner, most of it the macro's
2.0 ns clock insertion. The flat figures come from ``make flat`` on each
build; that of closure-first from its own checks.
