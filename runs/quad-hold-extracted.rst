Hold of the test top on extracted wires
=======================================

The four-copy test top ``acq_quad`` meets hold at its edge and south inputs
with delay cells, since sign-off counts those ports from copy 1's ``clk``
pin, ahead of the copies' registers (record "Edge timing of the test top",
Section 2.2). Up to release 1.2 the top repaired hold during global routing,
on wires estimated at nominal RC, to a margin of 0.10 ns. That margin stood
in for the smaller RC of sign-off's fast corner, after a margin of 0.05 ns
had left ``rst_n`` into copy 0 0.052 ns short (same record, Section 2.4).
The top now repairs hold after routing, on the wires that OpenROAD extracts
from its layout at each corner, to a margin taken from measured figures.

The macro did not change. ``make final views`` rebuilt release 1.2's macro
in this work, and its final DEF has release 1.2's SHA-256 (``ffc1504f``).
Each run below rebuilt the top with ``make quad`` on those views, on four
threads. Each was judged by sign-off's sdc, parasitics, slack, electrical,
clocks, constrained and exceptions groups, each run with its own output
folder.

1. Repair on extracted wires
----------------------------

A new stage, ``5_1_eco``, follows the detailed route of the top. OpenROAD
extracts the routed DEF once for each corner, from a copy of the kit's
rules whose capacitance is scaled by 1.12 (slow) or 0.88 (fast) with the
resistance kept. This is how sign-off makes its corners, and how the views
and the flat timing extract theirs. The stage then:

- reads both files with ``read_spef -corner``,
- starts an incremental global route and repairs hold to the margin,
- legalizes the new cells,
- removes the wires of every net whose pins changed or moved,
- ends the incremental route, repairs antennas and routes in detail.

The global-route stage keeps its design and setup repair and no longer
repairs hold. The stage writes each endpoint's hold at the fast corner
before and after its repair, which gives the figures of Section 2. On the
committed flow the extraction took 0.4 s and the stage 0.8 s, and the whole
``make quad`` 8.5 s from an empty folder.

2. Margin
---------

Two effects separate the repair's view of hold from sign-off's. Both were
measured at every endpoint of the fast corner in mode ``func`` against the
slack rows of sign-off's timing report of the same layout.

The first is the extraction and timing themselves. Release 1.2's routed top,
rebuilt here with the same final DEF as the release (SHA-256 ``d25681e5``),
was extracted by the new step and timed with the stage's own commands. At
the 212 copy input pins the flow and sign-off agree within 0.0003 ns. The
52 output ports read up to 0.012 ns less in the flow, which is on the safe
side. The least slack is the same pin in both::

    flow      u_copy0/w_ring_data[0] (acq)   0.5792   0.6562   0.0770 (MET)
    sign-off  u_copy0/w_ring_data[0]          0.076985

The second is the repair's own estimate of the nets that it adds. These
nets have no extracted wire until they are routed, so the repair times them
on the flow's estimated RC, which the fast corner's extraction later finds
smaller. On run hold-3, the nets behind copy 0's ``w_smp_data[21]`` were
estimated at 7.5, 5.3, 5.0 and 10.6 fF and extracted at 4.9, 3.8, 3.7 and
7.5 fF, so the three delay cells switch faster than the repair counted.
Run hold-2, repaired to a margin of zero, gives the largest step.

======================================  =========  ======================  ==============================
Effect                                  Run        Flow minus sign-off     Pin
======================================  =========  ======================  ==============================
Extraction and timing, unchanged nets   hold-0     +0.0003 ns at most      scan inputs of copies 1 to 3
Estimate of the nets that repair adds   hold-2     +0.0266 ns at most      ``u_copy0/w_smp_data[21]``
Margin, the sum rounded up                         0.03 ns
======================================  =========  ======================  ==============================

The same comparison on run hold-1, a second layout, also gave +0.0003 ns at
most before repair. On hold-3 and hold-4 the step of the added nets was
+0.0253 and +0.0222 ns.

3. Runs
-------

The runs below differ only in the flow of the top's hold repair. Run hold-0
is release 1.2's flow, and quad hold is the committed flow, whose final DEF
equals that of hold-3.

=========  ============================================  ==========  =======  =============  ===================
Run        Hold repair                                   Hold (ns)   Hold     Delay cells    Sign-off run
                                                                     cells
=========  ============================================  ==========  =======  =============  ===================
hold-0     Global routes, 0.10 ns (release 1.2)          +0.077      163      153            quad.0
hold-1     Global routes, 0 ns, then extracted, 0 ns     +0.053      161      152            quad.1
hold-2     Extracted only, 0 ns                          +0.104      186      153            quad.2
hold-3     Extracted only, 0.03 ns, no slack kept in     +0.068      163      153            quad.3
           hand at ends that meet the margin
hold-4     Extracted only, 0.03 ns, slack kept in hand   +0.093      186      159            quad.4
quad hold  As hold-3, committed                          +0.068      163      153            quad.5
=========  ============================================  ==========  =======  =============  ===================

Hold is sign-off's at the fast corner. On hold-1 the global-route repair
overshot and left +0.05 ns on the extracted wires, so the new stage had
nothing to repair. On hold-4 the router kept slack in hand at ends that
already met the margin, which cost 23 hold cells, 6 of them delay cells,
against hold-3, and hold-2 did the same at a margin of zero. The committed
repair keeps none there (Tools, Section 4). Every run kept 152 to 159 delay
cells, because the edge inputs miss hold by up to 0.56 ns at the fast
corner before repair, and the slowest delay cell of the kit gives about
0.24 ns there.

The stage's log of quad hold shows the repair::

    eco: before repair
    worst slack min -1.46
    eco: 53 routed nets changed by repair lose their wires
    eco: after repair
    worst slack min 0.11

56 endpoints missed hold before repair and 163 hold cells were placed. The
detailed route ended with no violation, and the antenna and wiring checks
found no fault.

4. Before and after
-------------------

Sign-off's least slacks of the top on the copies' views are listed below,
before (quad.0) and after (quad.5). The shift mode gives the same hold at
every corner.

======  ======  ============  ============  ============  ============
Corner  Mode    Setup before  Setup after   Hold before   Hold after
                (ns)          (ns)          (ns)          (ns)
======  ======  ============  ============  ============  ============
slow    func    +0.576        +0.576        +0.222        +0.207
typ     func    +1.857        +1.857        +0.104        +0.093
fast    func    +2.584        +2.584        +0.077        +0.068
slow    shift   +32.066       +32.066       +0.222        +0.207
typ     shift   +33.347       +33.347       +0.104        +0.093
fast    shift   +34.074       +34.074       +0.077        +0.068
======  ======  ============  ============  ============  ============

The least hold slack stays at copy 0's ``w_ring_data[0]``. ``rst_n`` holds
by +0.162 ns at copy 0 (before: +0.170 ns at copy 3).

``make flat`` passed on both layouts: ``flat_timing: pass, 1728 hop and
1248 edge checks within 0.255 ns and met flat (worst difference 0.120 ns)``.
Its least slacks are listed below.

=====  ======  ======  =====  ===========  ===========
Pins   Corner  Mode    Check  Before (ns)  After (ns)
=====  ======  ======  =====  ===========  ===========
Edge   slow    func    setup  +0.185       +0.173
Edge   fast    func    hold   +0.086       +0.086
Hop    slow    func    setup  +4.901       +4.895
Hop    fast    func    hold   +0.461       +0.462
=====  ======  ======  =====  ===========  ===========

The least flat setup of an edge pin stays at copy 0's ``w_smp_data[24]``,
0.012 ns lower, with the same three delay cells on its input, placed by
the repair of the routed layout instead of the global-route one.

The test top's own cells are counted by ``make quad-cells`` below.

=========================  ============  ============
Origin                     Before        After
=========================  ============  ============
Port buffers               106           106
Clock buffers              4             4
Copy ID ties               8             8
Antenna diodes             32            32
Hold cells                 163           163
of which delay cells       153           153
Slew and load repair       28            28
Wire length repair         4             4
Total                      345           345
=========================  ============  ============

Sign-off's power group, run on both layouts with its own output folder,
gives the top's own cells 0.182 mW before (quad.0-power) and 0.185 mW after
(quad.5-layout). The rise is in copy 0's clock net, which the router drew
differently once the global-route stage placed no hold cells: its buffer
takes 52.0 uW against 50.1 uW. These runs had no sign-off run of the macro
beside them, so the copies' share, 4 x 45.20 mW at release 1.2, was not
counted again. The wire length of the top is 47,597 um (release 1.2:
47,624 um).

5. Not done and not run
-----------------------

- The whole sign-off of the top was not run, so this layout has no
  SIGNOFF PASS of its own. Its groups sdc, parasitics, slack, electrical,
  clocks, constrained and exceptions passed on quad.5, antenna, placement,
  routing and power on quad.5-layout, and grid, corners, macros and ir on
  quad.5-lvs. The lvs group of quad.5-lvs compared the top's 71,775
  instances, 578 nets and 109 ports with no open or short, and failed on
  one item only, because no sign-off run of the macro lay beside it::

      error inside/acq: nothing shows that this macro is clean: give its
      SPICE as netlist, or give its gds and sign that off first

  The groups drc, levels, goals, bench, coverage, mutants, gatesim and the
  RTL checks were not run.
- The flow judges hold in mode ``func`` only. Sign-off's shift mode gave
  the same hold on every run.
- The added nets are still timed on estimated wires in the repair. A second
  extraction and round after the detailed route would replace 0.027 ns of
  the margin by the figure of the first effect, 0.0003 ns. It was not
  built. Run hold-5 repaired hold in the one round to 0.001 ns, a margin
  that only such a second round would justify: it placed 154 hold cells, 9
  buffers fewer than quad hold and the same 153 delay cells, and sign-off
  gave +0.032 ns (quad.6), with the added nets again up to 0.020 ns short
  of the repair's estimate.
- ``make flat`` ran on hold-0, hold-3 and quad hold only, and the power
  group on hold-0 and quad hold only.
- Runs hold-1 to hold-5 were builds of the working tree between the
  commits.
