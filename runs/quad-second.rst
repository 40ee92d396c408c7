Second layout of the four-copy test top
=======================================

.. image:: quad.png
   :width: 640

The first whole sign-off run of the test top, ``quad.full1``, failed the
extraction of the hop nets and the setup of the east outputs, among other
items. The hop nets now carry a wire of the top, and the clock reaches the
copies through one buffer each. The picture shows the run quad roots
(``make quad-picture``).

1. Runs
-------

Every layout below was made with ``make quad`` on the routed macro's
hand-off views of 20:17, and checked by ``signoff run --only`` under the
folder named against it. Each of those runs read the frozen copy of the
macro's views that ``quad.full1`` read (``-D acq_build``), which was the
same as the macro's views at the time. The runs are listed below.

==============  ========  ===============  ==========================================
Run             Commit    Sign-off run     Layout
==============  ========  ===============  ==========================================
quad htree2     0067d61   ``quad.full1``   The H-tree of quad views, no hop wires
quad hops       9666198   ``quad.part2``   quad htree2 with a wire on each hop net
quad roots      c1f998d   ``quad.part9``   quad hops with one clock buffer a copy
==============  ========  ===============  ==========================================

``quad.full1`` was the whole run, on frozen copies of the top's files. The
trials of section 3 were made from uncommitted edits of
``flow/quad_cts.tcl``, which were then dropped.

2. Parasitics of the hop nets
-----------------------------

Every sign-off corner of ``quad.full1`` failed in the same way::

    fail slow_1p08V_125C: 132 of 596 loaded nets have no or partial
    parasitics (unrouted or open?): _001_, _002_, _003_, _004_, _005_
    and 127 more

The 132 nets are exactly the hop nets, the 43 forward bits and
``e_smp_ready`` between each pair of abutted copies. Their pins touch
across the copies' edge, so the router draws nothing on them, and the
extraction writes no entry for a net without wire. The tie, port and clock
nets were all extracted.

The finish stage now finds every net that joins two copy pins and has no
wire, and draws a wire of the top on the pins' layer from the centre of one
pin shape to the centre of the other. The wire is 0.20 um wide and stays
inside the two shapes (Metal3, 0.72 x 0.20 um each), so it adds no metal to
the GDS. The stage stops if such pins do not abut on one layer, or if any
net with two or more pins is left without wire. The entry of ``_001_`` in
the slow corner's SPEF of ``quad.part2``::

    *CONN
    *I *72312:e_smp_ready I *D acq
    *I *72315:w_smp_ready O *D acq
    *RES
    1 *72315:w_smp_ready *72312:e_smp_ready 0.4048

The parasitics group passed at all three corners in ``quad.part2`` and
``quad.part9``, with 596 of 596 nets extracted. The routing and antenna
groups passed on the same layouts.

3. Output setup
---------------

Every miss of ``output_setup/func/slow`` is an east output of copy 3, which
must reach the port 4.005 ns after the ideal edge (8.51 ns less 0.255 ns of
uncertainty and 4.25 ns of output delay). The worst path of ``quad.full1``::

    0.1918 ^ clock_root117/X (sg13g2_buf_16)
    0.4507 ^ clock_east119/X (sg13g2_buf_16)
    0.4774 ^ u_copy3/clk (acq)
    4.4855 ^ u_copy3/e_ring_valid (acq)
    4.6534 ^ output70/X (sg13g2_buf_1)
   -0.6488   slack (VIOLATED)

The copy's own clock-to-output, 4.008 ns, is over the whole budget, so the
top can only shorten the miss. Its share is the clock arrival at the copy's
clk pin and the port buffer. The clock arrival also sets the slew at the clk
pin, and the copy's model lengthens its clock-to-output with that slew by
about 0.4 ns for every nanosecond. The trees tried are compared below, from
the worst path of each sign-off run.

==================================  ==========  =======  =======  ========  =========  ======
Tree                                Sign-off    Arrival  Slew at  Copy to   Slack      Misses
                                    run         (ns)     clk (ns) out (ns)  (ns)
==================================  ==========  =======  =======  ========  =========  ======
H-tree, two levels (quad htree2)    quad.full1  0.477    0.101    4.008     -0.649     39
One root for all four copies        quad.part3  0.350    0.323    4.100     -0.613     35
The same, wires four times as wide  quad.part4  0.346    0.322    4.100     -0.609     35
One root for each pair              quad.part5  0.349    0.304    4.092     -0.605     31
The same, a buffer at each pin      quad.part6  0.495    0.046    3.974     -0.633     37
One root for each copy (quad roots) quad.part9  0.370    0.198    4.051     -0.586     30
The same, copies 1 and 2 on buf_8   quad.part8  0.355    0.241    4.068     -0.587     30
==================================  ==========  =======  =======  ========  =========  ======

The misses are counted out of 52 endpoints. The clock port lies at the mean
offset of the four clk pins, so copies 0 and 3 are 1,944 um of wire from it.
The wire's resistance is what limits every tree. Extraction gives 570 ohm
for the 1,296 um of Metal5 from a branch to copy 3 at twice and at four
times the default width alike, because it takes a wire's resistance at its
layer's default width, so widening the clock nets bought nothing. A buffer
at each clk pin cleans the slew but adds its delay behind the whole wire.
The tree kept drives each copy from a buffer of its own beside the port.
The clock port then sees four buffer inputs, and its delay under the
constraints' driving cell rose from 0.027 to 0.094 ns.

The port buffers are sized to ``sg13g2_buf_1`` by repair. In the router's
timing of quad htree2, ``sg13g2_buf_2`` gained 0.006 ns on ``e_ring_valid``
and ``sg13g2_buf_4`` lost 0.02 ns to its larger input load on the copy's
pin. The buffer stays, since every switching port needs one, and its size
was left to repair.

The top thus gives 0.063 ns. The remaining 0.586 ns lies in the copy's
clock-to-output, counted from its clk pin.

4. Sign-off figures
-------------------

The figures of the groups that were run on both layouts are listed below.

====================================  ================  ================
Figure                                quad htree2       quad roots
====================================  ================  ================
Sign-off run                          quad.full1        quad.part9
Nets extracted, each corner           464 of 596        596 of 596
Setup WNS, output, func, slow (ns)    -0.649            -0.586
Endpoints that miss, sum (ns)         39, 12.2          30, 10.0
Minimum period at clk, slow (ns)      -0.105            -0.105
Hold WNS, func, fast (ns)             +0.108            +0.111
Latest arrival at clk, slow (ns)      0.449 to 0.452    0.273 to 0.335
Cells (hold cells, diodes)            345 (210, 12)     342 (210, 12)
Cell area (um2)                       4,496.1           4,474.3
Signal wire (um)                      47,578            47,554
====================================  ================  ================

The arrivals are the router's on its own extraction at the slow corner, and
the other figures are sign-off's. The minimum period item comes from the
macro's slow view of its clk pin and does not depend on the top. The
placement, electrical, routing, clocks and antenna groups pass on quad roots.

5. DRC and LVS
--------------

LVS of ``quad.full1`` passed (10 of 10 items), with the copies as black
boxes checked in the macro's own run. DRC of ``quad.full1`` had not ended
when this record was written. Eight of its nine rule decks had finished
with no marker (wells, front end, back end and five of the six decks of the
extra rules). The sixth deck of the extra rules had run for an hour and was
still running, so the DRC group has no verdict here.

Neither DRC nor LVS was run on quad roots. Its hop wires lie inside the
copies' pin shapes, but its clock nets were routed again, and only the
router's own check (no violation) covers them.

6. Checks of the flow
---------------------

The finish stage was run once from the routed layout with the drawing of
the hop wires skipped, and stopped as it should::

    hop: 0 nets between abutted copies get a wire of the top
    Error: ... hop: 132 nets still have no wire: _001_ _002_ _003_ ...

7. Not checked
--------------

The sign-off groups other than parasitics, slack, electrical, placement,
routing, clocks and antenna were not run on quad hops or quad roots, and
their DRC, LVS and GDS checks are still those of ``quad.full1``. The shift
mode was timed only by the slack group.
