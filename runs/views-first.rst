First hand-off views of the macro and flat timing of the test top
=================================================================

The macro's hand-off views were written from the routed database, and the
hop paths of the four-copy test top were timed flat and on the Liberty views
at every corner and mode. The two agree within 0.010 ns, against the limit
of 0.255 ns (3% of the 8.51 ns period). The paths between the copies and the
top's own ports do not agree, by the copies' clock insertion delay, and the
flat timing shows setup misses on the top's inputs that the Liberty views
hide (section 4).

1. Runs
-------

The runs below were made with ``make`` from the commits named against them.
The routed macro is ``build/acq/6_final.odb`` of 21:09 (content hash
``37c9abbe``, the database of 19:32 built again), made by the route stages
of commit 8b992d5. The test top is ``build/acq_quad/6_finish.odb`` of 21:32,
laid out from the views of a routed database of 21:11 that the route stages
then replaced.

==================  ========  ==============================================  ========
Run                 Commit    Command                                         Wall
==================  ========  ==============================================  ========
views-trial         8783443   ``make views-trial`` on the placed macro        9 s
flat-trial          0c5c92b   ``make flat-trial`` (placed views, synthesized  35 s
                              top)
views               8a7f4f0   ``make views VIEWS_THREADS=4``                  22 s
flat                8a7f4f0   ``make flat VIEWS_THREADS=4``                   62 s
==================  ========  ==============================================  ========

The trial runs took a copy of ``3_place.odb`` with wires estimated from the
placement at nominal RC, and ideal clocks. The others took the routed
database with clocks propagated through the built trees.

2. Views
--------

Every view is written by ``flow/views.tcl`` in a session of its own, so that
no corner's delays reach another corner's model. The files are listed below.

=======================  ==========================================================
File                     Contents
=======================  ==========================================================
``acq.lef``              Abstract of 1,296.00 x 1,946.70 um, 109 signal pins, and
                         ``VDD`` and ``VSS`` on the TopMetal1 straps
``acq.v``                Netlist without fill and decap cells
``acq.sdc``              Constraints of mode ``func``, written flat after the
                         tree, with the port delays referred to the clock pin
                         of one register, chosen at the slow corner
``acq_shift.sdc``        Constraints of mode ``shift``
``acq_slow.lib``         Timing model at slow_1p08V_125C, on ``acq_slow.spef``
``acq_typ.lib``          Timing model at typ_1p20V_25C, on ``acq_typ.spef``
``acq_fast.lib``         Timing model at fast_1p32V_m40C, on ``acq_fast.spef``
``acq_CORNER.spef``      Extracted wires of each corner, 46,465 nets
=======================  ==========================================================

The kit ships one set of extraction rules, at nominal. The slow and fast
corners scale every capacitance of a run-time copy by 1.12 and 0.88 and keep
the resistance, so that they stand at maximum and minimum RC as sign-off
takes them. Its corner check on the test top says so::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
    capacitance times 1.12 and 0.88

The first views had scaled resistance and capacitance by 1.11 and 0.89,
from a rougher figure, and were made again. The least hop slacks moved by
at most 0.012 ns. The total net capacitance of the three files shows the
scale.

==========  ====================  ===========
Corner      Net capacitance (pF)  To nominal
==========  ====================  ===========
slow        575.4                 1.120
typ         513.7                 1.000
fast        452.1                 0.880
==========  ====================  ===========

The models are made from ``constraints/acq.sdc`` without its
``set_driving_cell`` and ``set_case_analysis`` lines. The driving cell would
be counted into every arc, and the case analysis on ``scan_en`` would drop
the scan arcs that the top's shift mode needs. The script stops if it does
not find exactly those two lines, and it was seen to stop on an SDC without
the driving cell::

    Error: views.tcl, 136 views: expected one set_driving_cell and one
    set_case_analysis line in /tmp/vh/bad/nodrive.sdc, found 1

Sign-off read the views in two checks of the test top, ``macros`` (the LEF
against the layout, and the Liberty pins against the LEF) and ``corners``.
Both passed (``signoff run signoff/acq_quad.toml --only macros`` and
``--only corners``, under ``build/signoff/acq_quad.views``).

3. Hop paths
------------

``scripts/flat_timing.tcl`` times 132 hop pins in each session: the 43
forward bits into the west ports of copies 1 to 3, and ``e_smp_ready`` of
copies 0 to 2. In mode ``shift`` the 24 ``scan_in`` pins of copies 1 to 3,
fed by the previous copy's ``scan_out``, are timed too. The flat session
links the four copies' netlists under the top's netlist with
``link_design -hier`` and reads each copy's SPEF with ``read_spef -path``.
The model session links the same top with ``acq`` as its Liberty cell. Both
read the top's SPEF of the corner, extracted with the same rules, and
``constraints/acq_quad.sdc``. Every report must hold exactly one path, from
a register of the neighbouring copy to a register of the receiving one.

The first trial failed on the forward bits. The worst path, from the report
of the flat session::

    0.230  0.713  0.624  0.978 ^ u_copy0/rebuffer3973/X (sg13g2_buf_2)
           0.713  0.000  0.978 ^ u_copy1/_59983_/B2 (sg13g2_a22oi_1)

The port net leaves copy 0 through a wire of about 2.1 kohm, yet its load in
copy 1 was reached with no wire delay. Each copy's SPEF holds its own half
of a hop net, and with no wire of the top between the abutted pins the
halves stayed apart (STA-3192, loads not joined to their drivers by
resistors), so the timer took the net as a lumped load. The models had the
wire delay in their arcs and were up to 0.27 ns slower. The script now
writes one resistor of a milliohm between the pins of every top net and
reads it before the top's own SPEF. The routed top's extraction joins
abutted pins the same way (0.029 ohm between the pins), so its SPEF replaces
those entries with nothing lost. The runs before and after the fix are
listed below.

===================================  ===============  ======  ======
Run                                  Worst diff (ns)  Misses  Checks
===================================  ===============  ======  ======
flat-trial, halves apart             0.270            36      1,584
flat-trial, pins joined              0.025            0       1,728
flat, an earlier routed database     0.022            0       1,728
flat, routed database ``02117e34``   0.010            0       1,728
flat, routed database ``37c9abbe``   0.010            0       1,728
===================================  ===============  ======  ======

The summary of the last routed run follows. The flat and model columns give
the least slack over the row's pins, and the difference is the largest over
them.

======  ======  =====  =====  =========  ==========  ===============  ==========================
Corner  Mode    Check  Pins   Flat (ns)  Model (ns)  Difference (ns)  Worst pin
======  ======  =====  =====  =========  ==========  ===============  ==========================
slow    func    setup  132    4.560      4.559       0.003            ``u_copy2/w_ring_data[0]``
slow    func    hold   132    1.490      1.490       0.001            ``u_copy1/w_smp_valid``
slow    shift   setup  156    36.050     36.050      0.010            ``u_copy1/w_smp_data[28]``
slow    shift   hold   156    1.490      1.490       0.003            ``u_copy1/scan_in[0]``
typ     func    setup  132    6.047      6.046       0.001            ``u_copy1/w_smp_data[3]``
typ     func    hold   132    0.855      0.855       0.001            ``u_copy1/w_smp_data[2]``
typ     shift   setup  156    37.540     37.540      0.010            ``u_copy1/w_smp_data[1]``
typ     shift   hold   156    0.855      0.855       0.002            ``u_copy1/scan_in[3]``
fast    func    setup  132    6.875      6.875       0.001            ``u_copy1/w_smp_data[8]``
fast    func    hold   132    0.507      0.507       0.000            ``u_copy3/w_smp_data[15]``
fast    shift   setup  156    38.360     38.360      0.010            ``u_copy1/w_smp_data[21]``
fast    shift   hold   156    0.507      0.507       0.001            ``u_copy1/scan_in[0]``
======  ======  =====  =====  =========  ==========  ===============  ==========================

The differences of 0.010 ns in mode ``shift`` are the resolution of the
timer's JSON report, which gives four significant digits. On the earlier
routed database the ready path differed most (0.022 ns), where
``w_smp_ready`` left the copy through a hold delay cell at a slew of
1.23 ns. The least hop slacks are 4.56 ns for setup
(``u_copy1/w_smp_valid``, slow corner) and 0.51 ns for hold
(``u_copy3/w_smp_data[22]``, fast corner).

4. Edge pins
------------

The same sessions time the 100 pins (108 in mode ``shift``) that join a
copy to the top's ports: the west inputs and ``w_smp_ready`` of copy 0, the
east outputs and ``e_smp_ready`` of copy 3, ``rst_n`` of every copy,
``scan_out`` of copy 3 and, in mode ``shift``, ``scan_in`` of copy 0. They
are listed for the record and not judged. Their summary follows.

======  ======  =====  =====  =========  ==========  ===============
Corner  Mode    Check  Pins   Flat (ns)  Model (ns)  Difference (ns)
======  ======  =====  =====  =========  ==========  ===============
slow    func    setup  100    -0.112     -0.540      2.274
slow    func    hold   100    0.591      0.456       2.273
typ     func    setup  100    1.456      1.254       1.428
typ     func    hold   100    0.417      0.250       1.427
fast    func    setup  100    2.295      2.264       0.954
fast    func    hold   100    0.190      0.160       0.954
======  ======  =====  =====  =========  ==========  ===============

Every edge pin differs by about the copies' internal clock insertion delay
(2.27 ns at the slow corner). The top's port delays count from the mean
clock arrival at the registers. Flat, the registers are inside the copies.
On the models they are not seen, and the delays count from the copies'
clock pins instead. Flat, ``w_smp_valid`` into copy 0 misses setup by
0.112 ns at the slow corner in mode ``func``, and the model gives it
2.16 ns of slack. On the models 25 outputs miss setup (``e_ring_valid`` of
copy 3 by 0.540 ns), and flat they have 1.5 ns and more. The flat path of
``w_smp_valid`` shows the cause of its miss::

                 2.273    2.273   clock network delay (propagated)
                 4.250    6.523 ^ input external delay
    0.005  0.047  0.106   6.633 ^ input61/X (sg13g2_buf_1)
    0.002  0.054  0.591   7.224 ^ hold140/X (sg13g2_dlygate4sd3_1)
    0.003  0.059  0.600   7.825 ^ hold141/X (sg13g2_dlygate4sd3_1)
    0.003  0.058  0.602   8.427 ^ hold142/X (sg13g2_dlygate4sd3_1)
    0.006  0.075  0.621   9.048 ^ hold143/X (sg13g2_dlygate4sd3_1)

The top's hold repair, which times the copies by their models, saw the
input hold about 2.2 ns too early and put 2.41 ns of delay cells at the
port, which flat timing does not need for hold and which break setup. The
earlier layouts of the top showed the same: nine ``w_smp_data`` inputs
missed by up to 0.137 ns on the layout of 20:03, and ``e_smp_ready`` by
0.694 ns behind 2.77 ns of delay cells on the layout of 18:51. Hold repair
of the top's ports must be judged flat, or the models' port reference must
carry the insertion delay. The models' output misses come from the same
offset, and flat timing does not show them. Both are for the test top's
layout and constraints, and neither was changed here.

5. Checks of the check
----------------------

``make test-flat-timing`` runs the comparison on broken copies of the
trial's tables and the model session in OpenROAD on two broken inputs. Each
fault failed with the message of its check::

    pass tables as they are
    pass wrong_corner
    pass shifted_pin
    pass missing_table
    pass missing_row
    pass unparsed_slack
    pass missing_model
    pass hop_without_path
    8 passed, 0 failed

The case ``unparsed_slack`` found a weakness first: a slack of ``INF`` read
as a number, and failed only as a miss. Slacks must now be finite numbers.
The first session with edge pins ran out of memory (a request of 64 GB),
because the constraints set a global ``east_outputs`` of their own when read,
which replaced the check's port list. The port lists now live in procedures,
and a width that is not a number stops the check.

6. Not checked
--------------

The items below were not run or rest on an assumption.

- The test top was laid out from the views of an earlier routed database.
  The flat timing ran on the latest views. Their signal pin shapes equal
  those of the placed macro's abstract, so the pins have not moved, but the
  obstructions and the models have.
- Of the test top's sign-off with these views only ``macros`` and
  ``corners`` were run. Its timing on the Liberty cell and the check
  ``levels`` were not run here.
- Whether sign-off's own SPEF of the macro equals these files was not
  compared.
- The models carry no case analysis on ``scan_en``, so each arc is the worse
  of both modes. The forward hop pins do not pass through ``scan_en`` logic,
  and the two modes gave equal hold slacks above. The timer warns that the
  models cannot follow the tied ``copy_id`` pins (STA-3793), which feed no
  timed path.
- The edge pins are not judged by the check, and their misses are not in
  ``signoff/pending``.
