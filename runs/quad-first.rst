First layout of the four-copy test top
======================================

.. image:: quad.png
   :width: 640

The picture shows the latest layout (``make quad-picture``), now the run
quad roots of the second layout's record: the four copies abutted west to
east, the TopMetal2 straps over the whole die, and the south margin with the
clock tree, the ties and the scan and reset buffers. The hold cells of the
west ports lie in the west margin.

1. Run
------

The test top was taken from its netlist (``make synth-quad``) through
floorplan, grid, placement, clock tree, routing, fill and GDS with
``make quad``. Three runs are recorded. The first two were made before the
routed macro's views existed, on trial views (``QUAD_COPY=trial``): a LEF
abstract and slow and fast timing models written from the placed macro,
with a plain clock tree built in the model's session only. Their figures
that touch a copy are estimates, and their GDS has empty copies.

=============  ========  ==============================================
Run            Commit    Copies and clock tree
=============  ========  ==============================================
quad ctree     af82bd4   trial views, the tree builder's own tree
quad htree     97c41da   trial views, the H-tree of ``flow/quad_cts.tcl``
quad views     bb9e03e   hand-off views and GDS of the routed macro,
                         H-tree, diodes at far-driven copy inputs
=============  ========  ==============================================

Each run was checked by ``signoff run --only
slack,electrical,clocks,placement,routing``. quad views used
``signoff/acq_quad.toml`` itself. The two trial runs used a scratch copy of
it in which the copy's LEF and Liberty name the trial views. That copy gives
the slow model for the typical corner too, so its typical-corner figures
mean nothing and are left out.

2. Floorplan
------------

The die is the row of copies and its margins. The figures are listed below.

==============================  ======================================
Figure                          Value
==============================  ======================================
Die (um)                        5,241.60 x 1,985.76
Copy (um)                       1,296.00 x 1,946.70, orientation R0
Copies at x (um)                28.80, 1,324.80, 2,620.80, 3,916.80
Margins (um)                    west 28.80, east 28.80, south 37.80,
                                north 1.26
Rows                            9 under the copies, full height in the
                                west and east margins
Ports                           107, each on the layer of the copy pin
                                it faces
==============================  ======================================

The copies are placed in the order of the tie cells on their copy_id pins,
so the copy tied to ID k lands k-th from the west whatever its instance name.
Each west and east port sits at the height of the copy pin that it feeds.
The clock, reset and scan enable ports sit on the south edge at the mean
offset of their four copy pins (clk at x = 2,232.96 um), and the scan ports
under the scan pins of copy 0 and copy 3. The margins are whole tracks, so
every copy pin lies on the top's tracks. The west margin was first 19.20 um;
global routing then found its band of port and hold cells the tightest area
of the die (93% of what detailed routing can fill). At 28.80 um the same
band fills 53% in quad htree.

3. Power grid
-------------

TopMetal2 pairs of 6 um straps at a pitch of 60 um run over the whole die
and are the top's supply pins. A macro grid joins them to the copies'
TopMetal1 straps. TopMetal1 pairs of 3 um at 59.995 um, stretched from
60 um so that a pair lands in each side margin, come down to the Metal1
rails and are cut away over the copies. ``check_power_grid`` finds both
nets connected and every supply pin joined. IR drop was not run.

4. Cells
--------

The top's own cells of quad htree are listed below. Fill is not
counted.

====================================  =====
Cells                                 Count
====================================  =====
Port buffers (one at each port)       106
Hold cells on the port paths          260
Buffers of repair (slew, load)        31
Ties, one at each copy_id pin         8
Clock tree                            3
Antenna diode                         1
Total, against the limit of 500       409
====================================  =====

5. Clock tree
-------------

The H-tree runs on the middle row of the south margin. A root buffer
(sg13g2_buf_16) above the clock port drives a branch buffer midway between
copies 0 and 1 and another midway between copies 2 and 3, and each branch
drives its two clk pins. Every copy is 1.5 copy widths of wire and two
buffers from the port, and the tree's nets have twice the width and spacing.
The tree builder's own tree in quad ctree had four levels and nine
buffers. Arrivals at the copies' clk pins, on extracted wires, are compared
below.

====================================  ================  ================
Figure                                quad ctree        quad htree
====================================  ================  ================
Latest arrival, slow (ns)             0.799             0.589
Earliest arrival, fast (ns)           0.310             0.220
Spread over the four copies (ns)      0.004             0.006
====================================  ================  ================

6. Routing
----------

Global routing ended with no overflow, and detailed routing with no
violation after its first pass. Antenna repair put one diode and two
metal bridges on nets into copy inputs. ``check_wiring`` found no fault,
and the routing group of the sign-off run passed, opens included, with the
hop nets joined only by the abutted copy pins. Signal wire is 49,970 um
(Metal5 28,063, Metal3 16,654), with 1,970 vias.

7. Timing
---------

Sign-off's figures of both runs are listed below.

====================================  ================  ================
Figure                                quad ctree        quad htree
====================================  ================  ================
Setup WNS, func, slow (ns)            -0.231            -0.052
Setup endpoints that miss             21 of 52          7 of 52
Hold WNS, func, fast (ns)             not read          +0.115
Hold WNS, func, slow (ns)             not read          +0.832
Cells                                 442               409
====================================  ================  ================

The hold figures of quad ctree were not read before its report was
overwritten. Every setup miss is an east output of copy 3. The worst path of
quad htree, from sign-off's report::

    0.5255 ^ clock_east148/X (sg13g2_buf_16)
    0.6236 ^ u_copy3/clk (acq)
    3.6744 ^ u_copy3/e_ring_data[7] (acq)
    4.0562 ^ output69/X (sg13g2_buf_1)
    4.0050   data required time
   -0.0517   slack (VIOLATED)

The top adds the tree's 0.62 ns and the port buffer's 0.38 ns to the copy's
own 3.05 ns, whose output slew of 1.1 ns comes from the trial model.

8. Port budgets
---------------

The top has no registers of its own, so the mean clock arrival that its
port budgets count from is that of the ideal clock: ``at_mean_arrival clk``
returns ``-clock clk`` in an OpenROAD session as in the router.
The copies' clk pins are reached later by the top's tree and then by each
copy's own tree. Two things follow. An input must be held back by both
insertion delays. In quad ctree, before repair, hold missed by up to
1.1 ns at the fast corner and 1.9 ns at the slow one on every west input,
every scan input and e_smp_ready. The padding costs 260 of the 409 cells of
quad htree. An output of copy 3 loses both
insertion delays against its 4.25 ns budget, which is the setup miss above.
Inside the chip the neighbour of an array edge is clocked like a copy, so
the budgets were meant to count from the copies' clock arrival. Counting
them from a copy's clk pin would change ``constraints/acq_quad.sdc`` and what
sign-off's sdc check holds it to, and is left to a decision on the
constraints. On the routed macro's views (section 10) the output miss grew
to 0.71 ns, while the hold cells fell to 215.

9. Checks of the flow
---------------------

The stages stop on a wrong input. Each of the checks below was run once on
a broken copy and failed as it should.

=====================================  =====================================================
Broken input                           Stage and message
=====================================  =====================================================
SDC without the east output delays     floorplan: check_setup finds 88 gaps
Copy 2 tied to copy 1's ID             floorplan: expected copies 0 to 3, found IDs 0 1 3
West margin of 28.70 um                floorplan: margin_west ... not a whole number of
                                       0.48 um steps
No buffer on scan_en                   placement: 1 ports have no buffer of their own
Copy LEF missing                       make: the file is missing, nothing rebuilt
Top GDS without the copies' layout     merge: cell acq has no layout
=====================================  =====================================================

10. Run on the hand-off views
-----------------------------

quad views laid the top out on the routed macro's LEF abstract and its slow
and fast Liberty views, and merged its GDS (277 cells) with the macro's.
The figures below are sign-off's, but for the arrivals, which are the
router's on extracted wires.

====================================  ================
Figure                                quad views
====================================  ================
Latest arrival at clk, slow (ns)      0.473 to 0.476
Earliest arrival at clk, fast (ns)    0.192 to 0.193
Setup WNS, func, slow (ns)            -0.710
Setup endpoints that miss             38 of 52
Minimum period at clk, slow (ns)      9.573 (-1.063)
Hold WNS, func, fast (ns)             +0.144
Cells (215 for hold, 50 diodes)       412
Router violations, opens, shorts      0
====================================  ================

The placement, electrical, routing, clocks, grid, macros and antenna groups
pass. Two items of the slack group fail, and neither can be mended in the
top.

The east outputs of copy 3 miss by up to 0.71 ns. The copy's own
clock-to-output is now 3.77 ns, with an output slew of 1.46 ns, and the
top adds the tree's 0.47 ns and the port buffer's 0.42 ns, against the
4.0 ns that an output budget counted from the ideal clock leaves (section 8).
A scratch run with the port delays counted from ``u_copy1/clk`` instead (an
uncommitted copy of the SDC) left -0.23 ns and needed 161 hold cells where
the committed SDC needs 215. The rest is the copy's clock-to-output, counted from its clk
pin, and the port buffer behind its slow edge.

The copies' clk pins carry a minimum period of 9.573 ns in the macro's slow
view, which misses the 8.51 ns clock by 1.06 ns. The figure belongs to the
macro's own paths, not to the top.

The first layout on these views failed sign-off's antenna check on two
scan hops (ratio 938 on Metal3 at ``u_copy3/scan_in[1]``, 799 at
``u_copy1/scan_in[2]``). A copy input reaches its gate only on Metal5, so
the router, which then sees no gate on the lower layers, had bridged those
nets near their drivers and left 500 um of Metal3 on the pin's side. A
diode beside every copy input whose driver stands over 100 um off (36 of
them: the scan hops, clock, reset and scan enable) cured both.

A run of the power and ir groups passed with a drop of 0.034% (0.41 mV),
but on 0.19 mW, the top's own cells alone: sign-off counts a copy's power
from the macro's own sign-off run, which has not been made. The figure
therefore says nothing yet about the TopMetal2 grid under the copies'
current.

The router's own check still finds twelve hop nets over the rule, on bits
w_ring_data[1], w_smp_data[22], w_smp_data[26] and w_smp_data[27] of
copies 1, 2 and 3, with a cumulative ratio of up to 279.5 on Metal5 against
200. The driving copy's LEF gives its diffusion on TopMetal1 alone, so by
that count the receiving gate sees both copies' Metal5 with no diode.
Sign-off's antenna check passes these nets. A hop net has no wire and no row
in the top, so a cure, if the kit's deck confirms the fault, lies in the
macro.

11. Not checked
---------------

The shift mode was timed only through func-mode views. IR drop under the
copies' power, DRC, LVS and the kit's antenna deck were not run on the top,
nor were the sign-off groups other than those named above. The macro's GDS and views were both
made from its routed database as it stood at the time of quad views.
