First whole sign-off of both levels
===================================

The macro was signed off whole twice, on the first routed layout
(route-first a) and on the layout in use (route-first c, scripts of commit
8b992d5). The four-copy top was signed off whole twice on route-first c's
views: once before its misses were worked through in runs of single groups,
and once after. Every run below is ``signoff run`` on the
configuration named, and its folder under ``build/signoff`` is given.

1. Macro
--------

The table lists the groups that failed in either run of the macro. Every
other group passed in both: lock, design, size, structure, crossings, equiv,
rtl, bench, coverage, mutants, gatesim, grid, placement, macros, routing,
antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
exceptions and goals.

===========  ==============================================  ==========================
Group        route-first a (``acq.full1``)                   route-first c (``acq``)
===========  ==============================================  ==========================
slack        FAIL, setup -1.138 ns, 20 endpoints             PASS, setup +0.021 ns
electrical   FAIL, 17 slews, 23 loads, 3 ports unbuffered    PASS
clocks       FAIL, clock slew 192 ps on 2 pins at typical    PASS
record       ERROR, no row in ``runs/signoff.csv``           N/A, 14 figures written
verdict      SIGNOFF FAIL                                    SIGNOFF PASS
===========  ==============================================  ==========================

Route-first a was the layout before the repair rounds on extracted wires,
and ``runs/route-first.rst`` gives the cause of each miss. The lines below
are from the summary of the run on route-first c::

    PASS  slack        30 of 30 items passed, 213 s
    PASS  clocks       10 of 10 items passed, 328 s
    PASS  electrical   19 of 19 items passed, 204 s
    PASS  lvs          11 of 11 items passed, 895 s
    PASS  drc          3 of 3 items passed, 2469 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run on route-first c gave the figures below.

=====================================  ====================
Figure                                 Value
=====================================  ====================
Setup slack, slow, func                +0.021 ns
Hold slack, fast                       +0.134 ns
Mean clock arrival, slow               1.912 ns
Clock skew, slow                       0.249 ns
Port register skew                     0.088 ns
Clock slew, typical                    34.4 ps
Placed cells                           45,909
Cell area                              699,197 um2
Utilization                            63.0%
Power, workload run                    56.8 mW
Static IR drop                         0.068% (0.815 mV)
DRC and LVS                            0 violations, LVS clean
Line and branch coverage               100% and 99.7%
Mutants caught, all and control        93.3% and 95.0%
=====================================  ====================

2. Four-copy top
----------------

The whole run ``quad.full1`` (commit 0067d61, on frozen copies of both
levels' files) failed four groups. Each was answered and run again alone,
as the table shows. Its DRC did not finish: the run was stopped after an
hour, with the sixth extra rule deck still running, so that the macro's
final run could start.

===========  =============================================  ==================================================
Group        ``quad.full1``                                 Answer and the run that shows it
===========  =============================================  ==================================================
parasitics   FAIL, 132 of 596 nets without parasitics       Wires on the hop nets inside both pin shapes:
             (the hop nets between abutted copies)          PASS, 596 of 596 (``quad.part9``, commit 9666198)
gatesim      FAIL, 0 of 8, the stream's reset assertion     Assertions judged once the internal reset has
             at the first edge from random starts           acted: PASS, 8 of 8 (``quad.gs``, commit 0067d61)
mutants      FAIL, 22 of 30 and 13 of 20                    Eight more bench runs: PASS, 30 of 30 and 18 of 20
                                                            (``quad.mut``, commit 1b0b124)
slack        FAIL, output setup -0.649 ns (39 of 52),       One clock buffer per copy: -0.586 ns (30 of 52)
             clock period -0.105 ns on the macro's view     and -0.105 ns (``quad.part9``, commit c1f998d),
                                                            both in ``signoff/pending``
===========  =============================================  ==================================================

The other groups of ``quad.full1`` passed: lock, size, design, structure,
equiv, crossings, antenna, placement, grid, rtl, electrical, corners,
clocks, constrained, exceptions, macros, bench, sdc, power, coverage, ir,
routing and lvs.

The second whole run, ``acq_quad`` (commit 1b0b124, layout of c1f998d, with
``--record``), came after the macro's run on route-first c passed. Its
summary reads::

    OPEN  slack        34 of 36 items passed, 232 s
    PASS  gatesim, mutants, parasitics, lvs, routing, ir and 21 more groups
    ERROR drc          2 of 3 items passed, 2746 s
            error run: klayout exited with -9: no output
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL acq_quad (not signed off): 27 passed; failed: drc; open: slack

The slack items are the two rows of ``signoff/pending``: output setup
-0.586 ns at ``e_ring_valid`` (30 of 52 outputs) and -0.105 ns of clock
period at each copy's ``clk``. The check ``levels`` found the macro's run
passing on the same GDS and RTL. The DRC has no verdict. Its two longest
extra rule decks were stopped by hand after 26 minutes, by mistake, while a
separate DRC-only run of the top was being stopped to free memory; in
``quad.full1`` the same decks had been stopped after 59 minutes. The decks
that ended found nothing, and the copies are judged inside their own run.
A whole run that leaves the DRC at least 70 minutes is still to be made.

3. Not run or not judged
------------------------

- The test top's port paths to its own ports differ between flat timing and
  the Liberty views by the copies' clock insertion, and flat timing shows
  setup misses on a few inputs where the top's hold repair, made on the
  views, put delay cells (``runs/views-first.rst``). Neither check judges
  those paths, and they are not in ``signoff/pending``.
- The IR drop of each level is sign-off's, with the grid fed over all its
  top straps. The drops of the two levels add, and their sum was not judged
  against the 3% of the specification as one figure.
