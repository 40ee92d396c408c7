Functional ECO: the saturation flag
===================================

Release 1.3 adds STATUS[6] SATURATED to the released macro as a functional
ECO on release 1.2's routed database. Strong signals saturate the
non-coherent sum at their peak lags, which then compare equal and report the
lowest lag, and the coherent sum clamps at 20 bits for large blocks-per-dump
(Aveiro-ACQ Specification, Section 6). Software reading PEAK1 alone cannot
tell such a result from a clean one. The flag is sticky and is set when an
accumulation pass writes a clamped sum (Aveiro-ACQ Interface, Section 5.3).
Block and transform cycles, every other register, port and timing stay as
they were.

The RTL, the bench and the flow of release 1.2 stay frozen in the tree, so
that ``make`` rebuilds release 1.2's layout, and the change lives as two
patches in ``eco/saturation``, which ``make eco-sources`` applies to a copy.
The layout holds no spare cells, so the ECO changes base layers. A
metal-only ECO would need spare cells designed in at the release.

1. RTL change
-------------

``rtl.patch`` changes the lines below and no others (line numbers of the
patched copy). The freeze of the RTL is lifted for this change alone.

==================  =====  ===============================================================
File                Line   Change
==================  =====  ===============================================================
``acq.sv``          142    new wire ``accum_saturated``
``acq.sv``          167    ``u_regs`` port ``saturated``
``acq.sv``          368    ``u_accum``'s ``nc_value`` connection gains its comma
``acq.sv``          369    ``u_accum`` port ``saturated``
``acq_accum.sv``    34     ``nc_value`` port gains its comma
``acq_accum.sv``    35     new output ``saturated``
``acq_accum.sv``    181    new register ``coherent_clamped`` (stage 3)
``acq_accum.sv``    188    it takes the clamp of the I or Q coherent sum
``acq_accum.sv``    212    new register ``word_clamped`` (stage 4)
``acq_accum.sv``    220    it carries the stage 3 clamp
``acq_accum.sv``    240    comment of the memory write register, three lines
``acq_accum.sv``    251    ``saturated`` cleared by reset and abort
``acq_accum.sv``    256    ``saturated`` pulses with a write of a clamped word
``acq_regs.sv``     24     new input ``saturated``
``acq_regs.sv``     99     new register ``status_saturated``
``acq_regs.sv``     244    ``status_saturated`` cleared by reset
``acq_regs.sv``     253    set by the pulse, cleared by CONTROL.CLEAR
``acq_regs.sv``     314    STATUS bit 6 reads it
==================  =====  ===============================================================

2. Verification of the change
-----------------------------

``bench.patch`` gives the reference model the flag, and both testbenches
compare every STATUS read with the model, bit 6 included. The flag's cases
run inside the existing ``saturate`` runs, each from a reset, because
sign-off's bench holds twelve runs at most and both benches already had
twelve. Their run lines are those of release 1.2.

==========================  ===============================================================
Case                        What it checks
==========================  ===============================================================
``saturate`` (existing)     The full-scale B3I search now reads the flag set
``sat_coherent``            Only the I, then only the Q coherent sum clamps
``sat_noncoherent``         Only the non-coherent sum clamps (36 blocks, three dumps)
Noise runs (existing)       The flag reads 0 through every STATUS compare
``sat_clear``               CLEAR one cycle before, in and after the clamp's cycle
``sat_stop``                STOP, framing error and a reset around the clamped write
``saturate_one`` (top)      Four copies, copy 2 clamps and the others stop one pass short
==========================  ===============================================================

``make eco-mutants`` (in CI) draws 73 mutants from the seven added
assignment lines of ``rtl.patch`` and runs them on the patched bench. All
73 are caught. ``make test-eco-mutants`` shows the check failing when a
no-op mutant is counted as real.

3. ECO stage
------------

``make eco-change`` runs the steps below on ``build/acq/6_final.odb``,
which ``make`` rebuilds from the frozen files. ``eco-start`` first confirms
that its final DEF is release 1.2's (SHA-256 ``ffc1504fedd55a57``).

1. Synthesis of the patched RTL with the release's settings, following the
   operator choices that the release's synthesis wrote.
2. ``scripts/eco_cones.py`` simulates both netlists on 65,536 random
   patterns, with ports, registers and SRAM outputs of one name driven
   alike. One register changes its next state (``u_ring.read_value[6]``)
   and four are new. Their fan-in cones are cut where a released net has
   the same function, which leaves 25 logic cells.
3. ``flow/eco_change.tcl`` puts the patch into the routed database. New
   cells start at the mean of the cells that they connect and are legalized
   with every start cell locked. Each new flop takes the nearest leaf of
   the free tree with room for a load, a leaf of its own, and stands beside
   its buffer. It joins the scan chain of its nearest flop, just ahead of
   it. Released nets that already carry eight loads get a buffer that takes
   one register pin and the new load. The old read path of STATUS bit 6,
   ten gates and a hold buffer, is left unread and removed. Only the 100
   touched nets are routed again, with no violation.
4. ``flow/eco_repair.tcl`` reads the extracted wires and repairs with every
   start cell and net held. It added one hold buffer on a new net.
5. Finish, GDS and the final report.

The patch by cell kind, from ``make eco-cells`` and the repair's log:

====================  =====  =======  ==============================================
Cell                  Added  Removed  Use
====================  =====  =======  ==============================================
Logic gates           25     10       Clamp detection and STATUS bit 6 read path
``sg13g2_sdfrbpq_1``  4      0        The new flops, as scan flops
``sg13g2_mux2_1``     2      0        Hold of the two enabled flops
``sg13g2_tiehi``      4      0        Reset pins of the new flops
``sg13g2_buf_1``      5      0        Four splits of full nets, one hold buffer
Delay cell            0      1        Hold buffer of the old read path
Total                 40     11
====================  =====  =======  ==============================================

4. Frozen figures
-----------------

``signoff/acq.toml`` has a ``[frozen]`` table that starts at release 1.2's
final DEF and keeps ports, pins, pin order, outline, placement and clock
tree. Its ``except`` names the four new flops, whose clock pins are new
sinks of the tree, and the eleven removed cells. The figures below come
from the release run (Section 6).

=================  ======  ==========================
Figure             Value   Target
=================  ======  ==========================
cells_moved        0       0
cells_added        40      at most 150
cells_removed      11      as the change needs
cells_resized      0       as the change needs
nets_rerouted      139     as the change needs
=================  ======  ==========================

5. Before and after
-------------------

Release 1.2's figures come from its release run (record "Release 1.2"),
those of release 1.3 from its own (Section 6). Slack is sign-off's on
extracted wires. Insertion and skew come from the clock check. The new
flops stand beside their leaves' buffers and leave the insertion where it
was.

=======  ======  ==============  ==============  ==============  ==============
Corner   Mode    Setup 1.2 (ns)  Setup 1.3 (ns)  Hold 1.2 (ns)   Hold 1.3 (ns)
=======  ======  ==============  ==============  ==============  ==============
slow     func    +0.333          +0.307          +0.391          +0.384
typical  func    +2.662          +2.661          +0.235          +0.232
fast     func    +3.135          +3.135          +0.127          +0.127
slow     shift   +31.823         +31.797         +0.391          +0.384
typical  shift   +34.152         +34.151         +0.235          +0.232
fast     shift   +34.625         +34.625         +0.127          +0.127
=======  ======  ==============  ==============  ==============  ==============

The least setup slack is now the new flop ``u_accum.coherent_clamped``
(from ``u_port_c.read_data[16]``), 0.026 ns under release 1.2's worst path,
which keeps its +0.333 ns.

=======  ==================  ==================  =============  =============
Corner   Insertion 1.2 (ns)  Insertion 1.3 (ns)  Skew 1.2 (ns)  Skew 1.3 (ns)
=======  ==================  ==================  =============  =============
slow     2.440               2.440               0.433          0.432
typical  1.542               1.541               0.273          0.272
fast     1.027               1.027               0.180          0.180
=======  ==================  ==================  =============  =============

The clock check holds each corner's insertion within 0.020 ns of release
1.2's. Its test fails a reference 0.03 ns off.

=======================  ============  ============
Figure                   Release 1.2   Release 1.3
=======================  ============  ============
Placed cells             40,678        40,707
Registers                5,389         5,393
Power, typical (mW)      45.20         45.23
Static drop              0.060%        0.060%
Scan chains (flops)      673 to 674    673 to 675
=======================  ============  ============

6. Sign-off
-----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
9a9e9d5, the release run of record "Release 1.3", gave SIGNOFF PASS for
``acq`` with 29 groups, among them ``frozen``, ``equiv`` and ``rtl``, and
for ``acq_quad``. Its final DEF of the macro has the SHA-256 of the
working build on which the ECO was developed (``4ccf465700db1bdc``).

Sign-off's ``equiv`` holds the final netlist to ``synth_patched.v``, the
release's synthesized netlist with the patch, and ``rtl`` holds it to the
patched RTL. Against the patched RTL's own synthesis, whose rotator
lanes 0, 2 and 3 came out built otherwise than the release's, 57 wipe-off
registers stayed undecided, so that netlist is used only as the source of
the patch's cones. The ``rtl`` check proves the final netlist against the
patched RTL but for 346 compare points of the accumulator's squares, which
rest on 20,000 random cycles as at release 1.2.

7. Test top
-----------

``acq_quad`` was built again on the ECO's views and GDS. Its hold repair now
reads the fast corner's extracted wires in a stage after routing, with a
margin of 0.03 ns derived from measured figures (record "Hold of the test
top on extracted wires"). Flat timing judged 1,728 hop and 1,248 edge checks
within 0.130 ns of the views. The least flat edge slack is +0.172 ns setup
and +0.086 ns hold.

8. Picture
----------

``runs/eco-saturation.png`` (``make picture-eco``) shows the ECO'd macro
with the new flops in red and the other new cells in yellow, each cell of
the final DEF that release 1.2's lacks. The clamp logic and the two
pipeline flops sit in the channel below the accumulator's SRAM, beside the
accumulation unit's datapath. The read path of STATUS bit 6, the pulse
and the sticky flag sit in the north of the logic column.

9. Not run and weaknesses
-------------------------

- The cut points of the patch rest on random simulation. Sign-off's
  ``equiv`` and ``rtl`` checks prove the result.
- The patched RTL's own synthesis is not proved equal to the final netlist
  (Section 6).
- Each new flop takes the nearest leaf with room rather than the nearest
  leaf. Three of them stand 83, 86 and 111 um from their logic, and the
  farthest, ``u_accum.coherent_clamped``, ends the new worst setup path,
  0.026 ns under release 1.2's.
- The slow Liberty view's minimum period rose from release 1.2's 8.232 ns
  to 8.394 ns. Its worst path ends at the new flop
  ``u_accum.coherent_clamped``, whose leaf clocks it 0.22 ns before its
  launching register, and the view's own extraction gives that path
  +0.116 ns where sign-off gives +0.307 ns. The leaf was chosen by
  distance and room alone; choosing by arrival as well would recover the
  margin. The test top meets the view's period by 0.116 ns.
- The reference model works per pass, so the bench computes the expected
  flag for a STOP or framing error in mid-pass itself.
- The eco mutants run on the macro's bench alone.
