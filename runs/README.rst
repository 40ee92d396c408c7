Runs
====

Each run below was made by ``make`` from the commit named against it, and
each has its record in this folder. Slacks are at the slow corner (1.08 V,
125 C) in mode ``func``, with 5% derates and 0.255 ns of setup uncertainty;
before the clock tree they rest on ideal clocks and on wires estimated from
placement. Areas count the cells and the eight SRAMs.

1. Table of runs
----------------

The table lists every run that decided something.

===============  ========  ================  ========  ========  =========  ========  =====  ===========  =========
Run              Commit    Stage reached     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)   Cells
===============  ========  ================  ========  ========  =========  ========  =====  ===========  =========
synth-first b2   99a2e22   synthesis         +0.12 e   n/a       n/a        n/a       n/a    1,382,201    35,605
synth-first b1   99a2e22   synthesis         +0.12 e   n/a       n/a        n/a       n/a    1,311,267    29,325
place-first b2   99a2e22   legal placement   +0.669    0.000     -0.71      n/a       n/a    1,487,018    40,820
place-first b1   99a2e22   legal placement   +0.774    0.000     -0.72      n/a       n/a    1,409,496    34,157
route-first a    none      GDS               -1.138 s  -11.47 s  +0.022 s   0 a       0      n/a          n/a
route-first b    none      GDS               -0.087 s  -0.159 s  +0.122 s   0 a       0      n/a          n/a
route-first c    8b992d5   GDS               +0.021 s  0.000     +0.134 s   0 a       0      1,558,485    45,909
route-second d   none      GDS               -0.039 s  -0.095 s  +0.138 s   n/a       n/a    n/a          n/a
route-third e    e39d0a8   GDS               +0.227 s  0.000     +0.116 s   n/a       0      1,559,641    45,942
route-third f    e39d0a8   GDS               +0.274 s  0.000     +0.126 s   n/a       0      1,558,463    45,953
rtl-fix a        none      global routing    n/a       n/a       n/a        fails     n/a    n/a          n/a
rtl-fix b        e74952e   GDS               -0.441 s  -1.721 s  +0.140 s   0 a       0      1,560,993    46,093
transform base   e6b5ab0   legal placement   +0.64     0.000     -0.71      n/a       n/a    1,485,675    40,553
transform a1     0b8902a   legal placement   +0.71     0.000     -0.72      n/a       n/a    1,525,450    41,709
transform a2     a8e6947   legal placement   +0.62     0.000     -0.72      n/a       n/a    1,526,566    42,129
transform a3     13984eb   legal placement   +0.77     0.000     -0.71      n/a       n/a    1,527,238    41,938
transform a3b    448e34f   legal placement   +0.81     0.000     -0.72      n/a       n/a    1,525,634    41,673
transform fit    448e34f   legal placement   +0.73     0.000     -0.72      n/a       n/a    1,524,485    41,583
fp unchanged     e6b5ab0   global routing    -0.65 g   -2.24 g   n/a        4,034 g   n/a    1,548,624    44,456
fp regions       7a62de3   global routing    +0.31 g   0.000     n/a        531 g     n/a    1,543,770    44,250
quad ctree       af82bd4   fill              -0.231 t  -3.46 t   n/a        0         0      5,922        442
quad htree       97c41da   fill              -0.052 t  -0.20 t   +0.115 t   0         0      5,474        409
quad views       bb9e03e   GDS               -0.710    -14.19    +0.144     0         0      4,973        412
quad htree2      0067d61   GDS               -0.649    -12.20    +0.108     0         0      4,496        345
quad roots       c1f998d   GDS               -0.586    -10.00    +0.111     0         0      4,474        342
quad third-e     e39d0a8   GDS               +0.365    0.000     +0.043     n/a       n/a    n/a          339
quad third-f     e39d0a8   GDS               +0.226    0.000     +0.037     n/a       n/a    n/a          391
closure-first    6687e95   GDS               +0.399 s  0.000     +0.142 s   n/a       0      n/a          53,339
quad closure-1   6687e95   GDS               -0.012 s  -0.012 s  +0.022 s   n/a       0      n/a          n/a
edge-outputs     e04c0ee   GDS               +0.399 s  0.000     +0.142 s   n/a       n/a    n/a          53,332
quad edge-out    26586d6   GDS               +0.087 s  0.000     +0.022 s   n/a       n/a    n/a          n/a
release 1.0      26586d6   GDS               +0.399 s  0.000     +0.142 s   n/a       0      n/a          53,332
quad release     26586d6   GDS               +0.087 s  0.000     +0.022 s   n/a       0      n/a          n/a
recovery-1       none      GDS               +0.252 s  0.000     +0.132 s   n/a       n/a    n/a          47,355
recovery-2       none      GDS               n/a       n/a       n/a        n/a       n/a    n/a          44,541
recovery-3       none      GDS               +0.291 s  0.000     +0.137 s   n/a       n/a    n/a          42,245
recovery-4       none      GDS               +0.117 s  0.000     +0.126 s   n/a       n/a    n/a          41,320
recovery-5       none      GDS               +0.278 s  0.000     +0.131 s   n/a       n/a    n/a          41,189
recovery-6       none      GDS               -0.051 s  -0.051 s  +0.132 s   n/a       n/a    n/a          41,374
recovery-7       8609e49   GDS               +0.154 s  0.000     +0.132 s   n/a       n/a    n/a          41,371
quad recovery-7  8609e49   GDS               -0.575 s  -2.57 s   +0.031 s   n/a       n/a    n/a          n/a
quad recovery-8  none      GDS               -0.262 s  -0.907 s  +0.053 s   n/a       n/a    n/a          n/a
recovery-9       620e4dd   GDS               +0.328 s  0.000     +0.118 s   n/a       0      n/a          41,269
quad recovery-9  620e4dd   GDS               +0.111 s  0.000     +0.022 s   n/a       n/a    n/a          n/a
release 1.1      4b39d5b   GDS               +0.333 s  0.000     +0.127 s   n/a       0      n/a          40,678
quad 1.1         4b39d5b   GDS               +0.264 s  0.000     +0.039 s   n/a       0      n/a          388
quad edge-1      none      GDS               +1.971 s  0.000     +0.138 s   n/a       n/a    n/a          182
quad edge-2      none      GDS               +0.555 s  0.000     -0.052 s   n/a       n/a    n/a          350
quad edge-3      none      GDS               +0.575 s  0.000     +0.062 s   n/a       n/a    n/a          n/a
quad edge-4      da95d4c   GDS               +0.576 s  0.000     +0.077 s   n/a       n/a    n/a          345
release 1.2      14909f6   GDS               +0.333 s  0.000     +0.127 s   n/a       0      n/a          40,678
quad 1.2         14909f6   GDS               +0.576 s  0.000     +0.077 s   n/a       0      n/a          345
quad hold-1      none      GDS               +0.576 s  0.000     +0.053 s   n/a       n/a    n/a          343
quad hold-2      none      GDS               +0.576 s  0.000     +0.104 s   n/a       n/a    n/a          368
quad hold-3      none      GDS               +0.576 s  0.000     +0.068 s   n/a       n/a    n/a          345
quad hold-4      none      GDS               +0.576 s  0.000     +0.093 s   n/a       n/a    n/a          368
quad hold-5      none      GDS               +0.576 s  0.000     +0.032 s   n/a       n/a    n/a          336
quad hold        cddc0d1   GDS               +0.576 s  0.000     +0.068 s   n/a       n/a    n/a          345
eco saturation   9a9e9d5   GDS               +0.307 s  0.000     +0.127 s   n/a       0      n/a          40,707
quad eco         9a9e9d5   GDS               +0.577 s  0.000     +0.066 s   n/a       n/a    n/a          345
release 1.3      9a9e9d5   GDS               +0.307 s  0.000     +0.127 s   n/a       0      n/a          40,707
quad 1.3         9a9e9d5   GDS               +0.577 s  0.000     +0.066 s   n/a       0      n/a          345
spares a         none      GDS               +0.436 s  0.000     +0.121 s   n/a       n/a    n/a          41,556
spares b         none      GDS               +0.208 s  0.000     +0.125 s   n/a       n/a    n/a          40,984
spares c         none      GDS               +0.235 s  0.000     +0.124 s   n/a       n/a    n/a          41,016
spares d         none      GDS               +0.605 s  0.000     +0.086 s   n/a       n/a    n/a          42,487
spares e         none      GDS               +0.196 s  0.000     +0.079 s   n/a       n/a    n/a          41,499
spares f         none      GDS               +0.237 s  0.000     +0.077 s   n/a       n/a    n/a          41,516
spares g         none      GDS               +0.649 s  0.000     +0.080 s   n/a       n/a    n/a          41,405
spares h         none      GDS               +0.255 s  0.000     +0.089 s   n/a       n/a    n/a          40,764
spares i         none      GDS               +0.180 s  0.000     +0.133 s   n/a       n/a    n/a          41,306
release 2.0      55505f2   GDS               +0.255 s  0.000     +0.120 s   n/a       0      n/a          40,774
quad 2.0         55505f2   GDS               +0.131 s  0.000     +0.060 s   n/a       0      n/a          353
release 2.1      c2c64bc   GDS               +0.255 s  0.000     +0.120 s   n/a       0      n/a          40,774
quad 2.1         c2c64bc   GDS               +0.097 s  0.000     +0.062 s   n/a       0      n/a          362
release 3.0      6f6f3e6   GDS               +0.180 s  0.000     +0.120 s   n/a       0      n/a          40,456
quad 3.0         6f6f3e6   GDS               +0.583 s  0.000     +0.067 s   n/a       0      n/a          367
repair +0.30     none      GDS               +0.281 s  0.000     +0.120 s   n/a       n/a    n/a          40,449
release 3.1      ad521bd   GDS               +0.293 s  0.000     +0.120 s   n/a       0      n/a          40,449
quad 3.1         ad521bd   GDS               +0.591 s  0.000     +0.064 s   n/a       0      n/a          367
===============  ========  ================  ========  ========  =========  ========  =====  ===========  =========

``b2`` and ``b1`` are ``BUTTERFLIES`` = 2 and 1. Slacks marked ``e`` are
synthesis's own estimate of the layout. Hold is read before any hold repair,
with ideal clocks, and is dominated by the SRAMs' data and mask pins. Cells
do not count the SRAMs; placed cells include the scan swap, tie cells and
the buffers of placement and repair. These runs of the macro stop before
routing, so they have no routing overflow or DRC count.

The ``route-first`` runs are the routed macro. Slacks marked ``s`` are
sign-off's on extracted wires, hold at the fast corner. Overflow marked ``a``
is none against the full capacity, while demand passes the capacity that
global routing holds back for detailed routing on 6% of the die. Their DRC
count is the router's; cells leave out fill.

The ``rtl-fix`` runs are the routed macro with block 0's capture started in
the launch cycle, built on four threads and read the same way. Run rtl-fix a
stopped in global routing, with edges short of tracks.

The ``transform`` runs are the macro placed on four threads with the
engine's linked stages (a1 to a3b), and the RTL before them placed the same
way (base). They are read like place-first b2. The run fit is a3b placed in
the outline frozen with the RTL, at a starting utilization of 57.4%.
The ``fp`` runs are the macro with the launch fix, built on four threads to
the end of the global-route stage, without and with the placement regions.
Figures marked ``g`` are from that stage: the slacks are the flow's after
the global-route repair, on wires estimated from the global routes, and the
overflow counts the tracks over the adjusted capacity after the first
global route. Neither run has an edge short of tracks. Their record is
``floorplan-demand.rst``, with the pictures ``floorplan-*.png``.

The ``recovery`` runs and release 1.1 are the routed macro of the power and
area recovery, on eight threads, read like route-first; recovery-2 stopped
at the clock check and was not run through sign-off, and the runs named
``none`` were builds of the working tree between the commits named in their
record. Their quad rows are the test top's slack group on the views of the
macro of the same run.

The ``quad edge`` runs and quad 1.2 are the test top of the edge timing
work, each rebuilt on release 1.1's macro views and judged by sign-off's
sdc, slack, electrical and clocks groups among others; edge-1 counted the
port delays from the copies' registers in sign-off too, which its sdc
group refused. The cells of quad 1.1 and of the edge runs are counted by
``make quad-cells``.

The ``quad hold`` runs are the test top with its hold repaired on the
extracted wires of its routed layout, each rebuilt on four threads on
release 1.2's macro views and read like the quad edge runs. Runs hold-1 to
hold-5 were builds of the working tree.

The ``eco`` runs are the functional ECO of the saturation flag on release
1.2's routed macro, built on eight threads from commit 9a9e9d5 in a working
build and read like route-first, and the test top built again on its views
and read like the quad hold runs. The ECO row's cells are the macro's
placed cells after the ECO. Release 1.3 and quad 1.3 are the same layouts
from a clean checkout, whose final DEFs have the working build's SHA-256.

The ``spares`` runs are working builds of release 2.0's flow on eight
threads, from the folded RTL to GDS, read like route-first, with the cells
other than spares in the last column. Run a placed 51 single groups, b ran
setup repair on the global routes only on a miss, c kept 20% of the slew
limit in hand, d placed two groups at each place of the channels, e sent
the SRAM clock branch 0.20 ns early, f kept the 20% for the rounds on
extracted wires alone, g ran setup repair at the clock tree only on a miss,
h took the chains again leaf by leaf after the tree, and i lifted
``scan_en``'s case analysis for design repair at every stage. Runs b and h
left one and four pins over the slew limit, and release 2.0 lifts the case
analysis in the rounds on extracted wires alone. Release 2.0 and quad 2.0
are the release run on a clean checkout, whose final DEFs have the last
working build's SHA-256 (record "Release 2.0: spare cells"). Release 2.1
and quad 2.1 are the release run of the metal-only ECO on a clean
checkout, whose ECO build's final DEF has the working build's SHA-256, and
whose cells are release 2.0's (record "Metal-only ECO: power saturation
flag and revision"). Release 3.0 and quad 3.0 are the release run of the new
base layout on a clean checkout, whose final DEFs have the working build's
SHA-256 (record "Release 3.0: the stop and framing mends"). Repair +0.30
is a working build of release 3.0's tree with the repair on extracted
wires aiming at +0.30 ns, judged by sign-off's slack group alone; release
3.1 and quad 3.1 are the release run of the same with +0.40 ns, whose
final DEFs have the working build's SHA-256 (record "Release 3.1: the slow
view's minimum period").

The ``quad`` runs are the four-copy test top. The first two were routed on
trial views of the placed macro, so their slacks (marked ``t``) are
estimates, and the others on the routed macro's hand-off views. Their slacks
are sign-off's, hold at the fast corner. Area and cells are the top's own
cells, without fill and without the copies.

2. Records
----------

The records below hold the reports and the decisions of each run.

=======================  ===========================================================
Record                   Runs
=======================  ===========================================================
``synth-first.rst``      synth-first b2, synth-first b1
``place-first.rst``      place-first b2, place-first b1 (picture ``acq-place.png``)
``scan-first.rst``       Scan flush of the placed macro and the four-copy top, and
                         the four-state simulations after reset (commit 83e87b7)
``route-first.rst``      route-first a, b and c: clock tree, routing, repair rounds
                         on extracted wires and GDS
``route-second.rst``     route-second a to e: setup margin and edge output budget
                         in repair, none kept, and route-first c built again
``route-third.rst``      route-third a to f and tree trials: the clock trunk on
                         the upper metals, flops free for repair, and a path
                         repair of route-first c that meets the test top's
                         output setup and period (quad third-e)
``quad-first.rst``       quad ctree, quad htree, quad views
``quad-second.rst``      quad htree2, quad hops, quad roots: wires on the hop nets
                         and one clock buffer for each copy
``signoff-first.rst``    Whole sign-off of the macro on route-first a and c, and of
                         the test top, with the answers to the top's misses;
                         ``signoff.csv`` holds the figures that sign-off's
                         ``--record`` wrote for each level
``signoff-second.rst``   ``make signoff`` from a clean checkout of commit e4aecbb:
                         the macro passes, the test top's DRC is clean and its
                         slack stays open
``views-first.rst``      views-trial, flat-trial, views, flat: hand-off views of
                         the routed macro and the hop paths of the test top, flat
                         against Liberty
``rtl-fix-start.rst``    rtl-fix a and b: block 0's capture started in the launch
                         cycle, so that no beat is held before block 0
``bench-coverage.rst``   Coverage and mutants of the macro's bench, and the timed
                         starts close to START
``checks-second.rst``    Strict antenna rules on both GDS, and ``scan_en`` timed in
                         the shift mode
``b3i-code.rst``         B3I code of the model and the RTL against the B3I ICD
``cell-count.rst``       Placed cells of route-third e by origin, stage by stage
``transform-time.rst``   transform base and a1 to a3b: linked transform stages with
                         forwarded words, three transforms in 7,698 cycles
mutants-survivors.rst    Survivors of the mutants group with their tests and proofs
``clock-tree.rst``       Clock tree of fixed depth: stock trees, trials, and the
                         frozen RTL against the current one (tree-frozen)
``closure-first.rst``    closure-first: the layout of the closure changes, its own
                         checks and the whole sign-off of both levels
``edge-outputs.rst``     Surplus hold buffers taken off the macro's edge outputs and
                         the test top's hold margin (commit e04c0ee)
``release-1.0.rst``      release 1.0, quad release: ``make signoff`` from a clean
                         checkout of commit 26586d6, SIGNOFF PASS at both levels,
                         with the views' manifest
``power-area-recovery``  recovery-1 to recovery-9 and release 1.1: shared ties,
``.rst``                 repair, clock gating, trees of full nodes, hold cells;
                         cells and power against release 1.0
``release-1.1.rst``      release 1.1, quad 1.1: ``make signoff`` from a
                         clean checkout of commit 4b39d5b, SIGNOFF PASS at both
                         levels, with the views' manifest
``edge-timing.rst``      quad edge-1 to edge-4: the test top's port reference, the
                         flat check of its edge pins and its hold cells
``release-1.2.rst``      release 1.2, quad 1.2: ``make signoff`` from a
                         clean checkout of commit 14909f6, SIGNOFF PASS at both
                         levels, with the views' manifest (pictures
                         ``acq-route.png`` and ``quad.png``)
``quad-hold-extracted``  quad hold-1 to hold-5 and quad hold: the test top's hold
``.rst``                 repaired on the extracted wires of its routed layout,
                         and the figures that set its margin of 0.03 ns
``release-1.3.rst``      release 1.3, quad 1.3: ``make signoff`` from a clean
                         checkout of commit 9a9e9d5, SIGNOFF PASS at both
                         levels, with the views' manifest
``release-2.0.rst``      release 2.0, quad 2.0: the spare cells as built and
                         ``make signoff`` from a clean checkout of commit
                         55505f2, with the views' manifest (pictures
                         ``acq-spares.png`` and ``quad.png``)
``release-2.1.rst``      release 2.1, quad 2.1: STATUS[7] POWER_SATURATED and
                         IDENT[15:8] REVISION as a metal-only ECO on release
                         2.0's spares, ``make signoff`` from a clean checkout
                         of commit c2c64bc, with the frozen figures, the
                         masks, the used spares and the views' manifest
                         (picture ``eco-spares.png``)
``release-3.0.rst``      release 3.0, quad 3.0: the stop and framing mends, the scan
                         output and edge input steps of path repair, and the test
                         top's grid fed at its die edges
``release-3.1.rst``      repair +0.30, release 3.1, quad 3.1: the slow view's
                         minimum period, its cause, the repair targets tried and
                         the check that holds it
``eco-saturation.rst``   eco saturation, quad eco: STATUS[6] SATURATED as a
                         functional ECO on release 1.2's routed database, the
                         patch, the frozen figures and the figures before and
                         after (picture ``eco-saturation.png``)
=======================  ===========================================================
