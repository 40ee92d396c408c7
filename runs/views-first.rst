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
The routed macro is ``build/acq/6_final.odb`` of 19:32 (content hash
``37c9abbe``), made by the route stages of commit 8b992d5. The test top is
``build/acq_quad/6_finish.odb`` of 20:03, laid out from the views of the
previous routed database (``02117e34``).

==================  ========  ==============================================  ========
Run                 Commit    Command                                         Wall
==================  ========  ==============================================  ========
views-trial         8783443   ``make views-trial`` on the placed macro        9 s
flat-trial          0c5c92b   ``make flat-trial`` (placed views, synthesized  35 s
                              top)
views               3dda25e   ``make views VIEWS_THREADS=4``                  22 s
flat                3dda25e   ``make flat VIEWS_THREADS=4``                   70 s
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
slow    func    setup  132    4.682      4.681       0.003            ``u_copy1/w_ring_data[0]``
slow    func    hold   132    1.594      1.594       0.001            ``u_copy1/w_smp_data[30]``
slow    shift   setup  156    36.170     36.170      0.010            ``u_copy1/w_ring_data[0]``
slow    shift   hold   156    1.594      1.594       0.002            ``u_copy1/scan_in[3]``
typ     func    setup  132    6.135      6.135       0.002            ``u_copy1/e_smp_ready``
typ     func    hold   132    0.931      0.931       0.001            ``u_copy1/w_smp_data[25]``
typ     shift   setup  156    37.630     37.620      0.010            ``u_copy2/w_smp_valid``
typ     shift   hold   156    0.931      0.931       0.002            ``u_copy1/scan_in[6]``
fast    func    setup  132    6.941      6.940       0.001            ``u_copy1/w_smp_data[4]``
fast    func    hold   132    0.564      0.564       0.000            ``u_copy1/w_smp_data[8]``
fast    shift   setup  156    38.430     38.430      0.010            ``u_copy3/scan_in[5]``
fast    shift   hold   156    0.564      0.564       0.001            ``u_copy3/scan_in[3]``
======  ======  =====  =====  =========  ==========  ===============  ==========================

The differences of 0.010 ns in mode ``shift`` are the resolution of the
timer's JSON report, which gives four significant digits. On the earlier
routed database the ready path differed most (0.022 ns), where
``w_smp_ready`` left the copy through a hold delay cell at a slew of
1.23 ns. The least hop slacks are 4.68 ns for setup
(``u_copy2/w_smp_valid``, slow corner) and 0.56 ns for hold
(``u_copy2/w_smp_data[22]``, fast corner).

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
slow    func    setup  100    -0.137     -0.646      2.433
slow    func    hold   100    0.549      0.314       2.412
typ     func    setup  100    1.446      1.209       1.512
typ     func    hold   100    0.323      0.178       1.499
fast    func    setup  100    2.322      2.247       1.000
fast    func    hold   100    0.206      0.127       0.991
======  ======  =====  =====  =========  ==========  ===============

Every edge pin differs by about the copies' internal clock insertion delay
(2.43 ns at the slow corner). The top's port delays count from the mean
clock arrival at the registers. Flat, the registers are inside the copies.
On the models they are not seen, and the delays count from the copies'
clock pins instead. Flat, nine inputs miss setup at the slow corner in mode
``func``, all ``w_smp_data`` bits into copy 0 and the worst ``w_smp_data[8]``
by 0.137 ns, and the models give them about 2.3 ns of slack. On the models
38 outputs miss setup (``e_ring_valid`` of copy 3 by 0.646 ns), and flat
they have 1.5 ns and more. The flat path of ``w_smp_data[8]`` shows the
cause of its miss::

                 2.432    2.432   clock network delay (propagated)
                 4.250    6.682 v input external delay
    0.008  0.054  0.116   6.803 v input58/X (sg13g2_buf_1)
    0.003  0.058  0.629   7.432 v hold268/X (sg13g2_dlygate4sd3_1)
    0.005  0.069  0.646   8.078 v hold269/X (sg13g2_dlygate4sd3_1)
    0.002  0.054  0.632   8.710 v hold270/X (sg13g2_dlygate4sd3_1)
    0.017  0.129  0.710   9.420 v hold271/X (sg13g2_dlygate4sd3_1)
                        -0.137   slack (VIOLATED)

The top's hold repair, which times the copies by their models, saw the
input hold about 2.2 ns too early and put 2.62 ns of delay cells at the
port, which flat timing does not need for hold and which break setup. The
previous layout of the top showed the same at ``e_smp_ready`` (2.77 ns of
delay cells, setup missed by 0.694 ns). Hold repair of the top's ports must
be judged flat, or the models' port reference must carry the insertion
delay. Both are for the test top's layout and constraints, and neither was
changed here.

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
