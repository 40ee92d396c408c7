Edge outputs and the test top's hold
====================================

This record covers the layout change of commit e04c0ee, which closed the
four-copy top's output setup miss of run closure-first and widened its thin
hold. Figures are from the working tree's build at that commit: the macro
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

=================  ===================  ====================
Output             Setup, repair aim    Hold, fast corner
=================  ===================  ====================
``e_ring_data[1]``  -0.507 to -0.317 ns  0.148 ns
``e_smp_data[20]``  -0.262 to -0.166 ns  0.151 ns
``e_smp_data[28]``  -0.303 to -0.101 ns  0.124 ns
``w_smp_ready``     -0.261 to -0.069 ns  0.114 ns
=================  ===================  ====================

The setup figures are against the repair aim (external delay 6.90 ns and a
margin of 0.20 ns), not against sign-off's constraints. The second round
found nothing more to take off. The macro now places 53,332 standard cells
(``make cell-breakdown``), seven fewer hold buffers than closure-first.

3. Hold of the test top
-----------------------

The top's flow repaired hold to 0.05 ns on global-route estimates and read
0.13 ns after repair, but sign-off's extracted wires gave 0.022 ns at copy
0's ``w_ring_data[7]``, fast corner. The margin is now 0.15 ns
(``flow/quad_settings.tcl``); the inputs have more than 2 ns of setup slack
to give.

4. Results
----------

=========================================  ======================  ======================
Figure                                     closure-first           e04c0ee
=========================================  ======================  ======================
Top, output setup, slow corner             -0.0116 ns              +0.0871 ns
Top, worst output                          copy 3 ``e_ring_data[1]``  copy 3 ``e_smp_valid``
Top, ``e_ring_data[1]``                    -0.0116 ns              +0.158 ns
Top, hold, fast corner                     +0.0216 ns              +0.0742 ns (``scan_in[5]``)
Top, hold, typical corner                  +0.050 ns               +0.148 ns
Macro, setup (``make slack``)              +0.399 ns               +0.399 ns
Macro, hold (``make slack``)               +0.142 ns               +0.142 ns
=========================================  ======================  ======================

``make quad-part`` then passed its seven groups (parasitics, slack,
electrical, clocks, placement, routing, antenna); its slack group first
failed on the now empty pending row of the output miss, which was taken
out of ``signoff/pending``. The top's worst output is now 0.087 ns, which
is thin: the east edge's outputs leave the macro between 3.1 and 3.4 ns
after ``clk`` at the slow corner, most of it the macro's 2.0 ns clock
insertion.
