First clock tree, routing and GDS of the macro
==============================================

.. image:: acq-route.png
   :width: 320

The picture shows run route-first c (``make picture-route``): the routed
macro with its fill, the logic column on the west and the SRAM column on the
east, where the routes that cross the channels run over the macros on Metal5
and TopMetal1.

1. Runs
-------

The placed macro of ``place-first.rst`` (BUTTERFLIES = 2) was carried to a
final DEF, netlist and GDS three times. The runs are listed below.

================  ========  =======================================================
Run               Commit    Stages
================  ========  =======================================================
route-first a     none      Tree, global and detailed routing, final views. Last
                            repair on global routes
route-first b     none      As a, with port buffers, clusters of at most 60 um and
                            two repair rounds on nominal extracted wires
route-first c     8b992d5   As b, with the extracted wires scaled for each corner
================  ========  =======================================================

Runs a and b were made from the stage scripts as they stood before they were
committed. Each run was judged by ``make slack``, which is sign-off's slack,
electrical and clocks groups, and run c also by ``make check-clock``. The
wall times of run c, on 8 threads of a machine shared with other jobs, are
listed below.

========================  ===========
Step                      Wall (s)
========================  ===========
Synthesis to placement    27.9
``4_cts``                 41.4
``5_1_grt``               24.1
``5_route``               236.2
Extraction, 3 times       155.5
``5_2_eco``               35.2
``5_3_eco``               7.6
``6_final``, GDS, report  13.0
========================  ===========

2. Clock tree
-------------

Four ``sg13g2_buf_16`` form the trunk from the clock pin at (260.2, 0.7) um
to the root at (250.8, 973.4) um, in the middle of the logic column. Its
nets carry a rule of twice the width and spacing. The router laid them on
Metal4, not on TopMetal1 as the plan has it. The tree builder added 1,460
inverters and buffers below the root, with the SRAM clock pins and the four
gated branches balanced against the flops. It reported::

    [INFO CTS-0901]  Latency 1659.5 - 1930.2 ps, skew 270.8 ps, largest slew at a register 50.6 ps, wire 119277 um

The clock check reads every flop and SRAM clock pin at its late arrival,
with the SDC's 5% derate, on extracted wires. Its results on run c are
listed below.

========  ===============  ==========  ====================================
Corner    Insertion (ns)   Skew (ns)   Earliest sink
========  ===============  ==========  ====================================
slow      2.178            0.420       ``u_lt.u_macro/A_CLK`` at 1.757 ns
typ       1.364            0.259       ``u_lt.u_macro/A_CLK`` at 1.106 ns
fast      0.933            0.190       ``u_lt.u_macro/A_CLK`` at 0.743 ns
========  ===============  ==========  ====================================

Both limits (2.7 ns and 0.6 ns) hold at every corner, and the slow-corner
insertion lies 0.12 ns under the plan's 2.3 ns. Sign-off's own figures for
run c are a mean arrival of 1.912 ns, a skew of 0.249 ns, a port-register
skew of 0.088 ns and a clock slew of 34.4 ps at the typical corner.

3. Routing
----------

Global routing of run c holds back 65% of Metal2, 50% of Metal3 and 15% of
the layers above. Demand passes that reduced capacity at the mouths of the
channels, though every edge still has free tracks::

    [INFO GRT-9010] 5520 gcell edges exceed the adjusted capacity by 8876 tracks; all have free tracks.
    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 143% near (619.2, 475.2) um.

Detailed routing closed with no violation in 236 s, with 2,979,829 um of
wire (Metal2 551,492, Metal3 1,022,770, Metal4 585,852, Metal5 710,381,
TopMetal1 109,332). Global routing found 120 antenna violations. Diodes and
the detailed router's own cure left none, and ``check_antennas`` found none
after either repair round. Each repair round rerouted its nets to no
violation.

4. Timing and limits
--------------------

The main figures of the three runs, from sign-off's slack, electrical and
clocks groups, are listed below. Slacks are the worst over both modes,
setup at the slow corner and hold at the fast corner.

===========================================  ===============  ===============  ===============
Figure                                       route-first a    route-first b    route-first c
===========================================  ===============  ===============  ===============
Setup WNS (ns)                               -1.138           -0.087           +0.021
Setup TNS (ns)                               -11.47           -0.159           0.000
Setup endpoints missed                       20               4                0
Hold WNS (ns)                                +0.022           +0.122           +0.134
Pins over slew limit, slow corner            17               0                0
Pins over capacitance limit, slow corner     23               1                0
Ports without a buffer                       3                0                0
Clock pins over 150 ps slew, typical         2                0                0
Verdict of the three groups                  fail             fail             pass
===========================================  ===============  ===============  ===============

The flow's own report on run c (``6_report.log``) reads +0.01 ns of setup
and +0.13 ns of hold, within 0.02 ns of sign-off. The design area is
1,558,485 um2 (63% of the core), against 1,487,018 um2 after placement. Run c
has 45,909 cells besides the 76,765 fill cells and the SRAMs: the clock
tree, 107 port buffers, 1,463 delay cells of hold repair and 13 antenna
diodes are among them.

The worst setup path of run c, from sign-off's report::

    setup/func/slow_1p08V_125C: 0.021157 ns (at least 0), u_fft.word0_q[50]$_DFF_P_/Q to u_fft.g_butterfly[1].u_butterfly.second_im[16]$_DFF_P_/D
    hold/func/fast_1p32V_m40C: 0.13358 ns (at least 0), u_fft.g_butterfly[1].u_butterfly.first_re[12]$_DFF_P_/Q to u_fft.g_butterfly[1].u_butterfly.first_delay_re[12]$_DFF_P_/D

5. Causes and fixes
-------------------

In run a the last repair ran on global routes. Detailed routing then took
long ways round the crowded channel mouths, so some nets came out far
longer than their global routes. The net of
``u_fft.g_butterfly[1].u_butterfly.second_im[14]`` runs about 1.4 mm, loads
its flop with 334 fF and was the worst setup path, at a slew of 2.1 ns. The
router's view of the layout had put 60 fF on it. Two repair rounds now run
on the routed layout as OpenROAD extracts it, with only the changed nets
routed again (``5_2_eco`` and ``5_3_eco``).

In run b the rounds read nominal wires, while sign-off reads the slow corner
on maximum wires. The net of ``u_port_c.read_data[86]`` has 174.2 fF of wire
in the nominal extraction and 195 fF in sign-off's, about 12% more, which
left setup 0.087 ns short and one driver at 301.1 fF. The
extraction for the rounds and for the clock check is now scaled by 1.12 at
the slow corner and 0.88 at the fast corner.

Also in run a, one leaf net of the tree, ``clknet_leaf_70__00514_``, had
sinks on both sides of ``u_wb1_hi`` (at 631 and 812 um) and 1,279 um of
wire, and its sinks saw 191.9 ps of slew at the typical corner. Clusters are
now held to 60 um across. The ports ``e_ring_valid``, ``rst_n`` and
``w_smp_valid`` met logic with no buffer, so every switching port now gets
one before the tree.

6. Open points
--------------

The setup margin of run c is 0.021 ns at the slow corner. Sign-off takes
its maximum and minimum wires as the nominal capacitance times 1.12 and
0.88, as its corners group notes. The flow scales resistance by the same
factors, which makes its slow corner a little slower than sign-off's, and
its figures agree with sign-off's to about 0.04 ns. The typical corner is
checked but not repaired.

The ``scan_en`` tree reaches all 4,827 scan enables of flops and clock gates
at a fanout of 8 or less, but through up to 30 cells, and its delay is not
timed, because both modes hold ``scan_en`` by case analysis.

The router reads the SRAMs' limit on ``A_DOUT`` load (``6.4e-14`` in a
library whose unit is 1 pF) as nearly zero, and each repair reports 512
drivers over it. Sign-off reads it as 64 fF, and every ``A_DOUT`` pin meets
it. The trunk lies on Metal4, and TopMetal1 for it is untried.

Besides slack, electrical limits and clocks, sign-off's placement, grid,
macros, routing, antenna, parasitics and corners groups pass on run c
(``build/signoff/acq.layout``). The routing group notes that the router's
checker skips some LEF58_ENCLOSURE rules and holds the trunk's nets to the
LEF's spacing rather than to their own rule. The kit's DRC and LVS decks
pass on run c as well (``build/signoff/acq.decks``, 2,206 s and 793 s),
with the SRAMs as black boxes and without the density rules. Power, IR
drop, gate-level simulation and equivalence have not run on run c. A whole
sign-off run of route-first a failed only slack, clocks, electrical limits
and the record, and passed all of those. ``A_DLY`` of
every SRAM is tied high by a ``sg13g2_tiehi`` cell, as read from the placed
database, and the macros have no ``B_DLY`` pin.
