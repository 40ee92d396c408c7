Metal-only ECO: power saturation flag and revision
==================================================

Release 2.1 is commit c2c64bc: release 2.0's routed layout with two new
fields wired into ten of its spare cells, in the metal and via layers
alone. STATUS[7] POWER_SATURATED tells software that a written lag's
non-coherent sum was clamped, so that it can ask for fewer dumps
(CONFIG.DUMPS) where SATURATED alone could not say whether to cut the dumps
or the blocks per dump (CONFIG.COHERENT). IDENT[15:8] REVISION reads 0x01,
so that software can tell the metal revision from its base, which reads
0x00 (Aveiro-ACQ Interface, Sections 5.3 and 5.5). This record gives the
release run: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
that commit, with an empty build folder, on eight threads (``CORES`` = 8),
started at 17:03:19 UTC on 2026-12-22. The run rebuilt release 2.0 from the
tree, showed its final DEF equal to release 2.0's, applied the ECO, built
the views and the test top, ran the project's own checks and judged both
levels. Every figure below comes from that run unless a line says
otherwise.

1. Verdicts
-----------

==========================  ================================  ==========================
Step                        Result                            Time
==========================  ================================  ==========================
Release 2.0 rebuilt, ECO,   ``make final eco-change views``,  to 17:08:24, 5 min; the
views                       final DEF of release 2.0 equal    ECO stages 1 min of it
                            to its own (``eco-start``)
Test top to GDS             ``make quad``                     to 17:08:36
Own checks                  every check passed (Section 7)    to about 17:28, 20 min
Whole sign-off, ``acq``     SIGNOFF PASS, 29 groups passed,   to 17:51:46, 23 min, 21 of
                            the frozen group among them       it DRC
Whole sign-off,             SIGNOFF PASS, 29 groups passed    to 18:38:14, 46 min of it
``acq_quad``                                                  DRC
``make signoff``            every step passed                 94 min 56 s in all
==========================  ================================  ==========================

The run's final DEF of the macro has the SHA-256 ``d4997f49c1da0643...``
and its routed netlist ``3bc5d0d9434c479c...``, and the test top's final
DEF ``24c796620235b661...``: the same as those of the working build on
which release 2.1 was made. Release 2.0's final DEF, rebuilt in the same
run, has ``2db54508dd5322cc...``, release 2.0's own. From a checkout of
c2c64bc beside the locked limits, ``signoff run --only lock`` gave ``PASS
lock 2 of 2 items passed`` for ``acq`` and for ``acq_quad``. The pictures
``runs/eco-spares.png`` (``make picture-eco``) and ``runs/quad.png``
(``make quad-picture``) were drawn from this run's layouts.

2. The change
-------------

``rtl/`` stays release 2.0's, so that make rebuilds release 2.0's
database, and the change stands beside it as ``eco/power_saturation/rtl.patch``,
which make applies to a copy. It adds 15 lines and changes 2, listed below
by file. Nothing else of the RTL changes.

- ``acq_accum.sv``: the output ``power_saturated`` (a port line, with a
  comma added to ``saturated``'s), cleared in the branch of reset and abort
  beside ``saturated``, and loaded with ``stage_valid[5] && pass_last_block
  && noncoherent_total[24]``. It pulses with the write of a lag whose
  non-coherent sum clamped, as ``saturated`` does for any clamp.
- ``acq_regs.sv``: the input ``power_saturated``, the localparam
  ``REVISION`` (``8'h01``), the register ``status_power_saturated``,
  cleared by reset and loaded with ``power_saturated |
  (status_power_saturated & !clear_request)``, and the read of STATUS[7]
  and of IDENT[15:8].
- ``acq.sv``: the wire ``accum_power_saturated`` and its two port
  connections (the accumulator's ``saturated`` connection gains a comma).

The model and both benches gain the two fields as
``eco/power_saturation/bench.patch``, and the bench groups of Sections 5
and 6 ran them. Block and transform cycles stay 9,503 and 7,698.

3. The patch and the spares that took it
----------------------------------------

``make eco-change`` ran the stage. The patched RTL was synthesized with
release 2.0's settings and operator choices. ``scripts/eco_logic.py``
found the registers whose next state differs from release 2.0's synthesized
netlist: the two new registers, and bits 7 and 8 of the ring's read
register ``u_ring.read_value``. It also found 21 registers of the replica
whose data input the new synthesis built otherwise only where their clock
gate is closed, which the solver proved, so they were left alone. The
logic of the change was cut at nets of release 2.0 that the solver proved
equal, and each changed read bit was rewritten as its old data or one new
term. Synthesis restricted to the nine spare kinds mapped that logic onto
ten gates, and two of its inverters went where the layout already carries
the complement of their input. The spares were then taken by distance:
each gate and flop was placed at the middle of the nets that it joins, and
took the nearest free spare of its kind. Each input tapped the nearest
copy of its net that the solver proved equal and that had fewer than the
fanout limit of eight loads.

The table gives every spare with its function. A spare's reach is the
largest distance from it to a cell that drives one of its inputs or that
its output drives. The nets are those of release 2.0's final layout.

===================== ====== ===== ================================================= =========
Spare                 Kind   Group Function                                          Reach (um)
===================== ====== ===== ================================================= =========
``spare_g31_nand2_0`` NAND2  31 A  ``net29983`` (``u_accum.pass_last_block``) and    160.4
                                   ``_17643_`` (stage 5 valid, out of reset and
                                   abort), to ``eco_01``
``spare_g33_nor2_0``  NOR2   33 A  ``eco_01`` and ``net32327`` (complement of the    191.6
                                   sum's carry ``noncoherent_total[24]``), to the
                                   pulse flop's ``D``
``spare_g31_sdff_0``  flop   31 A  pulse flop, the RTL's                             173.0
                                   ``u_accum.power_saturated``
``spare_g26_a21oi_0`` AOI21  26    the flag held (``_17610_``, no CLEAR) or the      160.0
                                   pulse, to ``eco_06``
``spare_g26_nor2_2``  NOR2   26    ``eco_06`` and ``_17607_`` (reset), to the flag's 224.1
                                   ``D``
``spare_g26_sdff_0``  flop   26    sticky flag, the RTL's                            26.5
                                   ``u_regs.status_power_saturated``
``spare_g26_a21oi_1`` AOI21  26    the flag while ``net31811`` (STATUS read) or      150.3
                                   ``net35857``, bit 7's old data behind its hold
                                   delay, to ``eco_05``
``spare_g25_inv_1``   INV    25    ``eco_05`` to ``u_ring.read_value[7]``'s ``D``    150.2
``spare_g25_nor2_2``  NOR2   25    ``_18445_`` (IDENT read) or ``net35840``, bit     34.3
                                   8's old data behind its hold delay, to ``eco_03``
``spare_g25_inv_2``   INV    25    ``eco_03`` to ``u_ring.read_value[8]``'s ``D``    32.9
===================== ====== ===== ================================================= =========

Groups 25 and 26 lie in the logic column, 31 and 33 in channel A. The two
flops keep their spare names, their clock leaves, their scan enable and
their places in the chains, so no clock sink is added and the chains keep
683 and 684 flops. Both flops keep ``RESET_B`` high, since the RTL's resets
are synchronous and reach them through ``D``. The changed read bits keep
release 2.0's hold delays in front of their old data, and the new terms
join behind them. The reaches above 150 um follow the logic, not the
spares: the pulse joins the accumulator, at about x = 870 um, and the
register bank, at about x = 400 um, as SATURATED's pulse does.

``runs/eco-spares.png`` (``make picture-eco``) shows the released macro
with a red ring at each spare group and a yellow dot on each used spare.

4. Layers and the frozen layout
-------------------------------

Sign-off's frozen group compared the final DEF with release 2.0's final
DEF, rebuilt in the same run, and passed 11 of 11 items: ports, pins, pin
order, outline, placement, clock tree and base layers with 0 changes, and
TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0 changes. Its figures are
cells added 0, removed 0, resized 0 and moved 0, and 29 nets rerouted. No
``except`` entry was needed. The masks of the respin are therefore Metal1
to Metal5 and Via1 to Via4, nine masks, and every other layer is release
2.0's.

``scripts/def_wires.py`` (``make eco-wires``) compared the two final DEFs
by net. Components, special nets and pins are equal. Of the 41,845 nets of
release 2.0, 19 have other pins and 21 other wires, and 8 nets are new::

    def_wires: nets 41845 before, 41853 after; 8 added, 0 removed, 19 with other pins,
               21 with other wires, 2 of them with the same pins
    def_wires: layers with other shapes: Metal1 76, Metal2 403, Metal3 185, Metal4 13,
               Metal5 2, Via1 76, Via2 156, Via3 12, Via4 4

The touched nets were kept on Metal2 and Metal3 for routing, and every
shape on Metal4, Metal5, Via3 and Via4 that differs is an old wire of one
of four tapped nets (``_17610_``, ``_17643_``, ``_18445_`` and
``net29983``), which the router took up to route the net again whole. An
earlier try kept the old wires of the nets that only gain a pin, and the
router still routed them again whole, so those layers stay in the
revision. ``u_accum.pass_last_block`` has no copy on Metal3 and below, so a
different mapping could not have kept Metal4 and Metal5 either. The router
also moved two nets that the change does not touch, ``_18422_`` and
``u_accum.pass_first_dump``, on Metal2 and Metal3.

The stage's own routing log read 28 pins connected and 27 nets touched, 0
router violations at the end, 0 antenna violations and the same cell count
before and after. The 8 tie nets that lost an input were routed again with
the rest: ``spare_g25_low_0``, ``spare_g25_low_4``, ``spare_g26_low_0``,
``spare_g26_low_2``, ``spare_g26_low_3``, ``spare_g31_low_3``,
``spare_g31_low_4`` and ``spare_g33_low_3``.

5. Whole sign-off of the macro
------------------------------

``signoff run signoff/acq.toml -j 8 --record`` gave the lines below,
after two groups that were not applicable (lock, since the clone has no
locked limits beside it, and rebuilt)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  antenna      1 of 1 items passed, 71 s
    PASS  parasitics   3 of 3 items passed, 98 s
    PASS  electrical   19 of 19 items passed, 102 s
    PASS  corners      12 of 12 items passed, 102 s
    PASS  slack        30 of 30 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  bench        15 of 15 items passed, 115 s
    PASS  crossings    2 of 2 items passed, 127 s
    PASS  frozen       11 of 11 items passed, 147 s
    PASS  exceptions   3 of 3 items passed, 162 s
    PASS  constrained  19 of 19 items passed, 163 s
    PASS  clocks       10 of 10 items passed, 163 s
    PASS  sdc          20 of 20 items passed, 163 s
    PASS  macros       11 of 11 items passed, 179 s
    PASS  coverage     6 of 6 items passed, 245 s
    PASS  routing      6 of 6 items passed, 275 s
    PASS  power        3 of 3 items passed, 280 s
    PASS  rtl          7 of 7 items passed, 431 s
    PASS  lvs          11 of 11 items passed, 450 s
    PASS  ir           2 of 2 items passed, 984 s
    PASS  mutants      3 of 3 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 1286 s
    PASS  gatesim      24 of 24 items passed, 1381 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The bench, coverage, mutants, gatesim and power groups ran the patched
RTL and bench. The equiv group holds the final netlist to release 2.0's
synthesized netlist with the patch in the spares' names
(``synth_patched.v``), because the patched RTL's own synthesis differs from
release 2.0's in 21 replica registers' don't-care data as well. The rtl
group holds the final netlist to the patched RTL and paired both spare
flops with the RTL's new registers; it rested 343 of 18,489 compare points,
the accumulator's squares, on 20,000 random cycles (release 2.0: 344 of
18,483). The goals group held the locked goals and the release's own:
block cycles 9,503, power 46.134 mW (at most 46.2), placed cells 42,574 (at
most 42,914), and cells added, removed, moved and resized 0. The mutants
group's survivors are 22 and 29, as at release 2.0.

Slack by corner and mode, before and after. Release 2.0's figures are those
of its own release run.

======  ======  ===================  ===================
Mode    Corner  Setup (ns), 2.1/2.0  Hold (ns), 2.1/2.0
======  ======  ===================  ===================
func    slow    +0.255 / +0.255      +0.390 / +0.390
func    typ     +2.533 / +2.533      +0.231 / +0.231
func    fast    +3.054 / +3.054      +0.120 / +0.120
shift   slow    +31.746 / +31.746    +0.390 / +0.390
shift   typ     +34.023 / +34.023    +0.231 / +0.231
shift   fast    +34.544 / +34.544    +0.120 / +0.120
======  ======  ===================  ===================

The least setup and hold endpoints are release 2.0's
(``u_wipeoff.carry_i[15]`` and the output hold of ``e_ring_data[1]``). The
paths that the change touches were read apart in OpenSTA on the final
netlists and slow and fast parasitics of both releases, in the macro's
constraints, as the design review's Section 7.3 read them. Its whole
design differs from sign-off by about 0.02 ns.

================================== ================ ================
Pin                                Setup slow (ns)  Hold fast (ns)
                                   2.1 / 2.0        2.1 / 2.0
================================== ================ ================
Pulse flop ``spare_g31_sdff_0`` D  +1.164 / n/a     +0.414 / n/a
Flag ``spare_g26_sdff_0`` D        +4.892 / n/a     +0.276 / n/a
``u_ring.read_value[7]`` D         +1.811 / +2.752  +0.314 / +0.435
``u_ring.read_value[8]`` D         +1.392 / +1.645  +0.523 / +0.663
``u_accum.saturated`` D            +1.632 / +1.644  +0.252 / +0.252
``u_regs.status_saturated`` D      +5.038 / +5.153  +0.267 / +0.266
================================== ================ ================

=========================  ===================================  ===========================
Figure                     Release 2.1                          Release 2.0
=========================  ===================================  ===========================
Power, typical, workload   46.134 mW: 6.35 clock; IR drop       46.133 mW; IR drop 0.104%
                           0.104% (1.251 mV)
Insertion (own check)      2.507 / 1.598 / 1.058 ns             2.507 / 1.598 / 1.058 ns
Skew (own check)           0.463 / 0.303 / 0.198 ns             0.463 / 0.303 / 0.198 ns
Clock, sign-off's          latency 2.142 ns, skew 0.406 ns,     the same
                           slew 123.8 ps typical
Placed cells               42,574 (40,774 and 1,800 spares)     42,574
Synthesized cells          32,057 in ``synth_patched.v``        32,047
Clock sinks, levels        5,473 at 11                          5,473 at 11
Block / transform cycles   9,503 / 7,698 (product pass 521)     9,503 / 7,698 (521)
=========================  ===================================  ===========================

Insertion and skew are given for the slow, typical and fast corners in
that order, each within 0.000 ns of release 2.0 against a tolerance of
0.02 ns. The spares' share of power is release 2.0's 0.377 mW, since the
used flops were clocked already and the new logic switches only on a
clamp, a CLEAR or a register read.

6. Test top
-----------

``signoff run signoff/acq_quad.toml -j 8 --record`` ran next, on the
copies' views and GDS of this run, after three groups that were not
applicable (lock, frozen and rebuilt)::

    PASS  size         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  structure    6 of 6 items passed, 1 s
    PASS  equiv        3 of 3 items passed, 2 s
    PASS  rtl          3 of 3 items passed, 2 s
    PASS  antenna      1 of 1 items passed, 5 s
    PASS  placement    3 of 3 items passed, 6 s
    PASS  crossings    4 of 4 items passed, 6 s
    PASS  parasitics   3 of 3 items passed, 9 s
    PASS  slack        36 of 36 items passed, 9 s
    PASS  corners      12 of 12 items passed, 21 s
    PASS  electrical   19 of 19 items passed, 49 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  clocks       2 of 2 items passed, 132 s
    PASS  constrained  19 of 19 items passed, 132 s
    PASS  exceptions   3 of 3 items passed, 132 s
    PASS  sdc          20 of 20 items passed, 133 s
    PASS  bench        15 of 15 items passed, 138 s
    PASS  power        3 of 3 items passed, 139 s
    PASS  macros       7 of 7 items passed, 146 s
    PASS  gatesim      24 of 24 items passed, 157 s
    PASS  ir           2 of 2 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 410 s
    PASS  routing      6 of 6 items passed, 419 s
    PASS  lvs          10 of 10 items passed, 452 s
    PASS  mutants      2 of 2 items passed, 698 s
    PASS  drc          3 of 3 items passed, 2784 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_quad: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The test top's bench ran the patched copy, with four copies of which one
clamps its non-coherent sum and IDENT read in every copy. The slack group
times the top on the copies' Liberty views, counted from copy 1's ``clk``
pin, and the top's hold was repaired on the fast corner's extracted
wires. The mutants group's survivors are 106 and 107, as at release 2.0.

========================  ==================================================
Figure                    Value
========================  ==================================================
Setup slack, slow         +0.097 ns, copy 3 to the top's output
                          ``scan_out[5]`` (release 2.0: +0.131 ns at the
                          same output); Section 9 gives the cause
Hold slack, fast          +0.062 ns, the top's input ``e_smp_ready`` to
                          copy 3 (release 2.0: +0.060 ns)
Slack by corner           setup +0.097 / +1.783 / +2.514 ns, hold +0.240 /
                          +0.101 / +0.062 ns (slow, typical, fast) in
                          ``func``; ``shift`` has the same hold and setup
                          of +31.587 ns or more
Minimum period, slow      0.154 ns of slack at copy 0's ``clk`` on the slow
                          view: 8.356 ns, as at release 2.0
Power, typical, workload  184.73 mW: each copy counted at the 46.13 mW of
                          its own run, and the top's own cells (release
                          2.0: 184.72 mW)
IR drop                   0.052% (0.624 mV) over the TopMetal2 grid, at
                          most 1%
Placed cells of the top   362, 157 of them delay cells (release 2.0: 353
                          and 152)
========================  ==================================================

The ``tool:`` row ``quad_edge_reference`` was tried again on this run's
test top with sign-off 1.6d: with the copies' insertion added to the
budgets (``acq_quad_reference = "registers"`` in both modes, in a scratch
copy of the configuration), ``--only sdc,slack`` failed the sdc group as
before, with input delays [2.094, 6.344] ns as written against a minimum
of at most 0. Its slack group, counted so, gave setup +0.331 ns and hold
+0.225 ns. The row stays open.

7. Own checks and views
-----------------------

``make signoff`` ran the project's own checks before sign-off, each on the
layouts of this run.

=======================  ===================================================
Check                    Result
=======================  ===================================================
ECO start                ``build/acq/final.def`` of the run has release
                         2.0's SHA-256 ``2db54508dd5322cc...``
Floorplan, placed        every item, as at release 2.0
Spare plan, final        every item with the used-spare list: 10 used
                         spares in 4 groups (``spare_g25`` inv 2, nor2 1;
                         ``spare_g26`` a21oi 2, nor2 1, sdff 1;
                         ``spare_g31`` nand2 1, sdff 1; ``spare_g33`` nor2
                         1), each with an input off its tie nets or a
                         loaded output; 432 tie nets with 2,862 tied
                         inputs; 1,288 open outputs and 70 flops in the
                         chains only, the 2 used flops still in their
                         chains; all 1,800 spares of the placed DEF
                         unchanged in cell, place and orientation; largest
                         distance from a cell to a full group 127.1 um
Clock, three corners     5,473 sinks at 11 levels; insertion 2.507 / 1.598
                         / 1.058 ns and skew 0.463 / 0.303 / 0.198 ns, each
                         against release 2.0's within 0.020 ns
LEF                      equal to release 2.0's abstract, made in the same
                         run from release 2.0's database: outline, 111 pins,
                         238 shapes and the pin order
Scan flush, one copy     8 chains of 683 and 684 flops, every bit back
                         after exactly its length in shifts
Scan flush, four copies  8 chains of 2,732 to 2,736 flops, the same
Four-state simulation    no unknown output in 442 cycles after reset, in
                         two runs on the patched RTL (copies 0 and 2) and
                         one on the routed netlist, each reading IDENT with
                         REVISION 1
Flat timing              1,728 hop and 1,248 edge checks within 0.255 ns of
                         the views, worst difference 0.130 ns (release 2.0:
                         0.120 ns); every hop and edge pin met flat
Strict antenna rules     31 rules passed on the macro and on the test top
``scan_en``, shift mode  every endpoint of 5,892 at the three corners
=======================  ===================================================

The LEF comparison held the released LEF against release 2.0's abstract,
which ``make lef-compare`` wrote in the same run from release 2.0's
rebuilt database::

    lef_compare: acq SIZE 1296 BY 1946.7 against 1296 BY 1946.7, 111 against 111 pins,
                 238 pin shapes before
    lef_compare: pass, 0 differences in outline, pins and pin order

``make view-manifest`` on this run's views gave the sums below. The GDS
lies in ``build/eco/acq`` and is built by ``make eco-change``; the
committed manifest script of the run still named ``make final`` for it,
which a later commit corrects. The others lie in ``build/eco/acq/views``.
The LEF's sum differs from release 2.0's although its outline, pins and pin
order are equal, because its obstructions follow the drawn shapes, which
the change moved (113 obstruction rectangles of release 2.0 differ), and
the SDC files are release 2.0's byte for byte.

====================  ======================  ================================================================
View                  File                    SHA-256
====================  ======================  ================================================================
GDS                   ``final.gds``           03546729ca971001ad44e9f6fe106ed503b12e9cf6c50d45406e4dac489eea5b
LEF abstract          ``acq.lef``             99350a54f7b513d6ce867edb8f15c63a9a38bfd0cc2c7e33c5035e71d04ef2da
Liberty, slow corner  ``acq_slow.lib``        70798b0380d73563a6567abe72e601e4acf2239b8cee0f161ac42dd2e1964404
Liberty, typical      ``acq_typ.lib``         144a16e54467c841e59bc8adc27059a2007c9a9a7a4badc953955aa847c585da
Liberty, fast corner  ``acq_fast.lib``        070484a38f9afc72785840280ca14dbf793d70661d09223d6d55859dd01831cf
Netlist               ``acq.v``               3bc5d0d9434c479c4ccdf773299e631459615fb49f7d5916d98cf587aa139dc1
SPEF, slow corner     ``acq_slow.spef``       7c16f102607e0a603d93b1b1c14b55ec50ad9cb3a528a96be66839d456cce037
SPEF, typical         ``acq_typ.spef``        1ffde51d715fff5c84f4a78358e2b6c44ab7238879bef08ab3fcf5b4fb8f72d1
SPEF, fast corner     ``acq_fast.spef``       837b678eb52cd54aad84a62324676c6c0143909555092bde6d79fa98065534a9
SDC, mode func        ``acq.sdc``             2ce3fb52bdfbb68940bc168831e18e925b1993e357a4c58addd173ac7943bdf2
SDC, mode shift       ``acq_shift.sdc``       417d55a3c30516d2a0f21c63c7affb14ee749ffd820d2a494f73d9c9cc4df18f
Spare cells           ``acq_spares.csv``      6c2659d1e8139623bed691f160218fb860d817c46ce3eab6c9be651c80392023
====================  ======================  ================================================================

Each Liberty view was written in a session with its corner alone. Their
insertion from ``clk`` to the registers (min, max, midpoint) is 1.908,
2.333, 2.120 ns slow; 1.205, 1.462, 1.334 ns typical; 0.799, 0.961,
0.880 ns fast, as at release 2.0. The spare list marks the ten used spares
in its ``used_for`` column.

8. Spare capacity left
----------------------

The ECO used ten of the 1,800 spares. Groups 25, 26, 31 and 33 keep the
rest of theirs, and the other 68 groups are untouched. The table gives the
spares left by region and kind.

================ ====== ==== ==== ==== ===== ==== ===== ===== ===== ==== ====
Region           Groups Flop INV  BUF  NAND2 NOR2 AOI21 OAI21 AOI22 XOR2 MUX2
================ ====== ==== ==== ==== ===== ==== ===== ===== ===== ==== ====
Logic column     30     29   88   60   90    88   58    30    60    30   30
Channel A        10     9    30   20   29    29   20    10    20    10   10
Channel W0       8      8    24   16   24    24   16    8     16    8    8
Feedthrough band 8      8    24   16   24    24   16    8     16    8    8
Channel W1       8      8    24   16   24    24   16    8     16    8    8
Channel W2       8      8    24   16   24    24   16    8     16    8    8
All              72     70   214  144  215   213  142   72    144   72   72
================ ====== ==== ==== ==== ===== ==== ===== ===== ===== ==== ====

9. Listed misses and weaknesses
-------------------------------

- ``power_mw`` (``signoff/pending``): 46.134 mW against release 2.0's
  target of 46.0 mW, 0.001 mW over release 2.0. A change in metal alone
  cannot recover it; it waits for a later base layout, and the goal holds
  the release at 46.2 mW.
- ``placed_cells`` (``signoff/pending``): 42,574 placed cells, release
  2.0's, against the requirements' estimate of about 33,000.
- ``quad_edge_reference`` (``signoff/pending``, ``tool:``): tried again on
  this release's test top (Section 6), failing as before.
- Review item T9, found while writing the stop cases of review items T1,
  T3 and T5: a STOP that shows STOPPED in the cycle in which STATUS shows
  the clamp of a pass's last lag leaves BLOCKS one short. ``make
  stop-pass-end`` fails on release 2.0's RTL (STATUS 001d0060 against
  001e0060), whose pass counting this release keeps unchanged, and stays
  outside the sign-off runs; it was not run on the patched copy.
  Its fix, one term in ``acq_seq``, changes the enable of BLOCKS' two clock
  gates, which this stage does not patch, so it waits for the next base
  layout (Aveiro-ACQ Design Review, Section 6).
- Review item T1: the mutant that keeps the engine's issued slots after an
  abort cannot be seen at the macro's ports, because the next launch hands
  the buffer ports back before the last kept writes. The engine's unit
  bench catches it (``make t1-mutant``), the macro's bench does not.
- Metal4, Metal5, Via3 and Via4 are in the revision only because the
  router routes a tapped net again whole (Section 4).
- The router moved two untouched nets, and the rerouted nets now run
  beside others: the extracted load of ``u_accum.stage_valid[4]``, the last
  flop of chain 5, rose from 24.4 to 28.1 fF by coupling, though its wires
  did not change, so the view's arc from ``clk`` to ``scan_out[5]`` is
  0.024 ns longer. The test top's least setup, at that output, fell from
  +0.131 to +0.097 ns, and the top's layout differs from release 2.0's
  because its inputs moved so little. Inside the macro that output keeps
  +2.44 ns of setup in OpenSTA.
- Bit 7's new term joins behind the read path's hold delay, where the
  design review asked for it in front; hold at bit 7 fell from +0.435 to
  +0.314 ns at the fast corner.
- Five spares reach 150 to 224 um, because the pulse joins the
  accumulator and the register bank, which stand about 470 um apart, and
  the nearer copies of the reset net had eight loads each.
- The rtl check rests 343 compare points on random cycles, as at release
  2.0.

10. Not run
-----------

- Release 2.0's own sign-off: this run rebuilt its layout to the final DEF
  and its LEF abstract, and judged only release 2.1.
- A framing error in the middle of a pass for POWER_SATURATED: a
  non-coherent clamp of this bench's stream falls in the last pass, which
  no further capture follows, so a framing error cannot cut it.
- The unit and array benches run on release 2.0's ``rtl/`` and cases, not
  on the patched copy.
- The fix of review item T9 beyond a scratch copy of the RTL.
- Metal density, which the DRC group did not check, as at release 2.0.
- A routing of the touched nets that holds every other wire in place; the
  router's ECO routing moved two untouched nets (Section 4).
- Release 2.0 builds from its commit, 55505f2, with ``git checkout`` and
  ``make signoff`` in a clean checkout; it was not built for this record
  beyond the layout that this run rebuilt.
