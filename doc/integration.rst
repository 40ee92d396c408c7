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

The views and figures describe release 1.3, commit 9a9e9d5. Its macro is
release 1.2's routed layout with a functional ECO that adds STATUS[6]
SATURATED (Section 5.4). The ECO added 40 cells and removed 11, and it
moved none. The pins, the pin order, the outline and the sinks of the
clock tree are those of release 1.2, but for the four new flops, which
hang on leaves of the existing tree (record "Functional ECO: the
saturation flag", Sections 3 and 4). A chip that was floorplanned with
release 1.2's LEF therefore keeps its floorplan. The four-copy test top
was built again on the new views, with its hold now repaired on the fast
corner's extracted wires (record "Hold of the test top on extracted
wires"). The release is the run of ``make signoff`` on a clean clone of
commit 9a9e9d5, which built the macro, its views and the test top, ran
the project's own checks on them and ran the whole sign-off of both
levels (record "Release 1.3"). Every step passed. The sign-off of ``acq``
gave SIGNOFF PASS with 29 groups passed, among them the frozen group,
which holds the layout to release 1.2's, and the equivalence and RTL
checks, and that of ``acq_quad`` gave SIGNOFF PASS with 29 groups passed
(same record, Sections 1 to 3). The lock group, which needs the locked
limits beside the checkout, passed at both levels in a run of its own
(same record, Section 5). The figures of release 1.3 below come from this
run, from its record or from its reports.

Release 1.2 changed only the test top's constraints and layout and the
checks of its edge ports (record "Edge timing of the test top"), and its
macro gave release 1.1's final DEF and figures (record "Release 1.2",
Section 2). Release 1.1 changed synthesis and the layout to save cells and
power (record "Power and area recovery"). Synthesis puts in clock gates for
register enables of eight bits or more. The layout shares tie cells among
nearby pins, lets placement add no buffers, builds the clock and
``scan_en`` trees of fixed depth from full nodes, repairs hold with delay
cells, and places the registers of the west and east outputs at their
ports. It keeps slews within 1.0 ns on data pins and 0.33 ns on clock pins.
The RTL is that of release 1.0, with the launch fix and the linked
transform stages, plus the ECO's patch. None of these changes moves a port,
a pin, a timing budget or an interface rule. Each figure names the run
that made it and the run record that holds the run, by the record's title
and section. A figure that was not measured on release 1.3 names the
release or run it comes from. Section 10 lists the records, and figures
that were never measured are marked so.


1 Outline, Pins and Abutment
============================

1.1 Outline and layers
----------------------

The outline and the layers of one copy are listed below. The LEF abstract of
closure-first was read for the pins, straps and obstructions, which are the
same as on route-third e. Every pin and strap of release 1.1's abstract has
the shapes of release 1.0's; only the pins' antenna figures and the
obstructions over the logic, which follow the drawn shapes, differ.
Release 1.2's abstract is release 1.1's. Release 1.3 keeps release 1.2's
ports, pins, pin order and outline, as sign-off's frozen group checks
(record "Functional ECO: the saturation flag", Section 4). The SHA-256 of
its LEF is listed in the record "Release 1.3", Section 6.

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
  enable timing of the routed layouts", Section 1). On the test top of
  release 1.1 the router's final antenna check found no net and no pin in
  violation, its detailed routing ended with no violation, and the strict
  antenna check passed all 31 rules on the macro and on the test top
  (record "Release 1.1", Sections 3 and 4). On release 1.3 the strict
  antenna check again passed all 31 rules on both, and sign-off's antenna
  group passed at both levels (record "Release 1.3", Sections 2 to 4).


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
capture starts in the launch cycle (record "Launch stall at START",
Section 2). The bench's midblock run times such starts and passed in the
whole sign-off of ``acq`` of release 1.3, with 5,637 beats checked for
the 3-cycle crossing (bench group, record "Release 1.3", Section 2), as on
release 1.1, release 1.0 and closure-first (record "Release 1.1",
Section 2, and record "Closure, first pass", Section 3). The RTL of
route-third e, which came before the fix, held the beat ahead of block 0
for one or two cycles in that case.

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
mean arrival at the slow corner. On releases 1.1 to 1.3 that pin is the
clock pin of the register ``u_wipeoff.write_row[5]``, which the hand-off
SDC of both modes names in the run of release 1.3 (on release 1.0 it was
the SRAM clock pin ``u_acc.u_macro/A_CLK``).

3.2 Liberty views
-----------------

The timing views are listed below. Each was written from the routed
database at its corner, on the wires extracted at that corner, as on the
first views (record "First hand-off views of the macro and flat timing of
the test top", Section 2). The views of release 1.3 are written the same
way by ``make views``, from the routed database of the ECO, and their
SHA-256 sums are listed in the record "Release 1.3", Section 6. The views
of release 1.2 had the SHA-256 of release 1.1's (record "Release 1.2",
Section 6).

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
rising arcs at an input slew of 0.1 ns, given below for release 1.3 with
release 1.2's midpoint beside them (view manifest, record "Release 1.3",
Section 6, and record "Release 1.2", Section 6).

====== ============= ============= =============== ===================
Corner Min (ns)      Max (ns)      Midpoint (ns)   Midpoint, 1.2 (ns)
====== ============= ============= =============== ===================
slow   1.876         2.276         2.076           2.076
typ    1.186         1.424         1.305           1.305
fast   0.791         0.938         0.864           0.863
====== ============= ============= =============== ===================

A chip's tree that balances the copies against its own registers must
deliver the clock to a copy's ``clk`` pin earlier than to those registers
by the midpoint, 2.08 ns at the slow corner, so that both are clocked
together (Section 4.4). The layout flow's tree builder counts a sink's
insertion from such arcs unless told to ignore it. That was not tried on a
chip here, since the test top drives its four ``clk`` pins by hand
(Section 4.2).

The models were made without the SDC's ``set_driving_cell`` and
``set_case_analysis`` lines. Each arc is therefore the worse of both modes,
and the scan arcs are kept for the shift mode. The minimum period of ``clk``
in the slow view of release 1.3 is 8.394 ns against the 8.51 ns clock, as
read from the view that the release run wrote (releases 1.1 and 1.2:
8.232 ns; release 1.0: 8.218 ns; route-third e: 8.396 ns, record "Third
routing of the macro", Section 3.2). In the same run the test top's
sign-off meets that minimum period by 0.116 ns at the slow corner.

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
to ``registers``, in a session of one corner). The results of release 1.3
are listed below, from the flat timing of its own checks (record "Release
1.3", Section 4, and the summary of that flat timing).

======== ======= ================ ================== ==================
Pins     Checks  Worst difference Least flat setup   Least flat hold
                 (ns)             (ns)               (ns)
======== ======= ================ ================== ==================
Hop      1,728   0.010            +4.895, slow       +0.462, fast
Edge     1,248   0.130            +0.172, slow       +0.086, fast
Limit            0.255            0                  0
======== ======= ================ ================== ==================

Release 1.2 gave the edge pins a worst difference of 0.120 ns and a least
flat setup of +0.185 ns, and the hop pins +4.901 ns of setup and +0.461 ns
of hold (record "Release 1.2", Section 4). On release 1.2's macro, the
test top with its new hold repair gave the hop pins the +4.895 ns and
+0.462 ns that release 1.3 gives (record "Hold of the test top on
extracted wires", Section 4).

The least edge setup is at copy 0's ``w_smp_data[24]`` and the least edge
hold at copy 3's ``e_smp_data[30]``. A chip times its edges on the views in
the same way: it counts the budgets of Section 3.1 from a copy's ``clk`` pin
and adds the midpoint of that copy's insertion at the corner being timed.

The test top's sign-off run cannot count from the copies' registers
(``signoff/pending``, ``quad_edge_reference``). It reads the budgets of the
top as written and counts them from the top's own registers, of which the
test top has none, so it times the edge ports from copy 1's ``clk`` pin,
about 2.08 ns before the registers at the slow corner and 0.86 ns at the
fast one. On that reference the edge inputs need hold cells that flat
timing does not need, and the test top keeps them: 163 hold cells, 153 of
them delay cells, on release 1.3 as on release 1.2, against 197 delay
cells on release 1.1 (run record "Edge timing of the test top"). They cost
the west inputs' flat setup, which is +0.172 ns at copy 0's
``w_smp_data[24]`` on release 1.3 (release 1.2: +0.185 ns; release 1.1:
-0.134 ns at copy 0's ``w_smp_valid``). A chip that counts from the
registers needs none of them.

4 Clock
=======

4.1 Clock inside the macro
--------------------------

The clock enters at the ``clk`` pin (x = 260.16 um on the south edge) and
runs north on a trunk of four ``sg13g2_buf_16`` on Metal4 to a root in the
middle of the logic column. Below the root the sinks fall into groups, one
for the registers of each of the RTL's five clock gates, one for the
registers without such a gate and one for the eight SRAM clock pins. Each
group has its gate or a buffer in place of one, then a delay cell, a head
at the middle of its sinks and four levels of full nodes built from the
sinks up: leaves of at most eight registers or one SRAM clock pin, then
nodes of at most eight. Each of the 391 clock gates that synthesis put in
for register enables, and that the tree shares out by place, stands one
level above the leaves and drives a leaf of its own. The ECO of release
1.3 hangs each of its four new flops on a leaf of the free tree that had
room for a load. Every one of the 5,401 sinks of release 1.3 (release 1.2:
5,397) therefore sits 11 cells below ``clk`` (Aveiro-ACQ Specification,
Section 8.2). The figures of release 1.3 are listed below. Insertion is
the latest arrival at a flop or SRAM clock pin and skew the spread over all
of them, from the project's clock check. The mean arrival and the skew of
the 175 port registers are sign-off's.

====== =============== ========== ==================== =====================
Corner Insertion (ns)  Skew (ns)  Mean arrival (ns)    Port-register skew
                                                       (ns)
====== =============== ========== ==================== =====================
slow   2.440           0.432      2.082                0.110
typ    1.541           0.272      1.329                0.082
fast   1.027           0.180      0.903                0.070
Limit  2.7             0.6        n/a                  n/a
====== =============== ========== ==================== =====================

The clock check figures come from the own checks of the release run, and
the mean arrival and the port-register skew from sign-off's clocks group
in its run of ``acq`` (record "Release 1.3", Sections 2 and 4, and that
group's report for the typical and fast corners).
Release 1.2's tree, which is release 1.1's, gave 2.440, 1.542 and
1.027 ns of insertion and 0.433, 0.273 and 0.180 ns of skew, a mean
arrival of 2.083, 1.329 and 0.904 ns and a port-register skew of 0.111 ns
at the slow corner (record "Release 1.2", Sections 2 and 4). The clock
check holds the insertion of release 1.3 within 0.020 ns of release 1.2's
at every corner. Sign-off's clocks group reads a clock slew of 135.8 ps at
the typical corner against its limit of 150 ps.

Release 1.0's tree gave 2.161, 1.366 and 0.901 ns of insertion and 0.267,
0.155 and 0.089 ns of skew. The tree of full nodes drives more load
per node over longer wires, for 42% less clock power (record "Power and
area recovery", Section 3.4). Two builds of one netlist whose trees' nets
bore other names gave the same insertion and skew to the picosecond at
every corner (``scripts/tree_names.sh``, same record, Sections 3.4 and 4),
where release 1.0's tree moved by 0.3 ns between two such builds. The
capacitance of ``clk`` in the views of release 1.3 is 0.0185 pF at the
slow corner, 0.0193 pF at the typical and 0.0204 pF at the fast one, as
in those of releases 1.1 and 1.2.

4.2 The chip's tree at the four clk pins
----------------------------------------

The ``clk`` pins of the four copies lie on the south edge, 1,296.00 um apart.
The chip's tree must reach them so that the copies' registers are clocked
alike, because the hop budgets leave only on-chip variation between the
trees of two neighbours. The test top shows one way. Its clock port sits at
the mean offset of the four pins, and each pin is driven by an
``sg13g2_buf_16`` of its own beside the port (run quad roots, record
"Second layout of the four-copy test top", Sections 3 and 4). On the test
top of release 1.3 sign-off reads the latest arrival at copy 3's pin,
0.371 ns at the slow corner on extracted wires (setup report of the slow
corner in the release run), as on release 1.2 (release 1.1: 0.382 ns;
record "Release 1.2", Section 3). On the layout flow's estimated wires
release 1.2's latest arrivals at the four pins lay between 0.273 and
0.343 ns at the slow corner (release 1.1: 0.274 to 0.361 ns). The
arrivals on estimated wires were not read from the layout of release 1.3.
The points below follow from the record of quad roots and from
Section 4.3.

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
are listed below for release 1.3, with release 1.0's beside them. They
include the test top's own difference of arrival at the copies' pins. The
hop pins are the 43 forward bits into copies 1 to 3 and ``e_smp_ready`` of
copies 0 to 2, with the ``scan_in`` pins of copies 1 to 3 added in mode
``shift``.

====== ======= ============ ============ ============ ============ ============
Corner Check   Forward      Forward      Ready hops,  Ready hops,  Scan hops,
               hops, 1.0    hops, 1.3    1.0          1.3          shift, 1.3
               (ns)         (ns)         (ns)         (ns)         (ns)
====== ======= ============ ============ ============ ============ ============
slow   setup   4.856        4.895        5.918        5.432        35.560
slow   hold    1.453        1.268        1.286        1.726        2.042
typ    hold    0.851        0.748        0.761        1.034        1.186
fast   hold    0.509        0.462        0.463        0.667        0.722
====== ======= ============ ============ ============ ============ ============

The columns 1.3 come from the flat timing of the own checks of the release
run (record "Release 1.3", Section 4), read from the tables that the flat
timing script writes for each corner and mode, and the columns 1.0 from
those of release 1.0 (record "Release 1.0", Section 4). Release 1.2's
test top gave 0.461 ns for the forward and 0.670 ns for the ready hops at
the fast corner (record "Release 1.2", Section 4), and release 1.1's
0.458 and 0.656 ns. Forward and ready
hops are in mode ``func``; in mode ``shift`` they hold as in ``func``. The
ready column is the least over the three ``e_smp_ready`` hops, which bound
a west copy that is clocked later. At the fast corner a copy's clock may
therefore arrive less than 0.46 ns later than its west neighbour's, and
less than 0.67 ns later than its east neighbour's, before a hop misses
hold. The chip must keep its own difference inside those figures. Both
rest on the clock tree of Section 4.1: the forward margin fell by 0.05 ns
and the ready margin rose by 0.20 ns against release 1.0 as the tree
changed.

4.4 Clock at the array's edges
------------------------------

The port budgets count from the mean arrival at the copy's registers, which
is the ``clk`` pin's arrival plus 2.082 ns at the slow corner, 1.329 ns at
the typical and 0.903 ns at the fast one on release 1.3 (Section 4.1;
release 1.2: 2.083, 1.329 and 0.904 ns; release 1.0: 1.896, 1.211 and
0.821 ns). The views' midpoint of Section 3.2 lies within 0.05 ns
of these. The capture memory, the ring sender and the east receiver must be
clocked to match that arrival, as a fifth copy would be. Clocked from the
``clk`` pins' arrival instead, they lose that much of the output budget.
The test top's ports showed this on the first views, where copy 3's east
outputs missed by up to 0.71 ns (run quad views, record "First layout of
the four-copy test top", Sections 8 and 10).

The test top's sign-off counts its ports from copy 1's ``clk`` pin
(Section 3.3), so its outputs carry the macro's whole clock-to-output. On
release 1.3 its slack group meets the output budget by +0.577 ns at the
slow corner, at copy 3's output ``e_ring_data[1]`` (record "Release 1.3",
Section 3; release 1.2: +0.576 ns; release 1.1: +0.264 ns, counted from
the ideal clock edge, about 0.27 ns before copy 1's ``clk`` pin at that
corner). The registers of the west and east outputs are placed at their
ports, and their paths carry buffers, not delay cells, for hold. Without
that, the first build of the recovered macro missed the top's budget by
0.575 ns (record "Power and area recovery", Sections 1 and 3.5). On
release 1.3 the macro's east outputs leave it between 2.99 and 3.10 ns
after ``clk`` at the slow corner, about 2.2 ns of it the clock's
insertion. These times follow from the output setup slacks of +2.983 to
+3.100 ns that sign-off's slack group reads on the 43 east outputs in the
release run, with the port delays counted from the mean arrival of
2.082 ns (release 1.2: 2.99 to 3.11 ns).
An east receiver clocked earlier than the copies' registers loses the
difference.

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

Release 1.3 adds the flag STATUS[6] SATURATED to each copy (Aveiro-ACQ
Interface, Section 5.3). It is set when an accumulation pass writes a lag
whose coherent sum was clamped at 20 bits, in I or Q, or whose
non-coherent sum was clamped at 24 bits. Strong signals saturate the
non-coherent sum at their peak lags, which then compare equal, and
PEAK1_LAG reports the lowest of them. With many blocks per dump the
coherent sum clamps as well (Aveiro-ACQ Specification, Section 6).
Nothing in PEAK1_LAG or PEAK1_VALUE shows that a clamp occurred, so
software must read STATUS with the results and treat the peaks of a
search that ends with SATURATED set as clamped. Such a search can be
repeated with fewer blocks per dump or fewer dumps.

The flag is sticky. It stays set until a write of CONTROL.CLEAR or a
reset, and an accepted START does not clear it. CLEAR also clears the
other sticky flags, STATUS[5:2]. Software must therefore write CLEAR
before it starts a search, so that the flag that it reads afterwards
belongs to that search alone. A read of STATUS whose BLOCKS
counts a pass shows every clamp of that pass. Each copy has its own flag,
read over the ring like the rest of its registers.

In release 1.2 bit 6 of STATUS read 0. Software that compares STATUS with
whole values must now mask bit 6 or expect it. The flag changes no other
register, port, cycle count or timing rule (record "Functional ECO: the
saturation flag").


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
views, record "First layout of the four-copy test top", Section 10). The
chains of release 1.3 are listed below, from the scan flush of one copy
and of four copies in the own checks on its build (record "Release 1.3",
Section 4), with release 1.2's length per copy beside them. The ECO put
each of its four new flops into the chain of its nearest flop, just ahead
of it (record "Functional ECO: the saturation flag", Section 3), and the
first register of every chain is that of release 1.2.

===== ========= ========= =========== ===============================================================
Chain Flops per Flops per Flops       First register of a copy
      copy      copy, 1.2 through
                          four copies
===== ========= ========= =========== ===============================================================
0     673       673       2,692       ``u_stream.west_entry[59]``
1     674       674       2,696       ``u_fft.g_butterfly[1].u_butterfly.u_cmul.im_im[23]``
2     674       673       2,696       ``u_fft.g_butterfly[1].u_butterfly.u_cmul.product_im[18]``
3     674       674       2,696       ``u_fft.g_butterfly[1].u_butterfly.u_cmul.im_im[16]``
4     675       674       2,700       ``u_fft.g_butterfly[1].u_butterfly.u_cmul.product_im[17]``
5     675       673       2,700       ``u_port_c.sram_write_mask[0]``
6     674       674       2,696       ``u_port_c.sram_write_mask[21]``
7     674       674       2,696       ``u_port_c.sram_write_mask[32]``
===== ========= ========= =========== ===============================================================

Every chain of the macro and of the four-copy arrangement was flushed and
returned its pattern after its length in shifts. The macro holds 5,393
scan flops (release 1.2: 5,389) and 396 clock gates, the RTL's five and 391
that synthesis put in and the clock tree shared out. The ECO added no
clock gate, so the count stands from release 1.2's clock tree. The test
enable of every gate is ``scan_en``, so every flop shifts.

6.2 Shift
---------

Chains shift at 25 MHz (40 ns) with ``scan_en`` at 1. The flush was
simulated with ``rst_n`` held at 1. A full load of the array takes 2,700
shifts on release 1.3 (release 1.2: 2,696). The last flop of each chain has
no reset, so ``scan_out`` is unknown after reset in mode ``func``, where it
has no meaning (record "First scan flush and four-state simulation",
Section 5). The scan hops between copies met hold by 0.722 ns at the fast
corner in the flat timing of release 1.3 that gives Section 4.3 its
figures (release 1.2: 0.721 ns).

At the test top's own inputs sign-off's slack group finds the least hold
slack at the fast corner on the views, +0.066 ns on release 1.3 at the
input ``w_ring_data[0]`` into copy 0 (record "Release 1.3", Section 3;
release 1.2: +0.077 ns at the same pin; release 1.1: +0.039 ns on copy 0's
``w_smp_data[23]``). Sign-off counts those ports from copy 1's ``clk``
pin, and flat timing, which counts from the registers, finds no edge pin
of a copy under +0.086 ns at the fast corner (Section 3.3). The top's hold
is now repaired after routing, on the wires extracted at the fast corner
as sign-off extracts them, to a margin of 0.03 ns. That margin covers the
two differences measured between the repair's view and sign-off's: at most
0.0003 ns on the nets that the repair leaves alone, and at most 0.027 ns
on the nets that it adds, which it times on estimated wires (record "Hold
of the test top on extracted wires", Sections 1 and 2). Up to release 1.2
the repair worked on estimated wires during global routing, to a margin of
0.10 ns, since at 0.05 ns sign-off had found ``rst_n`` into copy 0
0.052 ns short on its wires of the fast corner (record "Edge timing of the
test top", Section 2.4). An earlier trial of 0.15 ns, against the ideal
clock, took the flat setup of the edge pins to -0.072 ns (record "Edge
outputs and the test top's hold", Section 3). On route-third e the test
top's ``scan_in[1]`` held by +0.043 ns at the fast corner (run quad
third-e, record "Third routing of the macro", Section 5).

6.3 Scan enable
---------------

Sign-off holds ``scan_en`` by case analysis, so the project's scan enable
check times it in mode ``shift`` with the case analysis released (record
"Antenna rules and scan enable timing of the routed layouts", Section 2).
The results are listed below. Release 1.3's figures come from the own
checks of the release run (record "Release 1.3", Section 4). Release
1.2's figures, equal to release 1.1's, and release 1.0's stand beside them
(record "Release 1.2", Section 4, and record "Release 1.0", Section 4). In
release 1.3 the check timed the 5,789 loads of ``scan_en``, the test
enables of the 396 clock gates beside the 5,393 scan flops, and every
corner passed (release 1.2: 5,785 loads beside 5,389 scan flops).

====== ============ ============ ========================== ==========================
Corner Setup, 1.3   Hold, 1.3    Release 1.2 (setup, hold)  Release 1.0 (setup, hold)
       (ns)         (ns)         (ns)                       (ns)
====== ============ ============ ========================== ==========================
slow   +30.296      +1.669       +30.293, +1.669            +29.044, +0.986
typ    +32.646      +0.974       +32.644, +0.974            +31.817, +0.608
fast   +33.913      +0.666       +33.912, +0.666            +33.450, +0.391
====== ============ ============ ========================== ==========================

Of the 40 ns period, the slow-corner setup slack leaves about 6.05 ns from
the pin to the latest flop, setup time included, once the input budget of
3.40 ns and the uncertainty of 0.255 ns are taken off. The same path in one
cycle of the 8.51 ns clock would need about 9.7 ns, so launch-off-shift
testing at speed is not supported. The tester must leave ``scan_en`` about
7 ns to settle before the edge that first uses its new value. Hold is met
with the input minimum of Section 3.1. The earlier layouts, with the tree
builder's repair buffers on ``scan_en``, missed hold by 0.020 ns at one
flop at the fast corner (record "Sign-off from a clean checkout",
Section 5). Only the flush has been simulated, and no test patterns have
been generated.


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
drops of release 1.3 at the typical corner (1.20 V).

=============================== ========= ======================= =======================
Level                           Budget    VDD drop                VSS drop
=============================== ========= ======================= =======================
Macro, rails to its straps      2.0%      0.060% (0.720 mV)       0.059% (0.703 mV)
Chip's grid, to the straps      1.0%      0.049% (0.588 mV)       0.047% (0.568 mV)
Sum                             3.0%      not judged as one       not judged as one
                                          figure                  figure
=============================== ========= ======================= =======================

The macro's figures come from sign-off's IR group in the run of ``acq`` of
release 1.3 (record "Release 1.3", Section 2, and that group's report for
VSS), and release 1.2 gave the same figures, which were release 1.1's
(record "Release 1.2", Section 2). Release 1.0 gave 0.059% and 0.061%
(record "Release 1.0", Section 2). On
route-first c and route-third e the same group gave 0.056% on VDD and
0.068% on VSS (record "Sign-off from a clean checkout", Sections 2 and 5).
The second row is the test top's TopMetal2 grid standing in for the chip's
(whole run ``acq_quad`` of release 1.3, record "Release 1.3", Section 3),
with supplies held ideal at its 99 TopMetal2 pin shapes of each rail.
Release 1.2 gave 0.047% (0.569 mV) and 0.047% (0.558 mV) (record "Release
1.2", Section 3). On quad roots the same group gave 0.048% and 0.047%
(record "First whole sign-off of both levels", Section 2), release 1.0
0.054% and 0.050%, and release 1.1 0.053% and 0.050%. In the run of
release 1.3 its worst point lies in the south margin, among the top's own
cells (x = 2,238.96 um, y = 23.19 um on VDD, at the clock buffer of
copy 0), and whether that analysis draws the copies' current through the
grid was not checked. The chip's grid must
keep its own drop to the copies' straps within 1.0% (12 mV at 1.20 V) on each rail.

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
Four copies and the test top's  not measured     219.1 mW         not measured
own cells, release 1.0
Four copies and the test top's  not measured     181.0 mW         not measured
own cells, release 1.1
Four copies and the test top's  not measured     181.0 mW         not measured
own cells, release 1.2
Four copies and the test top's  not measured     181.09 mW        not measured
own cells, release 1.3
=============================== ================ ================ ================

The rows of one copy come from the power group of sign-off's run of
``acq`` of each release (record "Release 1.3", Section 2, record "Release
1.2", Section 2, and record "Release 1.0", Section 2). The group splits
release 1.3's 45.23 mW into 34.46 mW internal, 10.76 mW switching and
0.011 mW leakage, with 5.96 mW in the clock network, 15.61 mW in the
registers, 8.60 mW in the logic and 15.06 mW in the SRAMs. Release 1.2's
macro is release 1.1's and gave 45.20 mW, split into 34.44 mW internal,
10.75 mW switching and 0.011 mW leakage, with 5.95 mW in the clock network,
15.59 mW in the registers and 15.06 mW in the SRAMs (release 1.0:
10.30 mW in the clock network and 20.56 mW in the registers). At 1.20 V
one copy draws about 38 mA. The rows of four copies are from the whole
sign-off of ``acq_quad`` of each release (Section 3 of each record). The
test top counts each copy at its own run's figure, so its row adds only
its own cells to four copies, and release 1.3's 181.09 mW counts each copy
at 45.23 mW.


8 Known Limitations and Listed Misses
=====================================

8.1 Listed misses
-----------------

The two rows of ``signoff/pending`` are given below.

========================= ======================================= ==================================================
Key                       Figure                                  Meaning for integration
========================= ======================================= ==================================================
``placed_cells``          40,707 placed cells against about       None. The outline is the one fixed at RTL freeze,
                          33,000, with ``BUTTERFLIES`` = 2        55.8% full at the start of release 1.2's layout,
                                                                  which release 1.3 keeps
``quad_edge_reference``   Sign-off times the test top's edge      Time the edges on the views from the copies'
                          ports from copy 1's ``clk`` pin, about  registers as Section 3.3 gives, where they agree
                          2.08 ns before the copies' registers    with flat timing within 0.130 ns. The test top's
                          at the slow corner                      153 delay cells at its edge inputs are its own
========================= ======================================= ==================================================

Release 1.0 placed 53,332 cells, and releases 1.1 and 1.2 place 40,678,
within the 44,000 that release 1.1 set itself (record "Power and area
recovery"). Release 1.3 places 40,707 in its release run (record
"Release 1.3", Section 2), release 1.2's cells with the 40 that its ECO
added and without the 11 that it removed. Its sign-off holds the ECO to at
most 150 added cells and 40,900 placed cells (record "Functional ECO: the
saturation flag", Sections 3 and 4). The transforms take
7,698 cycles per block against the specification's 7,700, and a block
takes 9,503 cycles against the limit of 11,000 (bench group of the whole
sign-off of ``acq``, record "Release 1.3", Section 2). Release 1.2 gave
the same two figures (record "Release 1.2", Section 2). The hold of
``scan_en`` is given in Section 6.3.

8.2 Open items
--------------

The open items that bear on these notes are given below, as they stand for
the views of release 1.3.

=========================================== =====================================================================
Item                                        State
=========================================== =====================================================================
Placed cells                                Section 8.1
Launch-off-shift at speed                   Not supported, because ``scan_en`` needs more than one cycle to
                                            settle (Section 6.3)
Capture unit's hold of a marked beat        Left without use by the launch fix (record "Launch stall at START",
                                            Section 2)
Surviving mutants                           The whole sign-off of ``acq`` of release 1.3 catches 28 of 30 mutants
                                            and 20 of 20 in control logic, as on releases 1.0 to 1.2, and its
                                            survivors are again 22 and 29, which are proved equivalent (record
                                            "Release 1.3", Section 2, and record "Surviving mutants"). That of
                                            ``acq_quad`` catches 30 of 30, with one more proved equivalent, and 18
                                            of 20 in control logic, whose survivors are 106 and 107 (report of
                                            its mutants group). These two are proved equivalent at the macro's
                                            ports from an all-zero start with ``scan_en`` at 0; other start
                                            states are not covered (record "Surviving mutants", Sections 4.5 and
                                            4.6). The 73 mutants drawn from the lines that the ECO adds are all
                                            caught by the testbench (record "Functional ECO: the saturation
                                            flag", Section 2)
Equivalence of the ECO                      Sign-off proves the final netlist equal to release 1.2's synthesized
                                            netlist with the ECO's patch, and to the patched RTL but for 346
                                            compare points of the accumulator's squares, which rest on 20,000
                                            random cycles as at release 1.2 (record "Release 1.3", Section 2).
                                            The patched RTL's own synthesis is not proved equal to the final
                                            netlist (record "Functional ECO: the saturation flag", Section 6)
=========================================== =====================================================================

8.3 Limitations for the chip
----------------------------

The limitations below bear on the chip and are not listed as misses.

- Sign-off times the test top's edge ports on the views from copy 1's
  ``clk`` pin, before the copies' registers by their insertion, and the top
  keeps the hold cells that this reference asks for at its edge inputs
  (Section 3.3).
- The test top's least hold margin on the views is +0.066 ns at the fast
  corner, and flat timing gives the edge pins +0.086 ns or more, at copy 3's
  ``e_smp_data[30]`` (Sections 3.3 and 6.2).
- The least flat setup of an edge pin is +0.172 ns at the slow corner, at
  copy 0's ``w_smp_data[24]``, behind the hold cells above (Section 3.3).
- Power was measured at the typical corner only, and IR drop of the macro
  and the grid above it was not judged as one sum (Section 7).
- Two cases of lost beats after a reset of one copy escape the framing
  check (Section 5.3).
- The views carry no case analysis on ``scan_en`` (Section 3.2).
- The abstract's obstructions follow the drawn shapes, and routes of the
  chip over a copy have not been checked (Section 1.1).
- The macro holds no spare cells, so a later change to its logic, like the
  ECO of release 1.3, changes base layers as well as metal (record
  "Functional ECO: the saturation flag").


9 Hand-off Files
================

The hand-off files of one copy are listed below with the make target that
builds each. Release 1.3's files are those of the ECO's build, under
``build/eco/acq``. ``make`` still rebuilds release 1.2's layout under
``build/acq``, which ``make eco-change`` takes as its start.
``scripts/view_manifest.py`` lists the files for a given commit with their
SHA-256 as a table, with the clock insertion that each Liberty view gives
``clk`` (Section 3.2), and fails if any is missing or empty or a view
carries no insertion. The sums of release 1.3 are listed in the record
"Release 1.3", Section 6.

=========================================== ================================= ===================
File                                        Contents                          Target
=========================================== ================================= ===================
``build/eco/acq/final.gds``                 Layout, merged with the kit's     ``make eco-change``
                                            cells and SRAMs
``build/eco/acq/views/acq.lef``             LEF abstract                      ``make views``
``build/eco/acq/views/acq_slow.lib``,       Timing models of the three        ``make views``
``acq_typ.lib``, ``acq_fast.lib``           corners (Section 3.2)
``build/eco/acq/views/acq.v``               Netlist without fill and decap    ``make views``
                                            cells
``build/eco/acq/views/acq_slow.spef``,      Extracted wires of each corner    ``make views``
``acq_typ.spef``, ``acq_fast.spef``
``build/eco/acq/views/acq.sdc``,            Constraints of modes ``func`` and ``make views``
``acq_shift.sdc``                           ``shift`` (Section 3.1)
=========================================== ================================= ===================


10 Run Records Cited
====================

The run records cited above are listed below by title, with the runs taken
from each.

================================================================== ==========================================
Record                                                             Runs cited
================================================================== ==========================================
Release 1.3                                                        ``make signoff`` on a clean clone of
                                                                   commit 9a9e9d5: layouts, views and their
                                                                   sums, own checks and whole runs of both
                                                                   levels, and the lock group by itself
Functional ECO: the saturation flag                                the ECO stage, its cells and frozen
                                                                   figures, the flag's tests and mutants,
                                                                   and the equivalence checks of sign-off
                                                                   of ``acq`` on a build of commit 9a9e9d5
Hold of the test top on extracted wires                            hold-0 to hold-5 and quad hold: the top's
                                                                   hold repair after routing and its margin
Release 1.2                                                        ``make signoff`` from a clean checkout of
                                                                   commit 14909f6: layouts, views, own
                                                                   checks and whole runs of both levels
Edge timing of the test top                                        edge-1 to edge-4: the edge ports'
                                                                   reference, their flat check and the top's
                                                                   hold cells
Release 1.1                                                        ``make signoff`` from a clean checkout of
                                                                   commit 4b39d5b: layouts, views, own
                                                                   checks and whole runs of both levels
Power and area recovery                                            recovery-1 to recovery-9 and release 1.1:
                                                                   cells, power and trees by step
Release 1.0                                                        ``make signoff`` from a clean checkout of
                                                                   commit 26586d6: layouts, views, own
                                                                   checks and whole runs of both levels
Edge outputs and the test top's hold                               surplus hold buffers on the edge outputs,
                                                                   hold margin trial of the test top
Closure, first pass                                                closure-first with its views, test top,
                                                                   own checks and slack run, and the whole
                                                                   sign-off of ``acq`` on it
Clock tree of fixed depth                                          tree comparison, scan enable check on the
                                                                   trees of fixed depth
Third routing of the macro: clock trunk, flop drive and path       route-third e, quad third-e
repair
First hand-off views of the macro and flat timing of the test top  views, flat
First layout of the four-copy test top                             quad views
Second layout of the four-copy test top                            quad hops, quad roots
First whole sign-off of both levels                                whole run ``acq_quad`` on quad roots
Sign-off from a clean checkout                                     whole runs of commit e4aecbb, own checks
                                                                   and whole run of ``acq`` on route-third e
First scan flush and four-state simulation                         ``scan-flush``, ``xcheck-netlist``
Antenna rules and scan enable timing of the routed layouts         antenna check, scan enable check
Launch stall at START                                              none, cited for the launch fix
Surviving mutants                                                  mutant draws, bench checks and proofs on
                                                                   commit c59ccf2, proofs of 106 and 107
================================================================== ==========================================
