Antenna rules and scan enable timing of the routed layouts
==========================================================

Two checks were added for what sign-off does not judge. The antenna check
runs the kit's antenna deck with its diode credit made strict on the GDS of
the macro and of the four-copy top, and both pass. The scan enable check
times ``scan_en`` in the shift mode, where both modes otherwise hold it by
case analysis, and it finds one hold miss of 0.020 ns at the fast corner.
Both ran on the layouts of route-first c and of the four-copy top of commit
c1f998d, which the clean-checkout build of commit e4aecbb made again with
the same DEF and netlists.

1. Antenna rules
----------------

The kit's deck passes a gate whose net reaches a diode only through a higher
metal, and the router's abstract of the macro carries no antenna area, so a
net of the top that ends on a copy's input is not judged by the router
either. ``scripts/check_antenna.py`` derives a stricter deck from the kit's
at run time, in which a diode counts only for the nets that reach it, runs
it on the merged GDS and fails on any violation, on a report without its
rules, or on a kit deck whose text no longer takes the edits. ``make
check-antenna`` runs it on both levels side by side.

The results are listed below.

==========  ============================  =====  ==========  ======
Level       GDS                           Rules  Violations  Wall
==========  ============================  =====  ==========  ======
acq         ``build/acq/final.gds``       31     0           17 min
acq_quad    ``build/acq_quad/final.gds``  31     0           25 min
==========  ============================  =====  ==========  ======

Wall times are those of a first run by hand with the same deck, on one
core each. Under the load of a sign-off run the make target took about 30
minutes.

The check was seen to fail. ``make test-check-antenna`` judges six broken
reports and a changed kit deck, each of which fails with its message, and
then the macro's GDS with its 13 antenna diodes taken out
(``tests/antenna/strip_diodes.py``)::

    fail  Ant.b_Metal3       12 violations
    fail  Ant.b_Metal4       14 violations
    fail  Ant.b_Metal5       26 violations
    fail  Ant.b_TopMetal1    26 violations
    fail  Ant.b_TopMetal2    26 violations
    check_antenna: 104 violations in acq

2. Scan enable
--------------

Sign-off holds ``scan_en`` at 0 in mode ``func`` and at 1 in mode ``shift``,
so the tree that carries it to 4,823 scan flops and 4 clock gates is never
timed. ``scripts/check_scan_enable.tcl`` extracts the routed macro at a
corner, reads the shift mode's constraints, releases the case analysis and
times every path from ``scan_en`` with the south inputs' budget (3.40 ns
late, 0 ns early, from the mean clock arrival). It fails on a miss, on fewer
endpoints than scan flops, or on a layout without wires. ``make
check-scan-enable`` runs the three corners.

The results are listed below.

======  =============  ===================  ===========  ========
Corner  Endpoints      Setup (ns)           Hold (ns)    Verdict
======  =============  ===================  ===========  ========
slow    4,827          +28.119              +0.115       pass
typ     4,827          +31.314              +0.032       pass
fast    4,827          +33.147              -0.020       FAIL
======  =============  ===================  ===========  ========

The hold miss is at one flop, ``u_fft.g_butterfly[0].u_butterfly.u_cmul.
im_im[24]``, whose branch of the tree is short while its clock arrives
late. It is listed in ``signoff/pending`` as ``scan_enable_hold``. It asks
for one hold buffer on that branch. Until then a tester must not change
``scan_en`` within 0.1 ns of the active clock edge, which a tester that
changes it half a shift period away from the edge never does. The setup
slack of 28.1 ns at the slow corner means the tree settles in about 8 ns,
so ``scan_en`` cannot be switched between two edges of the 8.51 ns
functional clock. Launch-off-shift testing at speed is therefore not
supported, and nothing in the specification asks for it.

``make test-check-scan-enable`` runs the check on the routed macro, which
passes at the slow corner, and on four broken inputs, each of which fails:
a shift clock of 5 ns (setup), the placed layout without wires, an unknown
corner and a missing layout.

3. Not run
----------

The antenna check is not part of sign-off's own antenna group, which passed
on both levels. Neither check was run on the layout of route-third e.
