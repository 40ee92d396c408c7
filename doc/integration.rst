=============================
Aveiro-ACQ Integration Notes
=============================

The correlator is delivered as the hard macro ``acq``, a rectangle of
1,296.00 x 1,946.70 um that uses Metal1 to TopMetal1 and leaves TopMetal2 to
the chip. The chip places four copies in orientation R0, abutted west to east
at a pitch of 1,296.00 um, with the copy IDs 0 to 3 strapped from west to
east. Sample beats from the capture memory enter copy 0 at its west edge and
cross every copy, and the byte ring follows the same path. Every stream and
ring signal between two copies passes at the shared edge from pin to pin. The
chip wires only the south edge of each copy (clock, reset, straps and scan),
the west edge of copy 0, the east edge of copy 3 and the power grid. The four-copy
test top ``acq_quad`` is this arrangement with its own ports, clock tree and
grid, and most figures for the array below come from it.

The views and figures describe release 3.1, the base layout of the next
tape-out. It is release 3.0's layout, a new layout of all layers built
from the RTL, with the repair on extracted wires that follows detailed
routing made again to aim at +0.40 ns of setup, so that the slow view
meets its minimum period (Section 3.2). The RTL holds STATUS[6] SATURATED
and, from release 2.1 on, STATUS[7] POWER_SATURATED and IDENT[15:8]
REVISION, which reads 0x02 in releases 3.0 and 3.1 (Section 5.4). It also
holds two mends of release 3.0. BLOCKS and the three cycle-count registers
count a unit's done that arrives in the cycle in which a STOP or framing
error halts the search, and no beat is held after a framing error
(Aveiro-ACQ Interface, Sections 5.4 and 6.3). The layout carries 1,800
spare cells in 72 groups, none of them used, so that a later fix can be
made in the metal layers alone (Sections 9.2 to 9.4). The outline, the
pins and the pin order are those of Section 1, the same as release 2.0's,
so a chip floorplanned with release 2.0's LEF keeps its floorplan. The
placement, the clock tree and the scan chains are release 3.0's, new
against release 2.0, and release 3.1's repair changes its timing. The
release is the run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit ad521bd, which built the macro, its views and the test
top, ran the project's own checks on them and ran the whole sign-off of
both levels (record "Release 3.1: the slow view's minimum period"). The
figures of release 3.1 below come from this run, from its reports or from
the files that it wrote. Release 3.0, commit 6f6f3e6, was judged the same
way (record "Release 3.0: the stop and framing mends"); a figure named
release 3.0 comes from its run.

Release 2.1 added STATUS[7] and REVISION to release 2.0 as a revision in
the metal and via layers alone, made with ten of release 2.0's spare cells
(Section 9.4). Release 2.0 was the first layout with the spare cells
(record "Release 2.0: spare cells"). Release 1.3 added the saturation flag
as a functional ECO that put 40 cells into release 1.2's routed layout
(record "Functional ECO: the saturation flag"). Release 1.2 changed only
the test top's constraints and layout and the checks of its edge ports
(record "Edge timing of the test top"). Release 1.1 changed synthesis and
the layout to save cells and power (record "Power and area recovery").

Synthesis puts in clock gates for register enables of eight bits or more.
The layout places the spare groups fixed before global placement, shares
tie cells among nearby pins, lets placement add no buffers, builds the
clock and ``scan_en`` trees of fixed depth from full nodes, aims the clock
branch of the SRAMs 0.20 ns ahead of the latest register, takes the scan
chains again leaf by leaf once the clock tree stands, repairs hold with
delay cells, and places the registers of the west and east outputs at
their ports. Path repair times the west and east outputs against an
output delay of 6.90 ns and, from release 3.0, ``scan_out`` against
6.05 ns, in place of the 4.25 and 3.40 ns of Section 3.1, because the test
top's sign-off counts them from a copy's ``clk`` pin (Section 3.3). From
release 3.0 it also takes hold cells left over on the edge inputs off where
the hold margin allows. It keeps slews within 1.0 ns on data pins and
0.33 ns on clock pins, and from release 3.1 its repair on extracted wires
aims at +0.40 ns of setup. None of these steps moves a port, a pin, a timing budget or an
interface rule. Each figure names the run that made it and the run record
that holds the run, by the record's title and section. A figure that was
not measured on release 3.1 names the release or run it comes from.
Section 10 lists the records, and figures that were never measured are
marked so.


1 Outline, Pins and Abutment
============================

1.1 Outline and layers
----------------------

The outline and the layers of one copy are listed below. The LEF abstract
of release 3.1, written by the release run, has the outline of Section 1.1,
the pins of Sections 1.2 and 1.3 and the supply straps of Section 7.1,
which have kept the shapes of release 1.0's. The pins were read at the
ends of each bus and at each single pin, and the straps all. The LEF was
not compared whole with release 2.0's, whose build was not at hand. Its
SHA-256 is listed in Section 9.1. The obstructions over the logic follow
the drawn shapes and the pins' antenna figures follow the routes, so both
can differ from release 2.0's. Against release 3.0's LEF, release 3.1's
has the same outline, pins, pin shapes and pin order
(``scripts/lef_compare.py``) and differs only in the antenna figures of
pins whose wires its repair routed again.

=============================== ===================================================
Item                            Value
=============================== ===================================================
Outline                         1,296.00 x 1,946.70 um, origin at the lower left
Class                           Block, orientation R0 in the array
Signal and clock layers         Metal2 to TopMetal1 inside the macro
Supply pins                     ``VDD`` and ``VSS`` on TopMetal1 straps (Section 7)
Layer left to the chip          TopMetal2, for the chip's grid over the array
West and east pins              44 on each edge, Metal3
South pins                      21, Metal2 and Metal4
Obstructions                    Metal1 to TopMetal1, drawn shape by shape
=============================== ===================================================

The abstract obstructs each layer by its drawn shapes, so a router may see
gaps between them. No signal of the chip is planned over a copy below
TopMetal2, and routes through those gaps have not been checked.

1.2 West and east pins
----------------------

Each west pin lies at exactly the height of its east twin, so the pins of
abutted copies meet without a wire. The pins are listed below from north to
south, as read from the LEF. Every pin is a Metal3 rectangle 0.72 um long
(from the edge inward) and 0.20 um high, centred at the height given. Bit
*k* of a bus lies 1.68 um (four tracks) south of bit *k* - 1. The heights
equal those of the Aveiro-ACQ Interface, Section 1.2.

======== ======================= ======================= ========= ==================
Position West pin (x = 0)        East pin (x = 1,296.00) Direction Centre y (um)
======== ======================= ======================= ========= ==================
1 to 8   ``w_ring_data[0:7]``    ``e_ring_data[0:7]``    eastward  901.74 to 889.98
9        ``w_ring_valid``        ``e_ring_valid``        eastward  888.30
10 to 41 ``w_smp_data[0:31]``    ``e_smp_data[0:31]``    eastward  886.62 to 834.54
42       ``w_smp_first``         ``e_smp_first``         eastward  832.86
43       ``w_smp_ready``         ``e_smp_ready``         westward  831.18
44       ``w_smp_valid``         ``e_smp_valid``         eastward  829.50
======== ======================= ======================= ========= ==================

Position 43 is the only signal that travels west, as the ready of copy
*k* + 1 to copy *k*.

1.3 South pins
--------------

The south pins are listed below from west to east. Each is a rectangle
0.20 um wide and 0.72 um high from the south edge, 9.6 um from the next.

======== ======================= ========== ==================
Position Pin                     Layer      Centre x (um)
======== ======================= ========== ==================
1 to 8   ``scan_in[0:7]``        Metal2     154.56 to 221.76
9 and 10 ``copy_id[0:1]``        Metal4     231.36 and 240.96
11       ``rst_n``               Metal4     250.56
12       ``clk``                 Metal4     260.16
13       ``scan_en``             Metal4     269.76
14 to 21 ``scan_out[0:7]``       Metal2     279.36 to 346.56
======== ======================= ========== ==================

``copy_id`` must be tied to the copy's place in the array, 0 at the west
end, because it selects the acceptance rule of Section 2.2 and the address
that the ring decodes. The test top ties each pin with a tie cell of its own.

1.4 Abutment rule
-----------------

The west pins of copy *k* + 1 land on the east pins of copy *k*. With copy
*k* at x = *x*\ :sub:`0` + 1,296.00 *k*, the east pin shape of copy *k*
(x from 1,295.28 to 1,296.00 um within the copy) and the west pin shape of
copy *k* + 1 (x from 0 to 0.72 um) touch along the shared edge at the same
height. The rules below follow from the test top.

- Place the copies on whole tracks of the chip, so that their pins stay on
  its tracks. The test top puts copy 0 at x = 28.80 um and y = 37.80 um,
  which are 60 steps of 0.48 um and 90 steps of 0.42 um (run record "First
  layout of the four-copy test top", Section 2).
- Give each of the 132 hop nets a wire of the chip. The router draws nothing
  on two pins that already touch, and extraction then writes no parasitics
  for the net, which made every corner of sign-off fail on the hop nets of
  run quad htree2. The test top draws a Metal3 wire 0.20 um wide from the
  centre of one pin shape to the centre of the other, inside both shapes,
  which adds no metal (run quad hops, record "Second layout of the four-copy
  test top", Section 2).
- The router's own antenna check may count a hop net as both copies' metal
  with no diode. On run quad views it flagged twelve hop nets on Metal5
  (ratio up to 279.5 against 200), while sign-off's antenna group and the
  strict antenna check passed on the same nets (record "First layout of the
  four-copy test top", Section 10, and record "Antenna rules and scan
  enable timing of the routed layouts", Section 1). On release 3.1 the
  strict antenna check passed all 31 rules on the macro and on the test
  top in the own checks of the release run, and sign-off's antenna group
  passed at both levels.


2 Hop Between Copies
====================

2.1 Latency
-----------

Every west and east port is registered next to its pin, and no path runs
through a copy from one port to another. The crossing times are listed below
in cycles of ``clk``. They are the same in every copy, so a byte crosses the
four copies in 12 cycles, and so does a beat that meets no stall.

=============================== ================================================================
Transfer                        Cycles from the west pins to the east pins of the same copy
=============================== ================================================================
Ring byte                       3, always (the ring has no back-pressure)
Sample beat                     3 when no beat is held ahead of it, more while the chain stalls
=============================== ================================================================

A beat is held in a copy's middle stage between two blocks of that copy's
search, until its next capture starts, and the chain behind it stalls back to
the capture memory (Aveiro-ACQ Interface, Section 3.5). The copies of an
array therefore move from block to block at the pace of the slowest.

A START that meets a flowing stream holds no beat, because block 0's
capture starts in the launch cycle (record "Launch stall at START", Section
2). The bench's midblock run times such starts and passed in the whole
sign-off of ``acq`` of release 3.0, with 20,993 beats checked for the
3-cycle crossing (bench group of the release run). The same run checks the
beats behind a framing error at *N* = 2 to 5 for a hold and found none held
in 13,218 beats of six searches. The RTL before release 3.0 held the beat
behind the error for one cycle, so every later beat crossed in four cycles
until a gap. The RTL of
route-third e, which came before the launch fix, held the beat ahead of
block 0 for one or two cycles in that case.

2.2 Ready rules
---------------

Copy 0 faces the capture memory, and copies 1 to 3 face another copy, which
sees their ready one cycle late through its ``e_smp_ready`` input register.
The acceptance rules are given below. A beat is transferred in cycle *t* when
the condition holds.

============= ==========================================================================
Copy          Beat transferred at the west edge in cycle *t* when
============= ==========================================================================
0             ``w_smp_valid`` is 1 and ``w_smp_ready`` is 1 in cycle *t*
1, 2 and 3    ``w_smp_valid`` is 1 in cycle *t* and ``w_smp_ready`` was 1 in cycle *t* - 1
============= ==========================================================================

At its east edge a copy counts a beat as sent by the rule of copies 1 to 3.
It keeps ``e_smp_valid``, ``e_smp_data`` and ``e_smp_first`` steady until
the beat is sent. ``w_smp_ready`` comes from a register and promises room
for every beat that may still arrive under the copy's rule (Aveiro-ACQ
Interface, Sections 3.2 to 3.4).

2.3 What the neighbours must meet
---------------------------------

The array has two outside neighbours, the capture memory and ring sender at
the west edge of copy 0, and the receiver at the east edge of copy 3. They
must meet the rules below.

=========================== =====================================================================
Neighbour                   Rule
=========================== =====================================================================
Capture memory (west)       Ordinary valid and ready, with ``w_smp_ready`` of the same cycle.
                            Whole blocks of 256 *N* beats, overlapping by half, ``w_smp_first``
                            on the first beat of every block and on no other
                            (Aveiro-ACQ Interface, Section 3.6)
Ring sender (west)          One byte a cycle on ``w_ring_data`` with ``w_ring_valid``, packets
                            separated by at least one idle cycle, no back-pressure
Stream receiver (east)      ``e_smp_ready`` tied high, or a receiver that accepts by the rule of
                            copies 1 to 3
Ring receiver (east)        Takes every byte, since the ring cannot stall. Read answers leave
                            the array here
Every neighbour             The port budgets of Section 3.1, counted from the copies' own
                            clock arrival at their registers (Section 4.4)
=========================== =====================================================================


3 Port Timing and Views
=======================

3.1 Port budgets
----------------

The budgets below are those of ``constraints/acq.sdc`` and of the
specification. Both modes use the same delays. The clock period is 8.51 ns
in mode ``func`` and 40 ns in mode ``shift``. A delay counts from the mean
clock arrival at the macro's registers. A setup budget is the delay outside
the macro, and the minimum delays give the hold window.

=================================== ============ ============ ============ ============
Ports                               Input max    Input min    Output max   Output min
=================================== ============ ============ ============ ============
West and east inputs                4.25 ns      0.00 ns      n/a          n/a
West and east outputs               n/a          n/a          4.25 ns      -0.15 ns
``rst_n``, ``copy_id``,             3.40 ns      0.00 ns      n/a          n/a
``scan_en``, ``scan_in``
``scan_out``                        n/a          n/a          3.40 ns      0.00 ns
=================================== ============ ============ ============ ============

An output minimum of -0.15 ns means that an output changes no earlier than
0.15 ns after the mean clock arrival, which covers about 0.13 ns of on-chip
variation between the trees of two abutted copies (Aveiro-ACQ Specification,
Section 8.3). Every input is assumed to be driven by ``sg13g2_buf_4`` and
every output to carry 10 fF. ``scan_en`` is held at 0 in mode ``func`` and
at 1 in mode ``shift`` by case analysis, so neither mode times it
(Section 6.3).

The hand-off SDC (``acq.sdc`` and ``acq_shift.sdc``) is written flat after
the clock tree, with the port delays referred to the clock pin nearest the
mean arrival at the slow corner. On release 3.1 that pin is the clock pin
of the register ``u_fft.word0_q[2]``, which the hand-off SDC of both modes
names in the release run. Release 2.0 referred to the register
``u_fft.g_butterfly[0].u_butterfly.factor_im[0]``.

3.2 Liberty views
-----------------

The timing views are listed below. Each was written from the routed
database at its corner, on the wires extracted at that corner, as on the
first views (record "First hand-off views of the macro and flat timing of
the test top", Section 2). The views of release 3.1 are written the same
way by ``make views``, from the routed database of the macro, and their
SHA-256 sums are listed in Section 9.1.

================ ================ ===================================== =============
File             Corner           Kit libraries of the corner           Capacitance
================ ================ ===================================== =============
``acq_slow.lib`` slow, 1.08 V,    cells ``slow_1p08V_125C``,            x 1.12
                 125 C            SRAMs ``slow_1p08V_125C``
``acq_typ.lib``  typical, 1.20 V, cells ``typ_1p20V_25C``,              x 1.00
                 25 C             SRAMs ``typ_1p20V_25C``
``acq_fast.lib`` fast, 1.32 V,    cells ``fast_1p32V_m40C``,            x 0.88
                 -40 C            SRAMs ``fast_1p32V_m55C``
================ ================ ===================================== =============

The capacitance column is the scale on the kit's nominal extraction, which
sign-off takes for maximum and minimum wires. Time the views with the
derates and uncertainty below, which are those of the macro's own sign-off
and of the flat comparison in Section 3.3.

=============================== ==========================================
Item                            Value
=============================== ==========================================
Derate on cells and nets        0.95 early, 1.05 late
Clock uncertainty               0.255 ns setup, 0.050 ns hold, both modes
Setup                           closed at the slow corner
Hold                            met at every corner, worst at the fast one
=============================== ==========================================

Each view gives ``clk`` the delay from the pin to the macro's registers as
its rising and falling ``min_clock_tree_path`` and ``max_clock_tree_path``,
measured on the same database and wires as the rest of the view. The data
arcs already hold the insertion of their own registers, so a timer adds
nothing to them, and ``report_clock_latency -include_internal_latency``
adds the insertion to the latency at the pin. The view manifest lists the
rising arcs at an input slew of 0.1 ns, given below for release 3.1 with
release 2.0's midpoint beside them (view manifest of the release run's
views, Section 9.1, and record "Release 2.0: spare cells", Section 6).

====== ============= ============= =============== ===================
Corner Min (ns)      Max (ns)      Midpoint (ns)   Midpoint, 2.0 (ns)
====== ============= ============= =============== ===================
slow   1.832         2.210         2.021           2.120
typ    1.158         1.378         1.268           1.334
fast   0.773         0.924         0.848           0.880
====== ============= ============= =============== ===================

A chip's tree that balances the copies against its own registers must
deliver the clock to a copy's ``clk`` pin earlier than to those registers
by the midpoint, 2.02 ns at the slow corner, so that both are clocked
together (Section 4.4). The layout flow's tree builder counts a sink's
insertion from such arcs unless told to ignore it. That was not tried on a
chip here, since the test top drives its four ``clk`` pins by hand
(Section 4.2).

The models were made without the SDC's ``set_driving_cell`` and
``set_case_analysis`` lines. Each arc is therefore the worse of both modes,
and the scan arcs are kept for the shift mode. The minimum period of ``clk``
in the slow view of release 3.1 is 8.289 ns against the 8.51 ns clock, as
read from the view that the release run wrote, within the specification's
budget of 8.36 ns for the view (Aveiro-ACQ Specification, Section 9;
release 3.0: 8.403 ns, release 2.0: 8.356 ns). ``make signoff`` holds the
view to that budget (``make check-view-period``). The view leaves the
worst internal path 0.072 ns less margin than the macro's sign-off does,
which finds it +0.293 ns from ``u_wipeoff.group_position[0]`` to
``u_wipeoff.write_point[31]``. On that path the view's data arrive 0.080
ns later than sign-off's, while its launch and capture branches give it
0.012 ns more and its reconvergence credit is 0.005 ns smaller. The views'
parasitics, and so the hand-off SPEF, come from the layout tool's
extraction. Over the macro's nets its resistance totals 24% of that of
sign-off's extraction and its capacitance 103% (release 3.1's slow SPEF
against sign-off's slow parasitics), and the cells that drive long nets
read slower in the view. A chip that times the copies on the hand-off SPEF
will see other wire delays than the macro's sign-off. In the same run the
test top's sign-off meets the view's minimum period by 0.221 ns at the
slow corner, at copy 0's ``clk`` pin (release 3.0: 0.107 ns).

3.3 Agreement with flat timing
------------------------------

On the test top the 132 hop pins (156 in mode ``shift``) and the 100 edge
pins (108) of the copies were timed flat, with the copies' netlists and
SPEF, and on the Liberty views, at every corner and in both modes. Both
count the port delays from the mean clock arrival at the copies' registers.
Flat, the reference is the register nearest that mean. On the views it is
copy 1's ``clk`` pin plus the midpoint of the insertion of Section 3.2,
which the constraints take from ``report_clock_latency`` with and without
its insertion (``constraints/acq_quad.sdc`` with ``acq_quad_reference`` set
to ``registers``, in a session of one corner). The results of release 3.1
are listed below, from the flat timing of the own checks of its release
run (summary of that flat timing and the tables that it writes for each
corner and mode).

======== ======= ================ ================== ==================
Pins     Checks  Worst difference Least flat setup   Least flat hold
                 (ns)             (ns)               (ns)
======== ======= ================ ================== ==================
Hop      1,728   0.010            +4.798, slow       +0.436, fast
Edge     1,248   0.170            +0.149, slow       +0.065, fast
Limit            0.255            0                  0
======== ======= ================ ================== ==================

Release 2.0 gave the edge pins a worst difference of 0.120 ns, a least
flat setup of +0.132 ns and a least flat hold of +0.071 ns, and the hop
pins +4.844 ns of setup and +0.493 ns of hold (record "Release 2.0: spare
cells", Section 4).

The least edge setup is at copy 0's input ``w_smp_valid`` and the least
edge hold at copy 0's output ``w_smp_ready``. A chip times its edges on the
views in the same way, counting the budgets of Section 3.1 from a copy's
``clk`` pin and adding the midpoint of that copy's insertion at the corner
being timed.

The test top's sign-off run cannot count from the copies' registers
(``signoff/pending``, ``quad_edge_reference``). It reads the budgets of the
top as written and counts them from the top's own registers, of which the
test top has none, so it times the edge ports from copy 1's ``clk`` pin,
about 2.02 ns before the registers at the slow corner and 0.85 ns at the
fast one. On that reference the edge inputs need hold cells that flat
timing does not need, and the test top keeps them. Its layout of release
3.1 holds 175 hold cells, 158 of them delay cells (``make quad-cells`` on
the release run's test top, release 2.0: 159 and 152), and run record
"Edge timing of the test top" gives their cause. They cost the west
inputs' flat setup, which is +0.149 ns at copy 0's ``w_smp_valid`` on
release 3.1 (release 3.0: +0.140 ns, release 2.0: +0.132 ns). A chip that counts
from the registers needs none of them.

4 Clock
=======

4.1 Clock inside the macro
--------------------------

The clock enters at the ``clk`` pin (x = 260.16 um on the south edge) and
runs north on a trunk of four ``sg13g2_buf_16`` on Metal4 to a root in the
middle of the logic column. Below the root the sinks fall into groups, one
for the registers of each of the RTL's five clock gates, one for the
registers without such a gate (the free tree) and one for the eight SRAM
clock pins. Each group has its gate or a buffer in place of one, then a
delay cell, a head at the middle of its sinks and four levels of full nodes
built from the sinks up: leaves of at most eight registers or one SRAM
clock pin, then nodes of at most eight. Each of the 406 clock gates on
register enables, the 358 that synthesis put in and 48 copies that the
tree made to share their registers out by place, stands one level above
the leaves and drives a leaf of its own. The 72 spare flops hang on leaves
of the free tree (Section 9.2). Every one of the 5,475 sinks (5,395
registers, 72 spare flops and 8 SRAM clock pins) therefore sits 11 cells
below ``clk`` (Aveiro-ACQ Specification, Section 8.2). The branch of the
SRAM clock pins aims 0.20 ns ahead of the latest register, which saves hold
cells in front of the SRAM pins, so the SRAM clock pins are the earliest
sinks. The figures of release 3.1 are listed below; its tree is release
3.0's, whose own check gave the same insertion and skew. Insertion is the latest
arrival at a flop or SRAM clock pin and skew the spread over all of them,
from the project's clock check. The mean arrival and the skew of the 175
port registers are sign-off's.

====== =============== ========== ==================== =====================
Corner Insertion (ns)  Skew (ns)  Mean arrival (ns)    Port-register skew
                                                       (ns)
====== =============== ========== ==================== =====================
slow   2.410           0.423      2.088                0.150
typ    1.551           0.290      1.337                0.126
fast   1.043           0.201      0.910                0.102
Limit  2.7             0.6        n/a                  n/a
====== =============== ========== ==================== =====================

The clock check figures come from the own checks of the release run, and
the mean arrival and the port-register skew from sign-off's clocks group
in its run of ``acq``. The latest sink is the register
``u_port_a.sram_write_mask[87]`` at the slow corner and
``u_port_b.sram_write_data[109]`` at the typical and fast ones, and the
earliest is the clock pin of ``u_wb1_hi`` at the slow and typical corners
and of ``u_wb0_lo`` at the fast one. Release 2.0's tree gave 2.507, 1.598
and 1.058 ns of insertion and 0.463, 0.303 and 0.198 ns of skew, a mean
arrival of 2.142 ns and a port-register skew of 0.159 ns at the slow
corner (record "Release 2.0: spare cells", Sections 2 and 4). Sign-off's
clocks group reads a clock slew of 116.8 ps at the typical corner against
its limit of 150 ps, at the clock pin of the register
``u_regs.result_window_sum[11]``.

Release 1.0's tree, of equal splits, gave 2.161, 1.366 and 0.901 ns of
insertion and 0.267, 0.155 and 0.089 ns of skew. The tree of full nodes
drives more load per node over longer wires, for 42% less clock power
(record "Power and area recovery", Section 3.4). The capacitance of
``clk`` in the views of release 3.1 is 0.0191 pF at the slow corner,
0.0199 pF at the typical and 0.0209 pF at the fast one (release 2.0:
0.0187, 0.0196 and 0.0206 pF).

4.2 The chip's tree at the four clk pins
----------------------------------------

The ``clk`` pins of the four copies lie on the south edge, 1,296.00 um apart.
The chip's tree must reach them so that the copies' registers are clocked
alike, because the hop budgets leave only on-chip variation between the
trees of two neighbours. The test top shows one way. Its clock port sits at
the mean offset of the four pins, and each pin is driven by an
``sg13g2_buf_16`` of its own beside the port (run quad roots, record
"Second layout of the four-copy test top", Sections 3 and 4). On the test
top of release 3.1, as of release 3.0, sign-off reads a late arrival of
0.393 ns at copy 3's pin and 0.390 ns at copy 0's, against 0.277 ns at
copy 1's, at the slow
corner on extracted wires (timing reports of the slow corner in the
release run, release 2.0: 0.390 ns at copy 3's pin). Copy 2's arrival and
the arrivals on the layout flow's estimated wires were not read from
release 3.1. The
points below follow from the record of quad roots and from Section 4.3.

- A difference between the arrivals at two neighbours comes off the hold
  margin of the hop paths in one direction (Section 4.3). An east copy that
  is clocked later eats the forward margin, and a west copy that is clocked
  later eats the ready margin.
- Keep the slew at the pins low. In the views a copy's clock-to-output grows
  by about 0.4 ns for each nanosecond of slew at its ``clk`` pin.
- Widening the clock wire did not help. Extraction takes a wire's resistance
  at the layer's default width, and 1,296 um of Metal5 gives 570 ohm at
  twice and at four times that width alike.
- The shift mode uses the same pins and the same tree at 40 ns.

4.3 Hold margin on hop paths
----------------------------

The least slacks of the hop paths in the test top, flat on extracted wires,
are listed below for release 3.1, with release 2.0's beside them. They
include the test top's own difference of arrival at the copies' pins. The
hop pins are the 43 forward bits into copies 1 to 3 and ``e_smp_ready`` of
copies 0 to 2, with the ``scan_in`` pins of copies 1 to 3 added in mode
``shift``.

====== ======= ============ ============ ============ ============ ============
Corner Check   Forward      Forward      Ready hops,  Ready hops,  Scan hops,
               hops, 2.0    hops, 3.1    2.0          3.1          shift, 3.1
               (ns)         (ns)         (ns)         (ns)         (ns)
====== ======= ============ ============ ============ ============ ============
slow   setup   4.844        4.798        5.399        5.977        35.960
slow   hold    1.345        1.190        1.785        1.203        2.177
typ    hold    0.795        0.705        1.070        0.714        1.272
fast   hold    0.493        0.436        0.672        0.438        0.778
====== ======= ============ ============ ============ ============ ============

The columns 3.1 come from the flat timing of the own checks of the release
run, read from the tables that the flat timing script writes for each
corner and mode, and the columns 2.0 from those of release 2.0 (record
"Release 2.0: spare cells", Section 4). Release 1.0's test top gave
0.509 ns for the forward and 0.463 ns for the ready hops at the fast
corner (record "Release 1.0", Section 4). Forward and ready hops are in
mode ``func``, and in mode ``shift`` they hold as in ``func``. The ready
column is the least over the three ``e_smp_ready`` hops, which bound a west
copy that is clocked later. At the fast corner a copy's clock may therefore
arrive less than 0.43 ns later than its west neighbour's, and less than
0.43 ns later than its east neighbour's, before a hop misses hold. The
chip must keep its own difference inside those figures. Both rest on the
clock tree of Section 4.1. Against release 2.0 the forward margin fell by
0.057 ns and the ready margin by 0.234 ns at the fast corner, most of it
from release 3.0's new layout (release 3.0: 0.439 and 0.438 ns). The hold
cells left over on the edge inputs, which path repair takes off from
release 3.0, are a likely cause of the second, which was not traced.

4.4 Clock at the array's edges
------------------------------

The port budgets count from the mean arrival at the copy's registers, which
is the ``clk`` pin's arrival plus 2.088 ns at the slow corner, 1.337 ns at
the typical and 0.910 ns at the fast one on release 3.1 (Section 4.1,
release 2.0: 2.142, 1.377 and 0.936 ns). The views' midpoint of Section
3.2 lies within 0.07 ns of these. The capture memory, the ring sender and
the east receiver must be clocked to match that arrival, as a fifth copy
would be. Clocked from the ``clk`` pins' arrival instead, they lose that
much of the output budget. The test top's ports showed this on the first
views, where copy 3's east outputs missed by up to 0.71 ns (run quad
views, record "First layout of the four-copy test top", Sections 8 and
10).

The test top's sign-off counts its ports from copy 1's ``clk`` pin
(Section 3.3), so its outputs carry the macro's whole clock-to-output. On
release 3.1 its slack group meets the budget of the west and east outputs
by +0.591 ns at the slow corner, at copy 3's output ``e_smp_data[13]``
(timing reports of the release run's sign-off of ``acq_quad``, release
2.0: +0.505 ns at copy 3's ``e_smp_data[1]``, release 3.0: +0.583 ns). The registers of the west and east outputs
are placed at their ports, and their paths carry buffers, not delay
cells, for hold. Without that, the first build of the recovered macro
missed the top's budget by 0.575 ns (record "Power and area recovery",
Sections 1 and 3.5). On release 3.1 the macro's east outputs leave it
between 2.98 and 3.10 ns after ``clk`` at the slow corner, about 2.2 ns of
it the clock's insertion. These times follow from the output setup slacks
of +2.996 to +3.112 ns that sign-off's timing reports give for the 43 east
outputs in the release run, with the port delays counted from the mean
arrival of 2.088 ns (release 2.0: 3.00 to 3.13 ns). An east receiver
clocked earlier than the copies' registers loses the difference.

5 Reset and Results
===================

5.1 Reset of one copy
---------------------

Each copy has its own ``rst_n``, synchronous and active low, with the
south-input budget of Section 3.1. The logic resets from a copy of
``rst_n`` delayed by two registers, and only the ``w_smp_ready`` register
sees ``rst_n`` itself, so that the copy closes its west side one cycle
before its logic enters reset (``rtl/acq.sv``). The cycle-by-cycle timing is
given in the Aveiro-ACQ Interface, Sections 2.2 and 2.3. The points that
matter to the chip are listed below for ``rst_n`` low in cycles *k* to
*k* + *n* - 1.

=================================== ===============================================================
Item                                Behaviour
=================================== ===============================================================
``w_smp_ready``                     Low from cycle *k* + 1, high again from *k* + *n* + 3
``e_smp_valid``, ``e_ring_valid``   Low from cycle *k* + 3
First beat out after reset          Cycle *k* + *n* + 6 at the earliest
Ring bytes in at the west edge      Lost from cycle *k* to *k* + *n* + 1. After reset the copy drops
                                    bytes until it sees an idle cycle (``rtl/acq_ring.sv``)
Registers                           Back to their reset values, searches lost
SRAMs                               Unchanged. The table loaded at boot stays valid, so no reload
                                    is needed after a reset
=================================== ===============================================================

No port accepts a transfer while the logic behind it is in reset.

5.2 Reset of the array
----------------------

The test top drives the four ``rst_n`` pins from one port. The copies leave
reset together when every copy's ``rst_n`` meets the south-input budget from
the same launching edge. They then empty their stages and ring stages
together. Copy 0 can accept a beat from cycle *k* + *n* + 3 and copies 1
to 3 from cycle *k* + *n* + 4.
A packet may start at copy 0 in the first cycle after the internal reset if
an idle cycle precedes it (Aveiro-ACQ Interface, Section 4.7).

5.3 Reset of one copy in a running array
----------------------------------------

A reset of one copy while the others run affects the stream and the ring as
listed below (Aveiro-ACQ Interface, Section 7).

=============================== ===================================================================
Part of the array               Effect
=============================== ===================================================================
Copies to the west              Stall while the copy holds ``w_smp_ready`` low, lose no beat and go
                                on afterwards. A reset of copy 0 stalls the capture memory
The copy's stages               The beats inside them at the first edge of the internal reset are
                                lost, at most seven
Copies to the east              Receive the stream without those beats. A running search ends with
                                STATUS.BLOCK_ERROR, with the two exceptions below
Ring                            A packet crossing the copy is cut. Its head reaches the copies to
                                the east as a short packet and changes nothing, and its tail is
                                dropped
=============================== ===================================================================

The framing check misses two cases. If the lost beats fall in a copy's last
block and include the marked first beat of the next block, that copy
completes the block with up to seven beats of the next one and ends with
DONE. If the capture memory sends nothing after the damaged block, the copy
waits for the missing beats and stays BUSY until it is stopped. The chip's
software must therefore discard the results of every copy to the east of a
copy that was reset during their search, and stop any that stay BUSY.

5.4 Saturated results
---------------------

Each copy has the flag STATUS[6] SATURATED (Aveiro-ACQ Interface, Section
5.3). It is set when an accumulation pass writes a lag whose coherent sum
was clamped at 20 bits, in I or Q, or whose non-coherent sum was clamped at
24 bits. Strong signals saturate the non-coherent sum at their peak lags,
which then compare equal, and PEAK1_LAG reports the lowest of them. With
many blocks per dump the coherent sum clamps as well (Aveiro-ACQ
Specification, Section 6). Nothing in PEAK1_LAG or PEAK1_VALUE shows that a
clamp occurred, so software must read STATUS with the results and treat the
peaks of a search that ends with SATURATED set as clamped.

From release 2.1 the flag STATUS[7] POWER_SATURATED tells which sum
clamped. It is set with SATURATED when a written lag's non-coherent sum
was clamped, and stays 0 when only coherent sums were. A search that ends
with both flags set can be repeated with fewer dumps (CONFIG.DUMPS), and
one with SATURATED alone with fewer blocks per dump (CONFIG.COHERENT).

Both flags are sticky. They stay set until a write of CONTROL.CLEAR or a
reset, and an accepted START does not clear them. CLEAR also clears the
other sticky flags, so it clears STATUS[7:2]. Software must therefore
write CLEAR before it starts a search, so that the flags that it reads
afterwards belong to that search alone. A read of STATUS whose BLOCKS
counts a pass shows every clamp of that pass in both flags. Each copy has
its own flags, read over the ring like the rest of its registers.

Release 1.3 added SATURATED as a functional ECO, and release 2.1 added
POWER_SATURATED in the metal layers. Release 3.0 holds both in the RTL and
the base layout. In release 1.2 bit 6 of STATUS read 0, and in release 2.0
bit 7 reads 0, so software that compares STATUS with whole values must
mask these bits or expect them. Software tells the releases apart by
IDENT[15:8] REVISION, which reads 0x00 in release 2.0, 0x01 in release 2.1
and 0x02 in release 3.0 (Aveiro-ACQ Interface, Section 5.5), and uses
STATUS[7] only where REVISION reads 0x01 or more. The flags change no
other register, port or timing rule. A block still takes 9,503 cycles,
7,698 of them in the transforms (bench group of the whole sign-off of
``acq`` in the release run of release 3.0).


6 Scan
======

6.1 Chains
----------

Every flop is a scan flop on one of eight chains, stitched by location in
eight strips from west to east. In the array chain *k* runs from the chip's
``scan_in[k]`` into copy 0, leaves it at ``scan_out[k]``, enters copy 1 at
``scan_in[k]`` and so on to ``scan_out[k]`` of copy 3. The chip routes each
hop along the south edge, from ``scan_out[k]`` of one copy to ``scan_in[k]``
of the next, about 1,171 um away. A copy's input reaches its gate only on
Metal5, so the test top puts an antenna diode beside every copy input whose
driver stands more than 100 um away, the scan hops among them (run quad
views, record "First layout of the four-copy test top", Section 10).

Once the clock tree stands, each chain keeps its set of flops and takes
them again in the order of their clock leaves, so that a scan path between
two flops of one leaf sees no skew. The chains of release 3.0 are listed
below, from the scan flush of one copy and of four copies in the own checks
of the release run and the chain list that it traced, with release 2.0's
length per copy and the spare flops of each chain beside them.

===== ========= ========= ====== =========== ==========================================================
Chain Flops per Flops per Spare  Flops       First register of a copy
      copy      copy, 2.0 flops  through
                                 four copies
===== ========= ========= ====== =========== ==========================================================
0     683       683       10     2,732       ``u_fft.g_butterfly[1].u_butterfly.u_cmul.re_im[29]``
1     683       683       10     2,732       ``copy_id_q[0]``
2     684       683       0      2,736       ``u_fft.g_butterfly[1].u_butterfly.u_cmul.re_im[19]``
3     683       683       10     2,732       ``u_fft.g_butterfly[1].u_butterfly.u_cmul.re_im[14]``
4     683       683       0      2,732       ``u_fft.g_butterfly[1].u_butterfly.u_cmul.product_re[19]``
5     684       683       10     2,736       ``u_port_c.sram_write_data[1]``
6     683       683       12     2,732       ``u_port_c.sram_write_mask[18]``
7     684       684       20     2,736       ``u_port_c.sram_write_mask[34]``
===== ========= ========= ====== =========== ==========================================================

Every chain of the macro and of the four-copy arrangement was flushed and
returned its pattern after its length in shifts. The macro holds 5,467
scan flops (5,395 registers and 72 spare flops) and 411 clock gates (the
RTL's five and the 406 of Section 4.1). The test enable of every gate is
``scan_en``, so every flop shifts. The chains are cut by place
from west to east, so the 30 spare flops of the logic column fall into
chains 0, 1 and 3, and the 42 of the channels and the band into chains 5
to 7.

6.2 Shift
---------

Chains shift at 25 MHz (40 ns) with ``scan_en`` at 1. The flush was
simulated with ``rst_n`` held at 1. A full load of the array takes 2,736
shifts on release 3.1, as on release 2.0. The last flops of most chains
have no reset, so ``scan_out`` can be unknown after reset in mode
``func``, where it has no meaning (record "First scan flush and
four-state simulation", Section 5). The scan hops between copies met hold
by 0.778 ns at the fast corner in the flat timing of release 3.1 that
gives Section 4.3 its figures (release 2.0: 0.740 ns).

Sign-off also times ``scan_out`` in mode ``func`` against the south
budget of Section 3.1. From release 3.0 path repair holds ``scan_out`` to
an output delay of 6.05 ns, so the macro's least output setup is
+3.147 ns at ``scan_out[4]`` at the slow corner on release 3.1, behind the last flop of
chain 4 (timing reports of the release run's sign-off of ``acq``). The
test top's least ``scan_out`` setup is +0.749 ns, at copy 3's
``scan_out[4]`` (timing reports of its sign-off of ``acq_quad``). Release
2.0 gave the macro +2.588 ns at ``scan_out[5]`` and the test top
+0.131 ns at copy 3's ``scan_out[5]`` (record "Release 2.0: spare cells",
Sections 2 and 3). The path is met, and ``scan_out`` carries no
data in mode ``func``.

At the test top's own inputs sign-off's slack group finds the least hold
slack at the fast corner on the views, +0.064 ns on release 3.1 at the
input ``scan_in[0]`` into copy 0 (timing reports of the release run's
sign-off of ``acq_quad``, release 3.0: +0.067 ns at ``scan_in[7]``,
release 2.0: +0.060 ns at ``e_smp_ready`` into copy 3). Sign-off counts those ports from copy 1's ``clk`` pin, and flat timing,
which counts from the registers, finds no edge pin of a copy under
+0.065 ns at the fast corner (Section 3.3). The top's hold is repaired
after routing, on the wires extracted at the fast corner as sign-off
extracts them, to a margin of 0.03 ns. That margin covers the two
differences measured between the repair's view and sign-off's, at most
0.0003 ns on the nets that the repair leaves alone and at most 0.027 ns
on the nets that it adds, which it times on estimated wires (record "Hold
of the test top on extracted wires", Sections 1 and 2). Up to release 1.2
the repair worked on estimated wires during global routing, to a margin
of 0.10 ns (record "Edge timing of the test top", Section 2.4).

6.3 Scan enable
---------------

Sign-off holds ``scan_en`` by case analysis, so the project's scan enable
check times it in mode ``shift`` with the case analysis released (record
"Antenna rules and scan enable timing of the routed layouts", Section 2).
The results are listed below. Release 3.1's figures come from the own
checks of its release run and equal release 3.0's, and release 2.0's stand
beside them (record "Release 2.0: spare cells", Section 4). In release 3.1
the check timed the
5,878 loads of ``scan_en``, the test enables of the 411 clock gates beside
the 5,467 scan flops, and no endpoint missed at any corner (release 2.0:
5,892 loads beside 5,465 scan flops). The least setup is at the test
enable of the wipe-off unit's clock gate and the least hold at a register
of buffer B's port at every corner.

====== ============ ============ ==========================
Corner Setup, 3.1   Hold, 3.1    Release 2.0 (setup, hold)
       (ns)         (ns)         (ns)
====== ============ ============ ==========================
slow   +31.636      +2.065       +31.758, +1.929
typ    +33.297      +1.265       +33.436, +1.150
fast   +34.326      +0.803       +34.427, +0.716
====== ============ ============ ==========================

Of the 40 ns period, the slow-corner setup slack leaves about 4.71 ns from
the pin to the latest flop, setup time included, once the input budget of
3.40 ns and the uncertainty of 0.255 ns are taken off (release 2.0:
4.59 ns). From release 2.0 the layout repairs the ``scan_en`` tree on
extracted wires with its case analysis released, which raised the
slow-corner setup slack by 1.46 ns against release 1.3. The same path in
one cycle of the 8.51 ns clock would need about 8.36 ns, 0.15 ns inside
the period.
Launch-off-shift testing at speed is still not supported, because that
path has not been timed in mode ``func`` and no such pattern has been
simulated. The tester must leave ``scan_en`` about 5 ns to settle before
the edge that first uses its new value. Hold is met with the input
minimum of Section 3.1. Only the flush has been simulated, and no test
patterns have been generated.


7 Power
=======

7.1 Straps and the chip's grid
------------------------------

The macro's grid has Metal1 rails of 0.44 um along the rows, joined by via
stacks to TopMetal1 straps that run north to south over the whole height.
Over the SRAMs, Metal5 straps of 2.0 um at a 20 um pitch join the macros'
Metal4 supply pins to the TopMetal1 straps. The TopMetal1 straps are the
``VDD`` and ``VSS`` pins of the abstract, listed below.

====== ======= ========= ============================ =====================
Net    Straps  Width     Centre x (um)                Length
====== ======= ========= ============================ =====================
VSS    22      3.0 um    22.68 + 60 *i*, *i* = 0..21  0 to 1,946.70 um
VDD    21      3.0 um    52.68 + 60 *i*, *i* = 0..20  0 to 1,946.70 um
====== ======= ========= ============================ =====================

VSS and VDD alternate every 30 um, and the outermost straps lie 22.68 um
from the west edge and 13.32 um (VSS) from the east edge. The chip's
TopMetal2 grid must run east to west across the straps and land on every
strap of its net along its length, by TopMetal2 to TopMetal1 vias where they
cross. The macro's IR drop was computed with every strap held at the supply
over its whole length, so a grid that feeds a strap at few points falls
outside the analysis. The test top lays TopMetal2 pairs of 6.0 um straps,
4.0 um apart, at a pitch of 60 um over the whole die, which crosses every
strap of a copy about 32 times (``flow/quad_pdn.tcl`` and
``flow/quad_settings.tcl``). The straps of two abutted copies do not touch,
and each copy is fed from TopMetal2 alone.

7.2 IR-drop budget
------------------

The specification allows a static drop of 3% per rail in all. Because the
drops of the levels add, the budget is shared as listed below, with the
drops at the typical corner (1.20 V) on the power of the workload run.

=============================== ========= ======================= =======================
Level                           Budget    VDD drop                VSS drop
=============================== ========= ======================= =======================
Macro, rails to its straps      2.0%      0.059% (0.705 mV)       0.063% (0.755 mV)
Chip's grid, edges to copies    1.0%      0.39% (4.72 mV)         0.36% (4.35 mV)
Sum of the two analyses         3.0%      0.45%                   0.43%
=============================== ========= ======================= =======================

The figures come from the IR groups of the release run's whole sign-off of
``acq`` and of ``acq_quad``. The macro's drop is computed with every strap
held at the supply over its whole length, and its worst point on both
rails is the clock tree buffer ``clock_tree_free_1_0``, at (553.20,
533.49) um on VDD and (553.20, 536.37) um on VSS. Release 2.0 gave 0.052%
and 0.104% (record "Release 2.0: spare cells", Section 2).

The test top's TopMetal2 grid stands in for the chip's. A chip in this kit
is bonded at a pad ring, because the kit's I/O library holds wire-bond pad
cells of 80 by 180 um for the die edge and no bump cell. Its supply pads
feed a core ring, whose west and east sides meet the array's TopMetal2
straps where they end, so the grid is fed there alone. The top's supply
pins are the 2.0 um shapes at the two ends of each strap, 66 for each
rail, and the sign-off configuration lists the same 66 points of each rail
as its power sources. The rest of every 5,241.60 um strap carries current
and drops voltage. Each copy counts with the 45.87 mW of its own run,
drawn through the TopMetal2 to TopMetal1 vias onto its straps, so the top
draws 183.6 mW in all. Sign-off joins the centres of each copy's supply pin
shapes in one node, at (1,977.48, 1,011.15) um for copy 1, and draws the
copy's whole current there. The worst point of both rails is copy 1's
node, 4.72 mV on VDD and 4.35 mV on VSS (IR group of the release run). The
VDD drops at each copy's node are listed below, from the node voltages
that the IR group wrote.

========= ==============
Copy      VDD drop
========= ==============
0         2.56 mV
1         4.72 mV
2         4.72 mV
3         2.53 mV
========= ==============

The worst points are the two inner copies, whose straps lie farthest from
both edges, and the worst of the top's own cells on VDD, fill cells at
x = 2,226 um in the south margin, reach 3.25 mV. The VSS node voltages of
the same run were not read into this table, because the file read gave a
drop rising from west to east that disagrees with the group's own figure.
In the working build of commit 846ae47, 4.64 mV of the 4.71 mV on VDD lay
along the TopMetal2 strap from the west edge to copy 1, 0.02 mV in the
vias and 0.05 mV along the copy's TopMetal1 strap, as the segment currents
of its run gave them.

Earlier releases made every TopMetal2 strap a supply pin over its whole
length, so sign-off held the straps at the supply and the copies' current
reached them through the vias alone. On the layout of the working build
that feed gives the figures below (``--out build/signoff/quad-ir-before``,
configuration and pins of commit 41e3984), with the worst points at the
top's clock buffers.

=============================== ======================= =======================
Feed of the test top's grid     VDD drop                VSS drop
=============================== ======================= =======================
Whole straps held at the supply 0.051% (0.617 mV)       0.050% (0.604 mV)
Strap ends at the die edges     0.392% (4.71 mV)        0.361% (4.33 mV)
=============================== ======================= =======================

Release 2.0 reported 0.049% and 0.050% with the whole straps held. The
resistance of the core ring, the pads, the bond wires and the package is
not counted, and it must be kept within what is left of the 1.0% (about
7 mV on each rail at 1.20 V) by the chip. The sum of the two levels adds
figures of separate analyses, since the macro's run holds its straps at the
supply and the top's run draws each copy's current at one node.

7.3 Power per copy
------------------

Sign-off computes power at the typical corner only, on the activity of the
testbench's workload run (three blocks at averaging 5), taken from a
simulation without cell delays, so glitch power is left out. The figures are
listed below.

=============================== ================ ================ ================
Figure                          slow corner      typical          fast corner
=============================== ================ ================ ================
One copy, release 1.0           not measured     54.72 mW         not measured
One copy, releases 1.1 and 1.2  not measured     45.20 mW         not measured
One copy, release 1.3           not measured     45.23 mW         not measured
One copy, release 2.0           not measured     46.13 mW         not measured
One copy, release 3.0           not measured     45.86 mW         not measured
One copy, release 3.1           not measured     45.87 mW         not measured
Four copies and the test top's  not measured     219.1 mW         not measured
own cells, release 1.0
Four copies and the test top's  not measured     181.0 mW         not measured
own cells, releases 1.1 and 1.2
Four copies and the test top's  not measured     181.09 mW        not measured
own cells, release 1.3
Four copies and the test top's  not measured     184.72 mW        not measured
own cells, release 2.0
Four copies and the test top's  not measured     183.65 mW        not measured
own cells, release 3.0
Four copies and the test top's  not measured     183.66 mW        not measured
own cells, release 3.1
=============================== ================ ================ ================

The rows of one copy come from the power group of sign-off's run of
``acq`` of each release (its release run, and Section 2 of each earlier release's
record). The group splits release 3.1's 45.87 mW into 34.99 mW internal,
10.87 mW switching and 0.011 mW leakage, with 6.28 mW in the clock
network, 16.04 mW in the registers, 8.48 mW in the logic and 15.06 mW in
the SRAMs. The spare cells take 0.376 mW of it, nearly all in the clock
pins of the 72 spare flops (Section 9.2). Release 2.0 split its 46.13 mW
into 35.00 mW internal, 11.12 mW switching and 0.011 mW leakage, with
6.35 mW in the clock network, 16.02 mW in the registers, 8.70 mW in the
logic and 15.06 mW in the SRAMs. At 1.20 V one copy draws about 38 mA. The
rows of four copies are from the whole sign-off of ``acq_quad`` of each
release. The test top counts each copy at its own run's figure, so its row
adds only its own cells to four copies, and release 3.1's 183.66 mW counts
each copy at 45.87 mW.


8 Known Limitations and Listed Misses
=====================================

8.1 Listed misses
-----------------

The misses listed for release 3.1 are given below.

========================= ======================================= ==================================================
Key                       Figure                                  Meaning for integration
========================= ======================================= ==================================================
``placed_cells``          42,249 placed cells, 40,449 of them     None. The outline is the one fixed at RTL freeze,
                          other than spares, against about        56.65% full at the start of release 3.1's layout
                          33,000, with ``BUTTERFLIES`` = 2        with the spares
``quad_edge_reference``   Sign-off times the test top's edge      Time the edges on the views from the copies'
                          ports from copy 1's ``clk`` pin, about  registers as Section 3.3 gives, where they agree
                          2.02 ns before the copies' registers    with flat timing within 0.170 ns. The test top's
                          at the slow corner                      175 hold cells, 158 of them delay cells, are its
                                                                  own
========================= ======================================= ==================================================

Release 3.1 draws 45.87 mW a copy at the typical corner on the workload
(release 3.0: 45.86 mW) and so meets the target of 46.0 mW, which release 2.0 missed at
46.13 mW. Release 1.0 placed 53,332 cells, releases 1.1 and 1.2 placed
40,678 and release 1.3 placed 40,707 (record "Release 1.3", Section 2).
Release 2.0 placed 42,574, 40,774 of them other than spares (record
"Release 2.0: spare cells", Section 2). Release 3.1 places 42,249 in its
release run, 40,449 of them other than the 1,800 spares, which is 0.6%
under release 1.3. Its sign-off holds the release to at most 42,914
placed cells, release 1.3's count plus 1% and the spares, and to at most
46.2 mW. The transforms take 7,698 cycles per block against the
specification's 7,700, and a block takes 9,503 cycles against the limit of
11,000 (bench group of the whole sign-off of ``acq`` in the release run).
The hold of ``scan_en`` is given in Section 6.3.

8.2 Open items
--------------

The open items that bear on these notes are given below, as they stand for
the views of release 3.1.

=========================================== =====================================================================
Item                                        State
=========================================== =====================================================================
Placed cells                                Section 8.1
Launch-off-shift at speed                   Not supported. The ``scan_en`` path fits one cycle by only 0.15 ns
                                            at the slow corner, and it has not been timed in mode ``func`` nor
                                            simulated at speed (Section 6.3)
Capture unit's hold of a marked beat        Left without use by the launch fix (record "Launch stall at START",
                                            Section 2)
Surviving mutants                           The whole sign-off of ``acq`` of release 3.1 catches 28 of 30 mutants
                                            and 20 of 20 in control logic. Its survivors, numbered 22 and 28 in
                                            that run, sit on the accumulator's final-pass term and the wipe-off
                                            unit's hold of a point, the two lines whose mutants the project's
                                            proofs show equivalent (record "Surviving mutants"). That of
                                            ``acq_quad`` catches 30 of 30, with one more proved equivalent, and
                                            18 of 20 in control logic, whose survivors are again 106 and 107, on
                                            the engine's ``running`` and stage reset (release run). These two are
                                            proved equivalent at the macro's ports from an all-zero start with
                                            ``scan_en`` at 0, and other start states are not covered (record
                                            "Surviving mutants", Sections 4.5 and 4.6)
Equivalence                                 Sign-off proves the final netlist equal to the synthesized netlist
                                            at every output, register and SRAM input, and equal to the RTL but
                                            for 340 compare points of the accumulator's squares, which rest on
                                            20,000 random cycles in each of 64 runs. Both proofs hold
                                            ``scan_en`` at 0 and leave ``scan_out`` out (release run of release
                                            3.1)
Fixes in metal alone                        Made once, as release 2.1 on ten spares of release 2.0 (Section
                                            9.4), and none on releases 3.0 and 3.1. The router
                                            reroutes every net that a fix taps whole, so four nets whose wires
                                            climbed to Metal4 and Metal5 took those masks into the revision,
                                            and it moved two untouched nets aside, one clock branch among
                                            them (record "Metal-only ECO: power saturation flag and revision",
                                            Section 4)
=========================================== =====================================================================

8.3 Limitations for the chip
----------------------------

The limitations below bear on the chip and are not listed as misses.

- Sign-off times the test top's edge ports on the views from copy 1's
  ``clk`` pin, before the copies' registers by their insertion, and the top
  keeps the hold cells that this reference asks for at its edge inputs
  (Section 3.3).
- The test top's least hold margin on the views is +0.064 ns at the fast
  corner, at copy 0's input ``scan_in[0]``, and flat timing gives the edge
  pins +0.065 ns or more, at copy 0's ``w_smp_ready`` (Sections 3.3 and
  6.2).
- The least flat setup of an edge pin is +0.149 ns at the slow corner, at
  copy 0's ``w_smp_valid``, behind the hold cells above (Section 3.3).
- The forward and ready hops keep about 0.44 ns of hold at the fast corner,
  so the chip's clock may differ by less than 0.43 ns between neighbours
  (Section 4.3).
- Power was measured at the typical corner only, and IR drop of the macro
  and the grid above it was not judged as one sum (Section 7).
- Two cases of lost beats after a reset of one copy escape the framing
  check (Section 5.3).
- The views carry no case analysis on ``scan_en`` (Section 3.2).
- The abstract's obstructions follow the drawn shapes, and routes of the
  chip over a copy have not been checked (Section 1.1).
- A fix in the metal layers alone has the spare kinds and counts of
  Section 9.2 to work with, all free in release 3.1. A change of release 1.3's size finds its four
  flops in the two nearest places, and a larger one must reach farther
  groups, with longer wires and later arrivals (Section 9.3).


9 Hand-off Files and Spare Cells
================================

9.1 Files
---------

The hand-off files of one copy are listed below with the make target that
builds each, all under ``build/acq`` for release 3.1. Release 2.1's files
lay under ``build/eco/acq``, built by its ECO stage from release 2.0's.
``scripts/view_manifest.py`` lists the files for a given commit with their
SHA-256 as a table, with the clock insertion that each Liberty view gives
``clk`` (Section 3.2), and fails if any is missing or empty or a view
carries no insertion.

=========================================== ================================= ===================
File                                        Contents                          Target
=========================================== ================================= ===================
``build/acq/final.gds``                     Layout, merged with the kit's     ``make final``
                                            cells and SRAMs
``build/acq/views/acq.lef``                 LEF abstract                      ``make views``
``build/acq/views/acq_slow.lib``,           Timing models of the three        ``make views``
``acq_typ.lib``, ``acq_fast.lib``           corners (Section 3.2)
``build/acq/views/acq.v``                   Netlist without fill and decap    ``make views``
                                            cells
``build/acq/views/acq_slow.spef``,          Extracted wires of each corner    ``make views``
``acq_typ.spef``, ``acq_fast.spef``
``build/acq/views/acq.sdc``,                Constraints of modes ``func`` and ``make views``
``acq_shift.sdc``                           ``shift`` (Section 3.1)
``build/acq/views/acq_spares.csv``          Spare list, one line a spare cell ``make views``
                                            (Section 9.2)
=========================================== ================================= ===================

The SHA-256 sums of release 3.1 are listed below, as the view manifest
gives them for the GDS and views that the release run wrote. The sums of
release 3.0 are listed in the record "Release 3.0: the stop and framing
mends", Section 6, those of release 2.1 in the record "Metal-only ECO:
power saturation flag and revision", Section 7, and those of release 2.0
in the record "Release 2.0: spare cells", Section 6.

=================== ================================================================
File                SHA-256
=================== ================================================================
``final.gds``       9f6e0f331dd44434581839b0e042ecc3edca66675434372a1d658d12965ce3e2
``acq.lef``         0157395a4cefb8b5c70322ab96605227b70da889c5534ab435efa8daa7f611b0
``acq_slow.lib``    4515920b67130f1595737bff45254d7aa54864b4eebf871fbe440e0a1aaca23d
``acq_typ.lib``     ecec0c1c48afc5a22752d91b615d42a12705f3884d3ab5b861c46b184c7bd0e4
``acq_fast.lib``    bdd4f0d44078655082973a560b6e0dd2b02728bca5b3d752f65fcdaea60e9d4c
``acq.v``           bb7d2b2108ee5bd1328a64f99e40506ed87c9379bd4a4f899ea8eb4305cae58a
``acq_slow.spef``   8a9a5b1d1b14c0dedf233d31fa911c1f632411c4c50d8071daa42cd2e4c86ef5
``acq_typ.spef``    b6d900e49e7cd11f452ca32079995845e53554fada7c60da7500e5d10484e5f0
``acq_fast.spef``   b59eb3f53c3c7fa9523741eea4039d33ad6636a47e89dfdf994171176026f951
``acq.sdc``         0a94468078ed9419c27e9473bf1ef199f8d2595e193ddab0f92ff9e53f064488
``acq_shift.sdc``   56b8110ba7998b5e0fe877a160ac5a0f0c196449d252ec60832b3f64c4db4616
``acq_spares.csv``  0e66f3d741f831f8755f0dc35f036013249a6ae21737fafb9b0129197e40f29e
=================== ================================================================

The final DEF of the macro, from which the views are written, has the
SHA-256 ``7c531d2b6c87d67f...``.

9.2 Spare cells
---------------

Release 3.1 holds 1,800 spare cells in 72 groups of 25, with 19,202 um2 of
cell area. That is 2.7% of the 714,908 um2 of standard cells that the
placement group of the macro's sign-off reads in the release run. Every group holds the kinds listed below, with tie
cells of its own (Aveiro-ACQ Specification, Section 7.5).

=========== ===================== ========= ======= ===========
Kind        Cell                  Per group In all  Name part
=========== ===================== ========= ======= ===========
Scan flop   ``sg13g2_sdfrbpq_1``  1         72      ``sdff``
Inverter    ``sg13g2_inv_1``      3         216     ``inv``
Buffer      ``sg13g2_buf_2``      2         144     ``buf``
NAND2       ``sg13g2_nand2_1``    3         216     ``nand2``
NOR2        ``sg13g2_nor2_1``     3         216     ``nor2``
AOI21       ``sg13g2_a21oi_1``    2         144     ``a21oi``
OAI21       ``sg13g2_o21ai_1``    1         72      ``o21ai``
AOI22       ``sg13g2_a22oi_1``    2         144     ``a22oi``
XOR2        ``sg13g2_xor2_1``     1         72      ``xor2``
MUX2        ``sg13g2_mux2_1``     1         72      ``mux2``
Tie low     ``sg13g2_tielo``      5         360     ``tielo``
Tie high    ``sg13g2_tiehi``      1         72      ``tiehi``
Group                             25        1,800
=========== ===================== ========= ======= ===========

A group takes three rows and about 24 um of width. The groups stand at
places spread over the regions listed below. The logic column has three
columns of places and ten rows, one group at each. Each pin channel and
the feedthrough band has a row of places along its middle, with two
groups at each place a few rows apart. The last column gives the largest
distance from any standard cell of the region to the centre of its
nearest group, which the floorplan check measured on the final layout
against a limit of 150 um (own checks of the release run).

=================== ========== ================= ====== ========= =============
Region              Name in    Places            Groups Group     Largest
                    the list                            numbers   distance (um)
=================== ========== ================= ====== ========= =============
Logic column        ``logic``  3 across, 10 up   30     00 to 29  127.3
Channel A           ``A``      5 along it        10     30 to 39  122.7
Channel W0          ``W0``     4 along it        8      40 to 47  112.9
Feedthrough band    ``band``   4 along it        8      48 to 55  116.3
Channel W1          ``W1``     4 along it        8      56 to 63  114.7
Channel W2          ``W2``     4 along it        8      64 to 71  112.3
=================== ========== ================= ====== ========= =============

Every spare and every tie net of a group carries the prefix ``spare_``. A
cell is named ``spare_gNN_KIND_K``, with NN the group, KIND the name part
of the table above and K its index within the group from 0, for example
``spare_g07_nand2_2``. The low tie nets of group NN are
``spare_gNN_low_0`` to ``spare_gNN_low_4``, its high tie net is
``spare_gNN_high``, and the flop's ``Q`` drives ``spare_gNN_sdff_0_scan_q``.

The spares are connected as follows.

- Every input of a spare, the flop's ``D`` among them, sits on a low tie
  net of its own group, at most eight inputs a net (2,880 inputs on 360
  nets), so no combinational spare switches.
- The tie-high cell drives only the flop's ``RESET_B``, which stays high
  because the design's resets are synchronous.
- No spare output has a load, but for the flop's ``Q``, which drives the
  next scan data pin of its chain.
- The flop's ``CLK`` hangs on a leaf of the free clock tree and its
  ``SCE`` on the ``scan_en`` tree, so it is clocked with the registers,
  balanced with them and shifted like any other flop (Sections 4.1 and
  6.1).
- Every spare is placed FIXED in a stage of its own before global
  placement and kept from repair (``dont_touch``), and the floorplan check
  holds the final layout's spares to the cells, places and orientations of
  the placed layout.

The spare list ``acq_spares.csv`` is written from the final DEF by
``make views``. After a comment line that names its source, it holds a
header and one line for each of the 1,800 spares, with the columns listed
below.

=============== ===============================================================
Column          Contents
=============== ===============================================================
``cell``        Instance name, ``spare_gNN_KIND_K``
``group``       Group number, 0 to 71
``region``      Region name of the table above
``kind``        Name part of the kind, ``sdff`` to ``tiehi``
``index``       K, the index within the group
``master``      Cell of the kit, for example ``sg13g2_a21oi_1``
``x_um``,       Place of the cell as in the DEF, in um
``y_um``
``orientation`` Orientation in the DEF (``N`` or ``FS``)
``status``      ``FIXED`` for every spare
``used_for``    What a spare of a metal fix serves, for example ``register
                u_accum.power_saturated``; empty for a free spare
``pins``        Each connected pin with its net, as ``PIN=NET`` separated by
                spaces, for example ``A=spare_g07_low_4``
=============== ===============================================================

The spares cost 0.376 mW of the macro's 45.86 mW on the workload, nearly
all of it the clock pins of the 72 flops, which switch every cycle
(Section 7.3). The flops add 72 sinks to the clock tree, which has 5,475
with the 5,395 registers and the 8 SRAM clock pins, 72 loads to the
``scan_en`` tree and 72 bits to the chains, so a full load of the array
takes 2,736 shifts (Sections 4.1 and 6).

9.3 Fixes in the metal layers
-----------------------------

A later fix in the metal layers alone takes spares near the logic that it
changes and wires them in. A change of release 1.3's size (four flops,
two MUX2 for enables, four buffers and 25 gates) fits the four groups of
the two nearest places in a channel or the band. The gates of release
1.3's change map onto the spare kinds as the Aveiro-ACQ Specification,
Section 7.5, gives. A NAND2 or NOR2 with its inputs joined, or an XOR2
with one input high, can stand in for an inverter. A fix follows the rules
below.

- Take a spare input off its tie net by cutting it there, and reroute the
  rest of that tie net as every other net that the fix touches, so that
  the other inputs of the group stay tied whatever path the router had
  taken through their pins.
- Use a spare flop by wiring its ``D`` and ``Q`` alone. Its clock, scan
  enable and scan data are already in place, and scan still reaches it. A
  register with an enable takes the group's MUX2 as its hold path.
- Keep the list of the spares that the fix uses beside its script. The
  floorplan check's open-output and tie-net checks leave those spares out,
  while their cells and places stay held (Section 9.4).
- Time the fix again at every corner. A group can stand up to about
  127 um from the logic that it serves, and a change that needs more than
  one place's groups reaches farther.

A fix must not do the following.

- Move, add, remove or resize a cell, since that changes base layers.
- Take a spare flop off its clock leaf, its ``scan_en`` net or its chain,
  or drive its ``RESET_B`` low.
- Leave a spare input floating, or load a tie net with more than eight
  inputs.

9.4 Used spares
---------------

Release 3.1 uses no spare. The ``used_for`` column of its spare list is
empty on all 1,800 lines, and the floorplan check of the release run lists
no used spare and finds every tie net and open output of the spare plan in
place, so every group is full and the capacity of Section 9.3 stands whole.
The only fix in metal alone so far was made on release 2.0 as release 2.1,
with ten spares in groups 25 and 26 of the logic column and 31 and 33 of
channel A (Aveiro-ACQ Specification, Section 7.6, and record "Metal-only
ECO: power saturation flag and revision"). Releases 3.0 and 3.1 hold that
change in their RTL.


10 Run Records Cited
====================

The run records cited above are listed below by title, with the runs taken
from each.

================================================================== ==========================================
Record                                                             Runs cited
================================================================== ==========================================
Release 3.1: the slow view's minimum period                        ``make signoff SIGNOFF_FLAGS=--record`` on
                                                                   a clean clone of commit ad521bd: layouts,
                                                                   views, own checks and whole runs of both
                                                                   levels; the cause of release 3.0's slow
                                                                   view and the repair targets tried
Release 3.0: the stop and framing mends                            ``make signoff SIGNOFF_FLAGS=--record`` on
                                                                   a clean clone of commit 6f6f3e6: layouts,
                                                                   views, own checks and whole runs of both
                                                                   levels
Metal-only ECO: power saturation flag and revision                 the release run of release 2.1 on a clean
                                                                   clone of commit c2c64bc: its ECO stage,
                                                                   spares and views
Release 2.0: spare cells                                           ``make signoff`` on a clean clone of the
                                                                   release commit: layouts with the spare
                                                                   cells, views with their sums and the
                                                                   spare list, own checks with the spare
                                                                   check on the final layout, and whole runs
                                                                   of both levels
Release 1.3                                                        ``make signoff`` on a clean clone of
                                                                   commit 9a9e9d5: layouts, views and their
                                                                   sums, own checks and whole runs of both
                                                                   levels
Functional ECO: the saturation flag                                the ECO stage of release 1.3 and its cells
Release 1.2                                                        ``make signoff`` from a clean checkout of
                                                                   commit 14909f6: layouts, views, own
                                                                   checks and whole runs of both levels
Release 1.1                                                        ``make signoff`` from a clean checkout of
                                                                   commit 4b39d5b: layouts, views, own
                                                                   checks and whole runs of both levels
Hold of the test top on extracted wires                            hold-0 to hold-5 and quad hold: the top's
                                                                   hold repair after routing and its margin
Edge timing of the test top                                        edge-1 to edge-4: the edge ports'
                                                                   reference, their flat check and the top's
                                                                   hold cells
Power and area recovery                                            recovery-1 to recovery-9 and release 1.1:
                                                                   cells, power and trees by step
Release 1.0                                                        ``make signoff`` from a clean checkout of
                                                                   commit 26586d6: layouts, views, own
                                                                   checks and whole runs of both levels
Closure, first pass                                                closure-first with its views, test top,
                                                                   own checks and slack run, and the whole
                                                                   sign-off of ``acq`` on it
First hand-off views of the macro and flat timing of the test top  views, flat
First layout of the four-copy test top                             quad views
Second layout of the four-copy test top                            quad hops, quad roots
First scan flush and four-state simulation                         ``scan-flush``, ``xcheck-netlist``
Antenna rules and scan enable timing of the routed layouts         antenna check, scan enable check
Launch stall at START                                              none, cited for the launch fix
Surviving mutants                                                  mutant draws, bench checks and proofs on
                                                                   commit c59ccf2, proofs of 106 and 107
================================================================== ==========================================
