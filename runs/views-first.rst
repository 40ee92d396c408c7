First hand-off views of the macro and flat timing of the test top
=================================================================

The macro's hand-off views were written from the routed database, and the
hop paths of the four-copy test top, laid out from those views, were timed
flat and on the Liberty views at every corner and mode. The two agree within
0.022 ns, against the limit of 0.255 ns (3% of the 8.51 ns period).

1. Runs
-------

The runs below were made with ``make`` from the commits named against them.
The routed macro is ``build/acq/6_final.odb`` as the route stages left it at
18:34 (content hash ``a14df2c4``), before those stages were committed. The
test top is ``build/acq_quad/6_finish.odb`` of 18:37, laid out from the
views of an earlier run of ``make views``, whose LEF equals that of the run
``views`` below. Its Liberty differed only by the RC scale of the slow and
fast corners, which section 2 describes.

==================  ========  ==============================================  ========
Run                 Commit    Command                                         Wall
==================  ========  ==============================================  ========
views-trial         8783443   ``make views-trial`` on the placed macro        9 s
flat-trial          c040af0   ``make flat-trial`` (placed views, synthesized  25 s
                              top)
views               6f9536b   ``make views VIEWS_THREADS=4``                  23 s
flat                6f9536b   ``make flat VIEWS_THREADS=4``                   39 s
==================  ========  ==============================================  ========

The first flat-trial, which failed, ran from the script as it stood before
its first commit. The trial runs took a copy of ``3_place.odb`` with wires estimated from the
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
``acq_CORNER.spef``      Extracted wires of each corner, 44,331 nets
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
slow        569.0                 1.120
typ         508.0                 1.000
fast        447.1                 0.880
==========  ====================  ===========

The models are made from ``constraints/acq.sdc`` without its
``set_driving_cell`` and ``set_case_analysis`` lines. The driving cell would
be counted into every arc, and the case analysis on ``scan_en`` would drop
the scan arcs that the top's shift mode needs. The script stops if it does
not find exactly those two lines, and it was seen to stop on an SDC without
the driving cell::

    Error: views.tcl, 136 views: expected one set_driving_cell and one
    set_case_analysis line in /tmp/vh/bad/nodrive.sdc, found 1

3. Flat timing
--------------

``scripts/flat_timing.tcl`` times 132 hop pins in each session: the 43
forward bits into the west ports of copies 1 to 3, and ``e_smp_ready`` of
copies 0 to 2. In mode ``shift`` the 24 ``scan_in`` pins of copies 1 to 3,
fed by the previous copy's ``scan_out``, are timed too. The flat session
links the four copies' netlists under the top's netlist with
``link_design -hier`` and reads each copy's SPEF with ``read_spef -path``. The model session links the same top with ``acq`` as
its Liberty cell. Both read the top's SPEF of the corner and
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
abutted pins the same way (0.029 ohm between the pins),
so its SPEF replaces those entries with nothing lost. The comparison before
and after the fix is listed below.

=============================  ===============  ======  ======
Run                            Worst diff (ns)  Misses  Checks
=============================  ===============  ======  ======
flat-trial, halves apart       0.270            36      1,584
flat-trial, pins joined        0.025            0       1,584
flat, routed                   0.022            0       1,728
=============================  ===============  ======  ======

The summary of the routed run follows. The flat and model columns give the
least slack over the row's pins, and the difference is the largest over
them.

======  ======  =====  =====  =========  ==========  ===============  ======================
Corner  Mode    Check  Pins   Flat (ns)  Model (ns)  Difference (ns)  Worst pin
======  ======  =====  =====  =========  ==========  ===============  ======================
slow    func    setup  132    4.568      4.568       0.022            ``u_copy0/e_smp_ready``
slow    func    hold   132    1.461      1.460       0.019            ``u_copy0/e_smp_ready``
slow    shift   setup  156    36.060     36.060      0.020            ``u_copy0/e_smp_ready``
slow    shift   hold   156    1.461      1.460       0.019            ``u_copy0/e_smp_ready``
typ     func    setup  132    6.089      6.090       0.018            ``u_copy0/e_smp_ready``
typ     func    hold   132    0.844      0.844       0.017            ``u_copy0/e_smp_ready``
typ     shift   setup  156    37.580     37.580      0.020            ``u_copy0/e_smp_ready``
typ     shift   hold   156    0.844      0.844       0.017            ``u_copy0/e_smp_ready``
fast    func    setup  132    6.932      6.933       0.016            ``u_copy0/e_smp_ready``
fast    func    hold   132    0.508      0.508       0.013            ``u_copy2/e_smp_ready``
fast    shift   setup  156    38.420     38.420      0.020            ``u_copy0/e_smp_ready``
fast    shift   hold   156    0.508      0.508       0.013            ``u_copy2/e_smp_ready``
======  ======  =====  =====  =========  ==========  ===============  ======================

The forward bits agree within 2 ps. The ready path differs most, because
``w_smp_ready`` leaves the copy through a hold delay cell that drives the
port at a slew of 1.23 ns, where the model's tables are coarse. The least
hop slacks are 4.57 ns for setup (``u_copy2/w_smp_valid`` at the slow
corner) and 0.51 ns for hold (``u_copy2/w_smp_data[0]`` at the fast
corner). The least scan hop hold slack is 0.63 ns (``u_copy2/scan_in[6]``,
fast corner).

4. Checks of the check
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

5. Not checked
--------------

The items below were not run or rest on an assumption.

- Of the test top's sign-off with these views, only the checks ``macros``
  and ``corners`` were run (``signoff run signoff/acq_quad.toml --only
  macros`` and ``--only corners``, both PASS, under
  ``build/signoff/acq_quad.views``). Its timing on the Liberty cell and the
  check ``levels`` were not run here.
- The capacitance scale follows sign-off's note. Whether sign-off's own SPEF
  of the macro equals these files was not compared.
- The models carry no case analysis on ``scan_en``, so each arc is the worse
  of both modes. The forward hop pins do not pass through ``scan_en`` logic,
  and the two modes gave equal hold slacks above. The timer warns that the
  models cannot follow the tied ``copy_id`` pins (STA-3793), which feed no
  hop path.
- Slacks are read from the timer's JSON report at four significant digits,
  so a shift-mode slack near 38 ns is known to 0.01 ns.
- The routed macro still misses hold inside (worst -0.49 ns in its own final
  report). No hop path is among those misses.
