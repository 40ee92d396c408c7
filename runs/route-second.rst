Second routing of the macro: setup margin and edge outputs
==========================================================

The four-copy test top missed two limits on the views of route-first c. Its
clock pin reads the macro's minimum period of 8.615 ns, which is the 8.51 ns
period less the macro's setup slack of 0.021 ns plus 0.126 ns of clock
reconvergence pessimism that the timing model keeps. Its east outputs miss
their budget, which the top counts from its ideal clock. Five layouts were
tried to raise the setup slack and to shorten the east output paths. None
kept the macro's setup slack at or above zero, so the scripts of
route-first c stay, and its layout was built again and is the one in use.

1. Findings on route-first c
----------------------------

The test top's sign-off reported the two misses below.

===========================================  ==================================================
Check                                        Result
===========================================  ==================================================
Minimum period of ``u_copy0/clk``, slow      -0.105 ns
Output setup of the top, slow, mode func     -0.649 ns at ``e_ring_valid`` of copy 3, 39 of 52
                                             endpoints miss
===========================================  ==================================================

The east outputs leave weak cells through long wires. The path to
``e_ring_valid`` on the final layout of route-first c, at the slow corner on
extracted wires, reads::

    2.051 ^ u_ring.e_ring_valid$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    0.266  1.674  1.360  3.411 ^ u_ring.e_ring_valid$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
           1.755  0.301  3.712 ^ output12074/A (sg13g2_buf_1)
    0.011  0.124  0.458  4.170 ^ output12074/X (sg13g2_buf_1)

The flop drives 266 fF across the SRAM column to the port buffer, which
repair had sized down to ``sg13g2_buf_1``. The constraints give the east
outputs 4.25 ns of external delay, so these paths keep 1.6 ns of slack and
repair leaves them alone. In the slow Liberty view every one of the 43 east
outputs has a clock-to-output arc above 3.30 ns at 0.0966 ns of clock slew
and 23.4 fF of load, up to 3.916 ns at ``e_ring_valid``. ``w_smp_ready``
has 3.111 ns.

The worst setup path of the macro starts at ``u_fft.word0_q[50]`` and ends
in the second stage of butterfly 1. It holds nets of 110 fF to 170 fF driven
by ``sg13g2_a22oi_1`` and single-drive flops, and its capture register sees
its clock about 0.27 ns before the launching one.

2. Changes tried
----------------

Two changes were tried, alone and together. Repair read the edge outputs
(the east outputs and ``w_smp_ready``) against 6.90 ns of external delay in
place of 4.25 ns, which asks for a clock-to-output of about 3.3 ns. This
budget was held in the repair stages only, and the final report and sign-off
read the committed constraints. Setup repair was also given a margin. The
runs are listed below. All were made on 8 threads from the placement of
route-first c, with scripts that were not committed.

================  ==================================================================
Run               Changes against route-first c
================  ==================================================================
route-second a    Edge output budget in the tree's repair and both repair rounds,
                  setup margin of 0.25 ns in the same three repairs
route-second b    As a, with setup repair on extracted wires by sizing and buffering
                  instead of by a few cells at a time
route-second c    Edge output budget also on global routes, setup margin of 0.40 ns
                  in the tree's repair and 0.25 ns after it, a third repair round
route-second d    Edge output budget in the tree's repair, on global routes and in
                  the repair rounds, no setup margin, two and then three rounds
route-second e    Edge output budget in the tree's repair alone
route-first c     Committed scripts, built again
================  ==================================================================

3. Results
----------

The results of every run are listed below. Setup is the worst slack at the
slow corner in mode ``func`` on extracted wires, from the flow's final
report and, where it ran, from sign-off's slack group. The edge output
arrival is the latest arrival at an edge output in the flow's final timing,
with 5% derate and 10 fF of load.

================  ===============  ===============  =================  ================
Run               Setup, flow      Setup, sign-off  Edge output        Hold, flow (ns)
                  (ns)             (ns)             arrival (ns)
================  ===============  ===============  =================  ================
route-first c     +0.01            +0.021           4.171              +0.13
route-second a    -0.16            not run          3.433              +0.14
route-second b    -0.23            not run          not read           +0.14
route-second c    -0.73            not run          not read           +0.14
route-second d    -0.04            -0.039           3.43               +0.13
route-second e    -0.64            not run          not read           +0.14
================  ===============  ===============  =================  ================

The edge output budget works. In run a the path to ``e_ring_data[7]``
became a chain of ``sg13g2_inv_4`` and three ``sg13g2_inv_16`` behind the
flop, and its arrival fell from 4.17 ns to 3.43 ns. The fast-corner hold at
the edge outputs stayed at +0.13 ns or more. The internal setup paths did
not hold. Sign-off's slack group on run d read::

    fail setup/func/slow_1p08V_125C: -0.038741 ns (at least 0), u_fft.pass_q[1]$_SDFFE_PP0P_/Q to u_fft.write_data_q[58]$_DFF_P_/D; 5 of 10532 endpoints miss, by 0.09547 ns in all

Its electrical and clocks groups passed.

4. Causes
---------

The repair rounds on extracted wires change cells one at a time and leave
the nets of one-size cells slow. In run a the first round resized 47 cells
and buffered none, and ended with ``second_im[16]`` of butterfly 1 still
0.264 ns below its 0.25 ns margin. Run b allowed buffering there and inserted
no buffer either. Every round then routes its changed nets again, and the
next extraction finds the layout worse than the round's estimate, by 0.14
to 0.43 ns in runs a to c. In runs a and b one net rerouted by the first
round came out with a 5.7 ns edge at ``u_fft.word1_q[37]``, which the second
round mended. A setup margin in the tree's repair ends in a different
routing of butterfly 1, and in run c its long nets came out slower rather
than faster. The layouts differ by as much as 0.7 ns from one change to the
next, while the flow is repeatable: route-first c built again gave the same
figures to the last digit.

5. State
--------

The layout in use is route-first c, built again at 21:09 from the committed
scripts. Its figures are listed below.

===========================================  ======================================
Figure                                       Value
===========================================  ======================================
Setup WNS, sign-off (slow, func)             +0.021157 ns
Hold WNS, sign-off (fast)                    +0.13358 ns
Slack, electrical and clocks groups          pass
Clock insertion and skew, slow corner        2.178 ns and 0.420 ns
Minimum period in the slow Liberty view      8.61516 ns
Worst east clock-to-output, slow view        3.916 ns at ``e_ring_valid``
===========================================  ======================================

Both misses of the test top remain. Its slack group on these views, with
the top as committed at 21:41 (``build/signoff/quad.slack``), reads::

    fail output_setup/func/slow_1p08V_125C: -0.58551 ns (at least 0), u_copy3/e_ring_valid to e_ring_valid; 30 of 52 endpoints miss, by 10 ns in all
    fail min_period/func/slow_1p08V_125C: -0.10516 ns (at least 0), u_copy0/clk; 4 of 4 endpoints miss, by 0.4206 ns in all

The edge output budget is ready to be used once the internal paths of
butterfly 1 keep their slack through routing. The Liberty views of runs a to e were not made, so the arcs that
the top would read from them are not known, only the flow's arrivals.
Hold on the top's hop paths was not checked for the faster outputs. The
clock insertion was not touched, and the trunk still lies on Metal4.
