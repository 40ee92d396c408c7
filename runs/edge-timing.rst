Edge timing of the test top
===========================

The four-copy test top ``acq_quad`` times each copy by its Liberty view. A
view is one cell whose arcs from ``clk`` already hold the clock's insertion
to the copy's registers, about 2.1 ns at the slow corner. At release 1.1 the
top's port delays counted from its ideal clock edge, because sign-off's
reference for a top is the mean arrival at the top's own registers and the
test top has none. The views therefore saw the edge inputs about 2.4 ns
early for hold and the edge outputs about 2.4 ns late for setup, against
flat timing, which counts from the copies' registers. The top's hold repair
put delay cells on the edge inputs that flat timing does not need, and flat
timing found copy 0's ``w_smp_valid`` 0.134 ns short of setup at the slow
corner. This record follows the work that took the edge pins under a
judged check, to release 1.2 (run record "Release 1.2"). The macro, its
RTL and its flow did not change.

1. Cause
--------

Sign-off's hold report of release 1.1 at the fast corner shows the
reference. The input is launched at the ideal edge, 0.23 ns before the
clock reaches copy 0's pin, and the copy's hold arc holds its insertion::

                  0.0000    0.0000   clock network delay (propagated)
                  0.0000    0.0000 ^ input external delay
     0.0210    0.2293    0.2318 ^ hold306/X (sg13g2_dlygate4sd3_1)
     0.0202    0.2311    0.4629 ^ hold307/X (sg13g2_dlygate4sd3_1)
     0.0323    0.2422    0.7051 ^ hold308/X (sg13g2_dlygate4sd3_1)
     ...
     0.2286    0.1198    0.2314 ^ u_copy0/clk (acq)
                         0.4713    0.7527   library hold time
                                   0.0394   slack (MET)

Flat, the same port counts from the register nearest the copies' mean
arrival, about 0.9 ns after the pin at the fast corner and 2.1 ns at the
slow one, so it needs no delay cell for hold. The delay cells that hold
repair put on the views' behalf take about three times as long at the slow
corner, where the input's setup is judged. Flat timing of release 1.1
(own checks of its clean-checkout run) gave the edge pins the figures below,
views and flat differing by the insertion.

======  ======  =====  ==========  ===========  ===============
Corner  Mode    Check  Flat (ns)   Views (ns)   Difference (ns)
======  ======  =====  ==========  ===========  ===============
slow    func    setup  -0.134      +0.323       2.483
fast    func    hold   +0.111      +0.127       1.027
======  ======  =====  ==========  ===========  ===============

2. Fixes
--------

2.1 The insertion in the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner's view is written from the routed database on the wires
extracted at that corner, in a session of its own, and gives ``clk`` the
insertion to the registers as ``min_clock_tree_path`` and
``max_clock_tree_path``. Both views and flow stayed as they were. The view
manifest now reads the rising arcs of each view at an input slew of 0.1 ns
and fails where one is missing or its minimum lies above its maximum
(``tests/flow/test_view_manifest.py``, 18 tests passed). On the views of
this work they read 1.876 to 2.276 ns at the slow corner, 1.186 to
1.425 ns at the typical and 0.791 to 0.936 ns at the fast one.

2.2 The reference of the port delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port delays must count from the mean clock arrival at the copies'
registers, on the views and flat alike. Three ways to give sign-off that
reference were tried, each on the build of this work, and each failed in
sign-off.

==============================================  ==========================================
Way                                             Result
==============================================  ==========================================
Delays from copy 1's ``clk`` pin plus the       Timing agrees with flat within 0.120 ns at
midpoint of the insertion, which the            the edge pins (run edge-1). The sdc group
constraints take from ``report_clock_latency``  fails, since it reads the budgets as
with and without its insertion                  written
A virtual clock at the registers, with that     The sdc group fails, since the locked
midpoint as its source latency                  limits give no entry for a second clock
A reference pin carried by the views, an        No such pin is in the layout's netlist,
internal Liberty pin with the insertion as its  which is read from LEF and DEF
arc from ``clk``
==============================================  ==========================================

The first two failed with these lines of sign-off's early run, and the
third in OpenROAD on LEF and DEF, where ``get_pins -quiet`` on the pin
found nothing::

    fail input_delay/func: e_smp_ready, w_ring_data[0], w_ring_data[1] and 41 more:
      [2.093, 6.343] ns as written at slow_1p08V_125C (min at most 0, max at least 4.25)
    fail output_delay/func: e_ring_data[0], e_ring_data[1], e_ring_data[2] and 41 more:
      [-2.243, 2.157] ns as written at slow_1p08V_125C (min at most -0.15, max at least 4.25)
    fail uncertainty/func: array_registers: no [[timing.clock]] gives uncertainty_ns
      (the SDC has [hold, setup] = [0.05, 0.255])

Sign-off's reference thus stays a pin of the top's own netlist, and
``constraints/acq_quad.sdc`` takes copy 1's ``clk`` pin, 0.27 ns after the
ideal edge at the slow corner. The first way is kept for flat timing's runs
of the views, which set ``acq_quad_reference`` to ``registers``, and for a
chip's own constraints. The gap stands in ``signoff/pending`` under
``quad_edge_reference`` with the reason ``tool:``.

2.3 Flat timing judges the edge pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.tcl`` now judges the 100 edge pins (108 in mode
``shift``) as it judges the hop pins: the views, counted from the
registers, within 0.255 ns of flat at every corner and mode, and on the
routed top a flat slack of 0 or better for every hop and edge pin. The
trial on the placed macro, whose top has no hold repair, judges the
difference alone. ``make test-flat-timing`` ran the check on the trial's
tables and on faults of them, 12 tests passed. Among them an edge pin whose
views are 0.3 ns off fails with ``MISS edge slow func setup
u_copy0/w_smp_valid``, and on tables made as if repaired an edge pin 10 ps
short of hold fails alone with ``MISS edge fast func hold
u_copy3/e_smp_data[5] flat -0.0100`` and ``flat_timing: FAIL, 1 of``.

2.4 Hold repair and the south nets of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run below rebuilt the test top with ``make quad`` on the same macro
views and was judged by sign-off's sdc, parasitics, slack, electrical,
clocks, constrained and exceptions groups and by ``make flat``.

=======  ===================================================  ==========================================================
Run      Change                                               Result
=======  ===================================================  ==========================================================
edge-1   Reference at the registers in the flow and in        182 cells, no delay cell. Flat edges +1.724 ns setup, +0.104
         sign-off (first way of Section 2.2)                  ns hold. Sign-off slack +1.971 / +0.138 ns, sdc fails
edge-2   Sign-off's reference at copy 1's ``clk`` pin,        350 cells, 158 delay cells. Flat edges +0.185 / +0.107 ns.
         hold margin 0.05 ns                                  Sign-off hold -0.052 ns at ``rst_n`` into copy 0 (fast),
                                                              ``scan_en`` slew 1.115 ns at the slow corner
edge-3   Hold margin 0.10 ns; design repair of the nets of    Sign-off hold +0.062 ns; ``scan_en`` slew still 1.089 ns,
         ports under case analysis, a fifth of each slew      repair read no miss on the estimate
         limit in hand
edge-4   Wires over 1,000 um cut by repair                    345 cells, 153 delay cells. Every group passed: setup
                                                              +0.576 ns, hold +0.077 ns. Flat edges +0.185 / +0.086 ns,
                                                              views within 0.120 ns
=======  ===================================================  ==========================================================

The hold miss of edge-2 sat on ``rst_n``, a net across the whole die, which
the top's repair read at nominal RC and sign-off at the smaller RC of its
fast corner. ``scan_en`` is held by case analysis in both modes, and the
top's design repair left its net with one ``sg13g2_buf_4`` for the four
copies until it was told to buffer such nets and to cut long wires. Two
chains of two ``sg13g2_buf_2`` behind the port buffer now drive the four
copies' ``scan_en`` pins.

2.5 The macro
~~~~~~~~~~~~~

No edge path misses flat once the top's reference moved, so the macro's
layout was not changed, and every figure of the macro is that of release
1.1 (run record "Release 1.2", Section 2).

3. Before and after
-------------------

The table gives the least slack of the edge pins at each corner and mode,
release 1.1 from the flat timing of its clean-checkout run and release 1.2
from that of its own. The views count from the ideal edge in release 1.1
and from the copies' registers in release 1.2.

======  ======  =====  ==========  ==========  ==========  ==========  ============
Corner  Mode    Check  1.1 flat    1.1 views   1.2 flat    1.2 views   1.2 diff
                       (ns)        (ns)        (ns)        (ns)        (ns)
======  ======  =====  ==========  ==========  ==========  ==========  ============
slow    func    setup  -0.134      +0.323      +0.185      +0.297      0.112
slow    func    hold   +0.583      +0.369      +0.534      +0.645      0.112
slow    shift   setup  +31.360     +31.810     +31.680     +31.790     0.120
slow    shift   hold   +0.584      +0.360      +0.534      +0.645      0.112
typ     func    setup  +1.436      +1.710      +1.653      +1.728      0.075
typ     func    hold   +0.280      +0.194      +0.265      +0.327      0.075
typ     shift   setup  +32.930     +33.200     +33.140     +33.220     0.080
typ     shift   hold   +0.280      +0.186      +0.265      +0.327      0.075
fast    func    setup  +2.302      +2.497      +2.461      +2.513      0.053
fast    func    hold   +0.111      +0.127      +0.086      +0.139      0.053
fast    shift   setup  +33.790     +33.990     +33.950     +34.000     0.060
fast    shift   hold   +0.111      +0.127      +0.086      +0.139      0.053
======  ======  =====  ==========  ==========  ==========  ==========  ============

The last column is the largest difference between views and flat over the
pins. Release 1.1's was 2.48, 1.56 and 1.03 ns at the slow, typical and
fast corners. Flat hold at the fast corner is 0.025 ns lower than release
1.1's and now lies at copy 3's ``e_smp_data[30]``, an east output. Its
cause was not traced.

Sign-off's slack group of the test top, on the Liberty views, gave the
least slacks below in each run of a release. Every one of them lies at an
edge port: the outputs bind setup and the inputs hold.

======  ======  ============  ============  ============  ============
Corner  Mode    1.1 setup     1.1 hold      1.2 setup     1.2 hold
                (ns)          (ns)          (ns)          (ns)
======  ======  ============  ============  ============  ============
slow    func    +0.264        +0.249        +0.576        +0.222
typ     func    +1.647        +0.086        +1.857        +0.104
fast    func    +2.431        +0.039        +2.584        +0.077
slow    shift   +31.754       +0.249        +32.066       +0.222
typ     shift   +33.137       +0.086        +33.347       +0.104
fast    shift   +33.921       +0.039        +34.074       +0.077
======  ======  ============  ============  ============  ============

The test top's own cells by origin (``make quad-cells``) are listed below.

=========================  ============  ============
Origin                     Release 1.1   Release 1.2
=========================  ============  ============
Port buffers               106           106
Clock buffers              4             4
Copy ID ties               8             8
Antenna diodes             37            32
Hold cells                 205           163
of which delay cells       197           153
Slew and load repair       28            28
Wire length repair         0             4
Total                      388           345
=========================  ============  ============

Sign-off's figures of both levels are listed below, release 1.1 from its
record and release 1.2 from the run record "Release 1.2".

====================================  =========================  =========================
Figure                                Release 1.1                Release 1.2
====================================  =========================  =========================
Test top, setup on the views, slow    +0.264 ns                  +0.576 ns
Test top, hold on the views, fast     +0.039 ns                  +0.077 ns
Macro, placed cells                   40,678                     40,678
Macro, power, typical corner          45.20 mW                   45.20 mW
Macro, setup and hold (ns)            +0.333 and +0.127          +0.333 and +0.127
Macro, insertion (ns)                 2.440, 1.542, 1.027        2.440, 1.542, 1.027
Macro, skew (ns)                      0.433, 0.273, 0.180        0.433, 0.273, 0.180
====================================  =========================  =========================

Insertion and skew are given at the slow, typical and fast corners.

4. Not done and not run
-----------------------

- Sign-off's run of the test top still counts the edge ports from copy 1's
  ``clk`` pin, so the top keeps 153 delay cells at its edge inputs that
  flat timing does not need. The flat setup that they cost leaves +0.185 ns
  at copy 0's ``w_smp_data[24]``.
- The flow of the test top repairs hold on wires of nominal RC. The margin
  of 0.10 ns stands in for the fast corner's smaller RC, which the flow
  does not model.
- The first way of Section 2.2 was run through sign-off's slack group on
  edge-1 only. Runs edge-1 to edge-3 were builds of the working tree and are
  not kept. DRC, LVS and the antenna rules of the test top ran only in the
  release run.
- No chip-level tree was built against the views' insertion arcs.
