Closure, first pass
===================

Run closure-first is the layout of commit 6687e95: the RTL with the launch
fix and the linked transform stages, the outline fixed at 1,296.00 x
1,946.70 um, the placement regions that follow the data flow, one tie cell
for each tied pin, the clock and scan enable trees of fixed depth, and slew
limits of 1.0 ns on data and 0.33 ns on clock pins. It was built with
``make final``, ``make views`` and ``make quad`` on eight and four threads,
and judged by the project's own checks and by the whole sign-off of the
macro with ``--record``.

1. Changes and what each answered
---------------------------------

The changes landed in the order below. Each answers a finding of the
design review, Section 3.

======  ===========================================================  ==========
Item    Change                                                       Commit
======  ===========================================================  ==========
C5      Launch fix taken back in                                     e6b5ab0
Lock    Outline fixed in the settings, checked by the floorplan      ddfd04c
        check
C1, C6  Clock and scan enable trees of fixed depth                   42a79a1
C3      Slew limits in both SDC files                                39112a3
C4      Linked transform stages (attempt a3b)                        6ca55b8
C2      Placement regions                                            bb915fd
C3      One tie cell for each tied pin                               dc115f5
C3      Tree nets named apart from their cells, scan enable head at  1db6bb2,
        its pin                                                      6687e95
======  ===========================================================  ==========

Four layouts of this series failed a check on the way, and each failure
led to the next change:

- Without the placement regions, the linked stages' netlist failed global
  routing in the clock tree stage (GRT-0116: 1,119 nets across the band
  between ``u_wb0_lo`` and ``u_wb1_hi``, where 686 tracks cross).
- With the slew limits set, sign-off's electrical group found 210 to 240
  reset pins of resetless flops at 1.6 ns. One tie cell drove them through
  a buffer tree across the die, and the flow's timer had taken the
  constant net for a quiet one. ``repair_tie_fanout`` now gives every tied
  pin its own tie cell before global placement.
- The netlist reader of sign-off's gate-level simulation stopped on a tree
  cell and its net that had one name (``clock_tree_free_0``).
- The scan enable tree's delay cell drove the long net to the head at the
  middle of the loads at 1.58 ns of slew. The head now sits beside it.

2. Layout figures
-----------------

The table below compares the layout with route-third e, the last layout of
the frozen RTL.

===================================  ==================  ==================
Figure                               route-third e       closure-first
===================================  ==================  ==================
Placed standard cells                45,942              53,339
Utilization at the start             55.9%               57.4%
Setup slack, sign-off (ns)           +0.227              +0.399
Hold slack, sign-off, fast (ns)      +0.116              +0.142
Clock levels below ``clk``           13 to 23            11 for every sink
Insertion slow / typ / fast (ns)     2.178 / 1.364 /     2.161 / 1.366 /
                                     0.933               0.901
Skew slow / typ / fast (ns)          0.420 / 0.259 /     0.267 / 0.155 /
                                     0.190               0.089
``scan_en`` hold, fast (ns)          -0.020              +0.391
Slew limits                          library's 2.5 ns    1.0 ns data,
                                                         0.33 ns clock
===================================  ==================  ==================

The slack figures are those of the whole sign-off run (Section 3).
The clock figures are those of the project's clock check.

3. Whole sign-off of the macro
------------------------------

``signoff run signoff/acq.toml -j 8 --record`` ran on the working tree of
commit 6687e95, whose later commits changed only records and the mutant
proof script. It gave SIGNOFF PASS in 52 minutes, 49 of them in DRC::

    PASS  bench        15 of 15 items passed, 92 s
    PASS  electrical   19 of 19 items passed, 199 s
    PASS  slack        30 of 30 items passed, 208 s
    PASS  clocks       10 of 10 items passed, 348 s
    PASS  gatesim      24 of 24 items passed, 568 s
    PASS  mutants      3 of 3 items passed, 852 s
    PASS  lvs          11 of 11 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 2942 s
    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures it wrote to ``runs/signoff.csv`` are listed below.

========================  ===========
Figure                    Value
========================  ===========
Setup slack, slow         +0.399 ns
Hold slack, fast          +0.142 ns
Power, typical, workload  54.72 mW
IR drop, VDD / VSS        0.059% / 0.061% (at most 2%)
Block cycles              9,503
Transform cycles          7,698
Product pass cycles       521
Cells after synthesis     37,400
Timed endpoints           23,434
========================  ===========

The worst setup path is the 512x64 SRAM read of the Legendre table into
its read register, as the specification's Section 8.4 plans, and the worst
hold path lies inside butterfly 1::

    Startpoint: u_lt.u_macro          A_CLK at 1.939 ns, A_DOUT[30] at 8.712 ns
    Endpoint:   u_table.read_data[30]$_DFFE_PP_/D, arrival 9.424 ns
                                      0.3989   slack (MET), slow, setup
    Startpoint: u_fft.g_butterfly[1].u_butterfly.first_re[13]$_DFF_P_
    Endpoint:   u_fft.g_butterfly[1].u_butterfly.first_delay_re[13]$_DFF_P_
                                      0.1425   slack (MET), fast, hold

The clock group's slew at the typical corner is 142.96 ps against its
limit of 150 ps, the thinnest margin of the run. The leaves that the
balance makes weakest drive it.

4. Own checks
-------------

The project's own checks ran on the same GDS, in one ``make -k`` call, and
every one passed.

=======================  ===================================================
Check                    Result
=======================  ===================================================
Floorplan                every item, starting utilization 57.36%
Clock, three corners     11 levels, insertion 2.161 / 1.366 / 0.901 ns,
                         skew 0.267 / 0.155 / 0.089 ns
Scan flush               8 chains of 673 to 674 flops in one copy, 2,692 to
                         2,696 through four copies
Four-state               no unknown output in 442 cycles, RTL and netlists
Flat timing              1,728 hop checks within 0.255 ns, worst 0.010 ns
Strict antenna rules     31 rules passed at both levels
``scan_en``, shift mode  hold +0.391 ns fast, +0.986 ns slow; setup
                         29.044 ns slow
=======================  ===================================================

``scripts/tree_compare.sh`` built the RTL of the first freeze with the same
flow and held its clock tree to this one (Clock tree of fixed depth,
Section 3).

5. Not done
-----------

The four-copy top's whole sign-off is recorded in Section 6. The one-butterfly macro was not built with this flow. The tie cells
add about 5,500 cells, one for each tied pin, where a tie shared by a few
neighbouring pins would do. The placement regions hold only through global
placement.

6. Four-copy top
----------------

The test top was built from the macro's views of this run (``make views
quad``) and judged by its own checks above (scan flush through four copies,
flat timing, strict antenna rules) and by ``make quad-part``. Its output
setup at the slow corner misses by 0.012 ns at copy 3's ``e_ring_data[1]``,
where the top's flow had read +0.058 ns::

    fail output_setup/func/slow_1p08V_125C: -0.011637 ns (at least 0),
         u_copy3/e_ring_data[1] to e_ring_data[1]; 1 of 52 endpoints miss

The macro's arc from ``clk`` to that pin is 3.502 ns in its slow view. The
register ``u_ring.e_ring_data[1]`` also feeds the ring's own logic, and
repair reaches the pin from it through four inverters of the smallest sizes,
the output buffer and two hold buffers. The macro's path repair, which aims
the edge outputs at the top's budget, ended 0.507 ns short of its aim
(``5_4_paths``). Three trials at the top did not mend it:

=====================================================  ================
Trial                                                  Output setup
=====================================================  ================
Top as built                                           -0.0116 ns
Setup repair of the top aiming 0.05 ns and 0.15 ns      -0.0116, -0.0111
Output port buffers of the top sized to ``buf_8``       -0.0587 ns
Macro's port registers held at the mean arrival         -0.268 ns
Macro's output buffers joined to their registers        -0.082 ns, 3 ends
=====================================================  ================

The last two trials were separate builds of the macro. The first gave the
port registers a clock group of their own at the mean arrival; the earlier
clock brought more hold buffers onto the outputs and a longer arc
(3.756 ns). The second joined each output buffer to its register's output
past the repair inverters (18 outputs); the macro's path repair then ended
0.586 ns short of its edge aim and three outputs missed, the worst
``e_smp_first``. None of the trials was kept, and the miss is listed in
``signoff/pending`` with this cause. Hold repair on the outputs, which must
change no earlier than 0.15 ns after the mean clock arrival, and setup at
the top pull the same paths both ways, and a fix needs both judged
together.

The whole sign-off of the top (``signoff run signoff/acq_quad.toml -j 8
--record``) ran on the same layouts with the miss listed, in 2 h 3 min, most
of it in DRC. It gave SIGNOFF OPEN: every group passed but slack, which is
open on the listed row alone::

    OPEN  slack        35 of 36 items passed, 20 s
    PASS  electrical   19 of 19 items passed, 20 s
    PASS  gatesim      24 of 24 items passed, 367 s
    PASS  lvs          10 of 10 items passed, 1229 s
    PASS  mutants      2 of 2 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 7371 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN acq_quad (not signed off): 29 passed; open: slack;
        not applicable: frozen, rebuilt, faults, record

``levels`` passed on the macro's whole run of the same GDS. The figures
were written to ``runs/signoff.csv``: output setup -0.0116 ns, hold
+0.0216 ns, 219.1 mW for four copies at the typical corner.

7. Views
--------

``make view-manifest VIEWS_COMMIT=6687e95`` listed the 11 hand-off views
of this run with their make targets and SHA-256 sums, among them:

=====================  ================================================================
View                   SHA-256
=====================  ================================================================
GDS                    7e99e12d6e73fc029ee99b67c84b7bb483291d9285fb35f9eec2e5226f5241d0
LEF abstract           e63ba8010ed78506d4b2100dd0d4a66e7b2cf449121dec1881eb01a4fbe236b6
Liberty, slow corner   54d2e402d97844e77c198703990e07bc845e0009f53d04a4562671c236cb9538
Liberty, fast corner   2c5c4a3485a7ce5b55b84befc554e66cf10b0efe39ab56c8fbe6ed9dc6daae94
=====================  ================================================================
