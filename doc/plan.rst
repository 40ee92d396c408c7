==========================
Aveiro-ACQ Specification
==========================

Aveiro-ACQ is the FFT acquisition correlator of a BeiDou B1C/B3I receiver,
hardened as one macro (``acq``) in IHP SG13G2 and closed at 117.5 MHz
(8.51 ns) at the slow corner (1.08 V, 125 C). Four copies abut west to east
on the chip. Each copy takes every sample beat of one captured snapshot,
wipes off its own Doppler, correlates each block against its own code replica
by FFT, and accumulates 512 lags coherently and non-coherently. The four-copy
abutted test top ``acq_quad`` proves that the macro's timing models agree
with flat timing on the paths between copies. Ports, packets, registers and
reset behaviour are given in the Aveiro-ACQ Interface.

Figures in this document are planned unless a run is named for them.
Section 10 lists what has been run and what has not.


1 Function
==========

A block is 1,024 averaged samples, and consecutive blocks overlap by 512.
The replica holds 512 code samples followed by 512 zeros, so lags 0 to 511 of
the circular correlation are free of wrap-around and are the valid ones. Per
block the copy performs the steps below.

1. Rotate each 4-bit input sample by the Doppler NCO and average *N* samples
   (1 to 5) into one 16-bit complex sample.
2. Generate 512 replica samples from the code NCO and the B1C or B3I code.
3. Transform the replica and the input forward (1,024 points, radix 2).
4. Multiply the input spectrum by the conjugate replica spectrum.
5. Transform the product back. Points 0 to 511 are the lags.
6. Add the lags into the coherent sums, and at the end of a dump add their
   squared magnitudes into the non-coherent sums.

After the last block the peak unit reports the two largest non-coherent
values and their sum over the window. The macro is built with two
butterflies per cycle (``BUTTERFLIES`` = 2), because one butterfly misses the
block budget (Section 3.2), and with eight SRAM macros. The requirements
estimated about 33,000 placed standard cells. The planned size is the 40,449
cells other than spares that the routed macro of release 3.1 places, 23%
over that estimate, with 1,800 spare cells beside them (Section 7.5).
Release 1.3 placed 40,707 and release 1.0 53,332 (Section 7.1).


2 Units and Pipeline
====================

2.1 Units
---------

The macro is built from the units below, one module per file. Every unit is
at full size from the first synthesis.

========================= ======================================================================
Module                    Role
========================= ======================================================================
``acq``                   Macro top, unit wiring, SRAM instances, reset and strap registers
``acq_stream``            Sample chain, three registered elastic stages, local tap, chained ready
``acq_ring``              Byte ring, three register stages, packet decode, read replacement
``acq_regs``              Configuration, shadow, status and result registers
``acq_seq``               Block sequencer, phases, buffer selects, dwell and cycle counts
``acq_wipeoff``           Doppler NCO, averager, block framing, capture into buffer A
``acq_rotator``           One wipe-off lane, 4-bit sample times the sine table
``acq_group_sums``        Sums of the averaging groups that close within one beat
``acq_sine_table``        64-entry, 8-bit sine and cosine table
``acq_replica``           Code NCO, B1C Legendre pointers and BOC(1,1), B3I G1 and G2 registers
``acq_fft``               Address generator, twiddle fetch, product pass, ``BUTTERFLIES`` butterflies
``acq_butterfly``         Radix-2 butterfly in DIF, DIT and product form
``acq_cmul``              Pipelined 16 x 16 complex multiplier
``acq_bufport``           Port of one work buffer (two macros), request and read data registers
``acq_tableport``         Port of the table memory, shared by the ring, replica and engine
``acq_accum``             Coherent and non-coherent accumulation on the lag memory
``acq_peak``              Two largest lags and the window sum
``acq_clkgate``           Wrapper of the clock gate ``sg13g2_slgcp_1``
``acq_sram_256x64``       Wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist, BIST tied off
``acq_sram_512x64``       Wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist, BIST tied off
``acq_quad``              Test top, four ``acq`` copies abutted, copy IDs 0 to 3 west to east
========================= ======================================================================

2.2 Data path
-------------

The stream's middle stage feeds the wipe-off, whose four lanes rotate the
four samples of a beat in one cycle. The averager packs two averaged samples
a cycle into buffer A. The replica writes buffer B, one word a cycle. The
engine reads and writes all three buffers through their ports and reads
twiddles from the table memory. The accumulation reads the lags from buffer
C and updates the lag memory, and in the final pass it feeds the peak unit.

A read requested in cycle *t* returns in cycle *t* + 3. The port registers
the request at the end of cycle *t*, the SRAM is clocked at the end of
*t* + 1, and its data is registered at the end of *t* + 2 before any logic
uses it. The 128-bit paths between the buffer channels and the engine
therefore have a full cycle of their own in each direction. The engine
latency *L*, from a read request to the write request of its result, is 8
cycles in the RTL.


3 Block Schedule
================

3.1 Phases
----------

The buffers have fixed roles. A (``u_wb0``) holds the input, B (``u_wb1``)
the replica and C (``u_wb2``) the product and the lags. The phases of one
block are listed below with their cycle counts for two butterflies and
averaging 5. A transform runs ten stages, and each stage ping-pongs between
two buffers. The engine latency *L* is 8 cycles.

===== ======================================================= ================== ============
Phase Work                                                    Cycles             At *L* = 8
===== ======================================================= ================== ============
1     Capture into A, replica into B, accumulation of the     1,280 + 4          1,284
      previous block from C
2     Forward transform of the replica, B to C to B ... to B  10 x 256           2,560
3     Forward transform of the input, A to C to A ... to A    10 x 256 + *L* + 1 2,569
4     Product A x conj(B) into C                              512 + *L* + 1      521
5     Inverse transform, C to A to C ... to C                 10 x 256 + *L* + 1 2,569
Sum   Block                                                   9,479 + 3 *L*      9,503
===== ======================================================= ================== ============

Each stage issues 256 slots, one a cycle, and the next stage issues its
first slot in the cycle after the last one. The stage that follows needs the
words of the stage before it, and its reads would meet the last *L* writes of
that stage on the same two single-port macros. Its first eight slots are
therefore the ones whose words the last eight slots of the stage before it
write, and they take those words from the engine's pipeline instead of the
buffer (Section 4.3). Only the last stage of a pass drains.

Phase 3 starts in the cycle in which phase 2 issues its last read, because
the input transform reads A and writes C while the replica transform's last
stage reads C and writes B. Its first write to C comes *L* + 1 cycles after
phase 2's last read of C. The product and the inverse transform read what
the pass before them wrote. Each of them starts in the cycle in which the
last write of the pass before it is on the bus, when that pass reports
done, and its first read follows one cycle later. A write is on the bus
in the cycle after its request. The next block's phase 1, and its first read
of C, start no earlier than the cycle in which the inverse transform's last
write is on the bus, because that stage's tail writes lags 0 to 7, the first
that the accumulation reads. Phase 1 ends four cycles after the last beat of the block is
taken, which is the depth of the rotation, averaging and write pipeline.
Phase 2 cannot start before the accumulation has released C.

The length of phase 1 of a block after block 0 depends on the averaging
factor *N*, as listed below. At *N* = 1 each beat spends two cycles in the
middle stage, because capture writes two samples a cycle. The accumulation
takes two cycles a lag on the single-port lag memory, so it sets the length
of phase 1 below *N* = 5, at its 1,024 cycles and 5 of hand-over. At *N* = 5
the capture sets it, at 1,280 cycles and the 4 of its pipeline.

===== ====== ============= =========== ============== =================
*N*   Beats  Capture       Replica     Accumulation   Phase 1
===== ====== ============= =========== ============== =================
1     256    512           512         1,024          1,029
2     512    512           512         1,024          1,029
3     768    768           512         1,024          1,029
4     1,024  1,024         512         1,024          1,029
5     1,280  1,280         512         1,024          1,284
===== ====== ============= =========== ============== =================

The figures assume that the stream delivers one beat a cycle. After the last
block, a final accumulation pass of 1,024 cycles feeds the peak unit.

Block 0 has no accumulation. Its count starts in cycle *t* + 6, where byte 5
of the START write is on ``w_ring_data`` in cycle *t*, so it includes the
wait for the first marked beat. With that beat transferred at the west side
in cycle *u* and the stream at full rate, phase 1 of block 0 takes
*u* - *t* + 256 *N* cycles (*u* - *t* + 512 at *N* = 1). It takes at least
the 529 cycles of the B1C replica, or for B3I 515 cycles plus the start chip,
because the B3I replica first steps the code registers from chip 0 to the
start chip, one chip a cycle (Section 5.4).

3.2 Block and transform budget
------------------------------

The specification's sizing allows 11,000 cycles a block at averaging 5, of
which 7,700 are spent in transforms. The block figure is a locked sign-off
goal. The three transforms are phases 2, 3 and 5, and the product pass of
phase 4 is counted beside them. The figures of the RTL are given below,
computed from the pass lengths and measured by the testbench's workload run,
three blocks at *N* = 5 (run record "Transform time", Section 3).

======================================= ======================= ========== ========== ========
Figure                                  Formula                 At *L* = 8 Measured   Limit
======================================= ======================= ========== ========== ========
Block at *N* = 5 (BLOCK_CYCLES)         Phase 1 + phases 2 to 5 9,503      9,503      11,000
Three transforms (TRANSFORM_CYCLES)     7,682 + 2 *L*           7,698      7,698      7,700
Product pass (PRODUCT_CYCLES)           513 + *L*               521        521        n/a
======================================= ======================= ========== ========== ========

The block goal is met with 1,497 cycles (13.6%) to spare, and the transform
figure with 2 cycles. Ten stages of 256 slots take 2,560 cycles in each
transform, so 7,680 cycles is the floor for three. The two drains that
remain, of phase 3 and of phase 5, and one cycle of hand-over after each
make up the rest. Each cycle added to *L* adds two cycles to the figure,
so *L* must not grow beyond 8.

The engine can be built with one butterfly or two. Both sizes were
synthesized and placed at the slow corner from the RTL of commit 99a2e22,
before the stages were linked, and the figures are compared below. The cell
counts come from the runs synth-first and place-first (run records "First
synthesis of the full macro", Section 2, and "First floorplan and placement
of the full macro", Section 2). The cycle counts are those of the current
RTL, in which one butterfly still drains every stage.

================================== =================== ===================
Figure                             ``BUTTERFLIES`` = 1 ``BUTTERFLIES`` = 2
================================== =================== ===================
Replica transform (phase 2)        10 x 512 + 9 *L*    10 x 256
Input or inverse pass, cycles      10 (512 + *L*) + 1  10 x 256 + *L* + 1
Product pass, cycles               1,024 + *L* + 1     512 + *L* + 1
Block at *N* = 5, cycles           17,911              9,503
Cells after synthesis              29,325              35,605
Cells after legal placement        34,157              40,820
Die (um)                           1,262.40 x 1,893.78 1,296.00 x 1,946.70
================================== =================== ===================

One butterfly places nearest to the estimate of 33,000 cells (3.5% over),
but a block then takes 17,911 cycles and misses the 11,000-cycle goal by 63%.
Two butterflies meet the goal and are well under the sign-off ceiling of
66,000 cells, so the macro is built with ``BUTTERFLIES`` = 2. The linked
stages add registers for the forwarded words, and the two-butterfly macro
synthesizes to 37,408 cells and places at 41,673 (run transform a3b). The
outline is fixed as frozen with the RTL (Section 7), and release 3.0
starts in it at 56.65% utilization with its spare cells.
The routed cell count is given with its breakdown in Section 7.1. The
one-butterfly block figure is computed from its pass
lengths and has not been measured by the testbench.

3.3 Restart points
------------------

Each block after the first starts at input sample 512 *N* of the block before
it. The Doppler NCO saves its phase at that sample and restarts the next
block from it. The code NCO continues from the state that it reached after
the block's 512 replica samples, which is the same code position because a
block's replica covers exactly its first 512 averaged samples.


4 Memories
==========

4.1 SRAMs
---------

The eight SRAMs are listed below. All are single-port, and read data is
registered in the cycle in which it leaves the macro.

================================ ===================================== ========================================== ================================
Instance                         Macro                                 Contents                                   Users
================================ ===================================== ========================================== ================================
``u_lt``                         RM_IHPSG13_1P_512x64_c2_bm_bist       Legendre sequence and twiddles             Ring (boot), replica, engine
``u_wb0_lo``, ``u_wb0_hi``       RM_IHPSG13_1P_256x64_c2_bm_bist       Buffer A                                   Capture, engine
``u_wb1_lo``, ``u_wb1_hi``       RM_IHPSG13_1P_256x64_c2_bm_bist       Buffer B                                   Replica, engine
``u_wb2_lo``, ``u_wb2_hi``       RM_IHPSG13_1P_256x64_c2_bm_bist       Buffer C                                   Engine, accumulation
``u_acc``                        RM_IHPSG13_1P_512x64_c2_bm_bist       Coherent and non-coherent sums per lag     Accumulation
================================ ===================================== ========================================== ================================

The table memory's users never meet. The ring writes it only while no
search runs, the replica reads it in phase 1 and the engine in phases 2, 3
and 5. The port still gives the ring priority, then the replica, then the
engine.

4.2 Work-buffer layout
----------------------

A buffer holds 1,024 points of 32 bits (I in bits [15:0], Q in bits [31:16])
in 512 words of 64 bits spread over two macros. The mapping below places every
pair of words that one cycle touches in different macros.

=========================== ===============================================
Quantity                    Value
=========================== ===============================================
Word of point *p*           *w* = *p* mod 512
Half of the word            low (bits [31:0]) for *p* < 512, high otherwise
Macro of word *w*           *w*\ [0] XOR *w*\ [8] (0 ``_lo``, 1 ``_hi``)
Row of word *w*             *w*\ [8:1]
=========================== ===============================================

4.3 Access patterns
-------------------

In slot *i* (0 to 255) of a stage the two butterflies are *i* and
*i* + 256. Each reads one whole word and writes one half of two words. The
patterns are listed below, and the order in which a stage issues its slots
follows from them. Words *i* and *i* + 256 differ in bit 8, and words
2\ *i* and 2\ *i* + 1 differ in bit 0, so each slot reads one word from each
macro of the source buffer and writes one word to each macro of the
destination.

======================== ============================== ==============================================
Access                   Reads in slot *i*              Writes in slot *i*
======================== ============================== ==============================================
Forward stage            Words *i* and *i* + 256        Word 2\ *i* (both *x'*) and 2\ *i* + 1 (both *y'*)
Inverse stage            Words 2\ *i* and 2\ *i* + 1    Word *i* (butterfly *i*) and *i* + 256
                                                        (butterfly *i* + 256)
Product, slot *k*        Word *k* of A and of B         Word *k* of C
Capture, cycle *k*       n/a                            Points 2\ *k* and 2\ *k* + 1, half-word masks
Replica, cycle *n*       n/a                            Word *n*, point *n* low, zero high
Accumulation, lag *m*    Word *m* of C and of ``u_acc`` Word *m* of ``u_acc``, next cycle
======================== ============================== ==============================================

In a forward stage butterfly *j* reads points *j* and *j* + 512 (both halves
of word *j*) and writes *x'* to point 2\ *j* and *y'* to point 2\ *j* + 1. An
inverse stage is the mirror. Butterfly *j* reads points 2\ *j* and
2\ *j* + 1, butterfly *i* taking the low halves and *i* + 256 the high halves,
and writes points *j* and *j* + 512.

A forward slot *m* writes words 2\ *m* and 2\ *m* + 1, and slot *m* + 128
writes words 2\ *m* + 256 and 2\ *m* + 257, which are all the words that
slots 2\ *m* and 2\ *m* + 1 of the next stage read. An inverse stage is the
mirror, with slots 2\ *k* and 2\ *k* + 1 feeding slots *k* and *k* + 128.
With two butterflies each stage therefore ends with four such pairs, its
tail, and the next stage starts with the eight slots that they feed, its
head. A stage's head and tail must not share slots, so the two sets
alternate with the stage parity. The order of each stage is listed below by
place *c*, the count of slots issued (0 to 255).

========================= ================================ ================================
Places                    Even stage (0, 2 ... 8)          Odd stage (1, 3 ... 9)
========================= ================================ ================================
Forward head, *c* < 8     248 + *c*                        *c*
Forward tail, *c* >= 248  *c*\ [2:1] + 128 *c*\ [0]        124 + *c*\ [2:1] + 128 *c*\ [0]
Inverse head, *c* < 8     *c*\ [2:1] + 128 *c*\ [0]        124 + *c*\ [2:1] + 128 *c*\ [0]
Inverse tail, *c* >= 248  *c*                              *c* - 248
Body, 8 <= *c* < 248      *c* - 4 below 132, else *c*      *c* below 124, else *c* + 4
========================= ================================ ================================

Each of the 256 slots of a stage is issued once. A slot's own accesses hit
the two macros of one buffer, so no order of the slots within a stage adds
a conflict. The head of every stage but the first reads nothing. Its slot at
place 2\ *j* + *y* (*y* = 0 or 1) takes word *y* of the results of tail places
248 + 2\ *j* and 249 + 2\ *j*. Word 0 holds both *x'* of a forward slot, or
the low butterfly's results of an inverse slot, and word 1 the rest. A tail
slot's results leave the butterflies 3 to 5 cycles before a head slot needs
them, so the engine keeps them in three 128-bit registers and one 64-bit
register behind its write data register. The tail's writes still go to the
buffer, and no read meets them there. With one butterfly the order is the
same, but every stage drains before the next one reads, and the head reads
the buffer.

The schedule holds for an engine latency *L* of exactly 8. The head and the
tail are *L* slots long, and a head slot uses its forwarded words three
cycles after it issues, when its read data would have returned. A longer
latency makes the tail's last write meet the next stage's first body read,
and a shorter one leaves a head word older than the registers keep. A
STOP, a framing error or a reset drops every slot that the engine has
issued and not yet written (Aveiro-ACQ Interface, Section 6.3), and the next
search starts at stage 0 with the buffers, which it writes whole before it
reads them, so no stale forwarded word or half-written buffer reaches it.

The address-map script (``scripts/check_addrmap.py``) checks the points and
twiddle of every butterfly in every stage of both transforms, in the order
above, against a textbook radix-2 transform. It then lays out the stages of
one block and checks them for two accesses to one macro in one cycle, for a
read of a point before it is written, and for each head slot's forwarded
words against the words that its butterflies need. It was seen to fail on
six broken maps and orders. It does not model the forwarding registers
themselves, the hand-over from one block's inverse transform to the next
block's phase 1, the hand-over cycles of Section 3.1, which put its pass
figures one cycle under the measured 7,698 and 521, or a STOP, error or
reset. The one-butterfly build's slots read and write both words in one
cycle each there, not butterfly by butterfly.

4.4 Table memory
----------------

``u_lt`` is loaded once after power-up over the ring and holds the words
below.

=========== ===================================================================
Words       Content
=========== ===================================================================
0 to 160    Legendre sequence, bit *k* of *L* in word *k* >> 6, bit *k* & 63
161 to 255  Not read
256 to 511  Twiddle *e* = word - 256: [15:0] *w*\ :sub:`r`, [31:16] *w*\ :sub:`i`,
            [63:32] zero
=========== ===================================================================

The twiddle entries are quarter-wave, Q1.15::

    wr(e) = min(round(32768 cos(2 pi e / 1024)), 32767)
    wi(e) = round(-32768 sin(2 pi e / 1024))            e = 0 .. 255

Rounding is to nearest. Q1.15 has no +1.0, so W\ :sup:`0` is stored as
(32767, 0) and always multiplied, with no bypass. Exponents 256 to 511 use
W\ :sup:`e+256` = -j W\ :sup:`e`, that is (*w*\ :sub:`i`, -*w*\ :sub:`r`) of
entry *e*, so one entry serves both butterflies of a cycle.

4.5 Lag memory
--------------

Word *m* of ``u_acc`` belongs to lag *m* and holds coherent I in bits
[19:0], coherent Q in [39:20] and the non-coherent sum in [63:40]. The
accumulation reads one lag and writes it back every two cycles. It writes
instead of adding in the first block of a dump and the first dump of a search,
so the memory needs no clearing and its power-up contents never reach a
result.

A lag passes five pipeline stages after its read is issued, and its write
request to ``u_acc`` is registered at the end of stage 5. A clamp of a
coherent sum is detected in stage 3 and carried with the lag through stages
4 and 5. In the last block of a dump, the only pass that writes the
non-coherent field, the carry out of stage 5's 25-bit sum marks a clamp of
the non-coherent sum. Either clamp gives a one-cycle pulse that sets
STATUS.SATURATED (Aveiro-ACQ Interface, Section 5.3). The pulse is registered
at the same edge as the write request and is cleared with it by reset and by
a STOP or framing error. From release 2.1 a second pulse, registered and
cleared in the same way, follows the carry alone and sets
STATUS.POWER_SATURATED, so the two flags take their clamps at the same
edges.


5 Arithmetic
============

The reference model is bit-exact to the rules below.

5.1 Rounding and saturation
---------------------------

Round half up adds half an LSB of the result and then shifts right
arithmetically (floor). sat16 and sat20 clamp to the signed range of 16 and 20
bits. sat24 and sat32 clamp to the unsigned range of 24 and 32 bits.

5.2 Doppler wipe-off and averaging
----------------------------------

Input sample *n* of the search (sample 0 being sample 0 of the first marked
beat) is rotated by the phase::

    phase(n) = DOPPLER_PHASE + n * DOPPLER_STEP   (mod 2^32)
    i        = phase(n)[31:26]
    S[i]     = round(127 sin(2 pi i / 64))         (ties away from zero)
    C[i]     = S[(i + 16) mod 64]
    I'       = I C + Q S
    Q'       = Q C - I S

The rotation removes e\ :sup:`+j phase` and is exact in 13 bits. Averaged
sample *m* of a block is the exact sum of rotated samples *mN* to
*mN* + *N* - 1 of the block, with no division, in 16 bits (at most 10,160 in
magnitude). Block *b* starts at input sample 512 *N b*, so the phase of each
sample follows from the same formula, and the NCO restarts each block from
the phase saved at input sample 512 *N* of the block before. Averaged sample
*m* (0 to 1,023) becomes point *m* of buffer A.

5.3 Code NCO
------------

The code state is a chip index (0 to 10,229), a half-chip (B1C only) and a
32-bit fraction *f*. Replica sample *n* (0 to 511) of a block uses the
current state, and then *f* = *f* + CODE_STEP. A carry out of *f* toggles the
half-chip for B1C, and the chip advances when the half-chip goes from 1 to 0.
For B3I a carry advances the chip. The chip wraps from 10,229 to 0. A search
starts from chip CODE_PHASE[13:0] modulo 10,230, half-chip CODE_PHASE[14]
(B1C only) and *f* = 0, and each block continues from the state after the
512 samples of the block before.

5.4 Code generators
-------------------

The B1C pilot primary code is built as in "Area-Efficient On-the-Fly Code
Generator for BDS B1C Receivers", Section II (equations 3 to 5) and Section
III (equation 6). The Legendre sequence *L* of length 10,243 has *L*\ (0) = 0,
1 at the quadratic residues modulo 10,243 and 0 elsewhere. With phase
difference *w* and truncation point *p* (register B1C_CODE), chip *n* is::

    c(n) = L((n + p - 1) mod 10243) XOR L((n + w + p - 1) mod 10243)
                                                        n = 0 .. 10229

The register values *w* and *p* are taken modulo 10,243, so every value gives
a defined code. For the primary codes the same document gives *w* from 1 to
5,121 and *p* from 1 to 10,243 (Section II). The replica keeps two read
pointers into the stored sequence. Each moves by one position in one cycle
with its wrap modulo 10,243, and both return to their start values when *n*
wraps at 10,230. The BOC(1,1) subcarrier is +1 in half-chip 0 and -1 in
half-chip 1.

The B3I code is the XOR of two 13-stage registers, as given in "BeiDou
Navigation Satellite System Signal In Space Interface Control Document, Open
Service Signal B3I", section Ranging Code Characteristics. The polynomials,
the G1 start state and reset, and the G2 start states of PRN 1, 2 and 30 are
typed from that section into the reference model's tests and a unit
testbench of the replica, and both the model and the RTL match them over a
full period (run record "B3I Code Against the Interface Control Document").
Both registers are of maximal length (period 8,191).

==== ======================================================= =================
Reg  Polynomial                                              Start state
==== ======================================================= =================
G1   1 + x + x\ :sup:`3` + x\ :sup:`4` + x\ :sup:`13`        1111111111111
G2   1 + x + x\ :sup:`5` + x\ :sup:`6` + x\ :sup:`7` +        B3I_CODE[12:0]
     x\ :sup:`9` + x\ :sup:`10` + x\ :sup:`12` +
     x\ :sup:`13`
==== ======================================================= =================

Stage *k* (1 to 13) of a register is bit 13 - *k* of its state, so a start
state written stage 1 first reads as a binary number (B3I_CODE[12] is stage 1
and B3I_CODE[0] is stage 13). Each chip the output is stage 13, the feedback
is the XOR of the stages named by the terms x\ :sup:`k` (*k* at least 1), and
every stage moves up by one with the feedback entering stage 1. Chip *n* uses
the outputs before the *n*-th shift. G1 returns to its start state for chip
8,190, and both registers return to theirs for chip 0 after chip 10,229. A
chip value of 0 gives +1 and 1 gives -1. A G2 start state of zero, which is
the reset value of B3I_CODE, keeps G2 at zero, so the code is G1 alone. At
the start of a search the replica steps both registers from their start
states to the start chip, one chip a cycle, before block 0's replica. This
takes up to 10,229 cycles (Section 3.1).


5.5 Replica
-----------

Replica point *n* (0 to 511) has I = 16384 (1 - 2 *c*) *s* and Q = 0, where
*s* is the subcarrier for B1C and 1 for B3I. Points 512 to 1,023 are zero.
The amplitude of 2\ :sup:`14` comes from the level budget (Section 6).

5.6 Forward transform
---------------------

The forward transform runs ten constant-geometry DIF stages *s* = 0 to 9,
natural order in and bit-reversed order out. Butterfly *j* (0 to 511) of a
stage reads points *a* = *j* and *b* = *j* + 512 and computes, per component::

    e     = (j >> s) << s
    sum   = a + b,  diff = a - b                      (17 bits)
    x'    = (sum + 1) >> 1
    y'.re = sat16((diff.re wr - diff.im wi + 2^15) >> 16)
    y'.im = sat16((diff.re wi + diff.im wr + 2^15) >> 16)

with (*w*\ :sub:`r`, *w*\ :sub:`i`) = W\ :sup:`e`. In stage 9 every butterfly
gets *e* = 0, so both butterflies of a cycle use W\ :sup:`0` and not
-j W\ :sup:`0`.

5.7 Product
-----------

Point *k* of C is computed from points *k* of A and B as::

    re = A.re B.re + A.im B.im
    im = A.im B.re - A.re B.im
    C  = sat16((re + 1) >> 1),  sat16((im + 1) >> 1)

The product shift of 1 comes from the level budget (Section 6).

5.8 Inverse transform and lags
------------------------------

The inverse runs ten constant-geometry DIT stages *t* = 0 to 9, bit-reversed
order in and natural order out. Butterfly *j* reads points *a* = 2\ *j* and
*b* = 2\ *j* + 1 and writes points *j* and *j* + 512::

    e     = (j >> (9 - t)) << (9 - t)
    prod  = b (wr - j wi)                              (full precision)
    x'    = sat16((a 2^15 + prod + 2^15) >> 16)
    y'    = sat16((a 2^15 - prod + 2^15) >> 16)

In stage 0 every butterfly uses W\ :sup:`0`. Lag *m* (0 to 511) is point *m*
of C after the inverse, I in bits [15:0] and Q in [31:16]. The gain is
2\ :sup:`-10` in each transform and 2\ :sup:`-1` in the product, so that to
first order a lag is the correlation sum over the block's 512 replica samples
divided by 128. The accumulation of the lags and the peak rules are given in
the Aveiro-ACQ Interface, Section 6.4.


6 Level Budget
==============

The product shift (1) and the replica amplitude (2\ :sup:`14`) are chosen so
that noise never saturates the product, the lags keep several bits of noise
above their LSB, and correlation peaks use the 20-bit coherent range. The
derivation starts from input noise of 2.5 LSB rms per component at 4 bits, the
level that the receiver's gain control is assumed to hold. The levels are
listed below as rms per component unless noted.

================================ ============================ ============= ============= ==================
Point                            Rule                         *N* = 1       *N* = 5       Range
================================ ============================ ============= ============= ==================
Input sample                     given                        2.5           2.5           -8 to 7
Rotated sample                   x 127                        318           318           ±2,032
Averaged sample, σ\ :sub:`x`     x √\ *N*                     318           710           ±10,160
Input spectrum *A*               σ\ :sub:`x` / 32             9.9           22.2          ±32,767
Replica spectrum *B*, magnitude  2\ :sup:`14` √512 / 1024     362           362           at most 8,192
Product *C*                      *A* x 181                    1,795         4,018         ±32,767
Lag *y*                          σ\ :sub:`x` / √32            56            125           ±32,767
Coherent sum, *K* blocks         *y* √\ *K*                   56 √\ *K*     125 √\ *K*    ±524,287
Top 12 bits                      / 256                        0.22 √\ *K*   0.49 √\ *K*   -2,048 to 2,047
================================ ============================ ============= ============= ==================

The rules behind the table are these. The rotation multiplies by the table
magnitude of 127. Averaging adds *N* independent samples. A forward
transform with its 2\ :sup:`-10` gain divides white noise by √1024 = 32 and
cannot overflow, because each stage halves. The replica's 512 samples of
±2\ :sup:`14` give spectrum magnitudes of 362 rms, and at most 8,192 at a
bin where every chip agrees. Halved, the product has 181 times the input
spectrum's level per component, and its real and imaginary parts are close
to Laplace-distributed. The 16-bit limit lies 8.2 standard deviations out at
*N* = 5 and 18 at *N* = 1. At *N* = 5 a Laplace tail gives
e\ :sup:`-8.2·√2` ≈ 10\ :sup:`-5` per component, about one saturated
component in 50 blocks, each of which typically moves every lag by a few LSB. A
product shift of 0 would put the limit at 4.1 standard deviations and clip
several components in every block. A replica at 2\ :sup:`15` would do the
same.

The whole chain scales a lag to the correlation sum over 512 samples divided
by 128, so noise comes out at σ\ :sub:`x` √512 / 128 and a signal of complex
amplitude *a* (input LSB) at 4 x 127 *N a* = 508 *N a*. The rounding of the
input transform adds about 0.4 LSB per component against 9.9 to 22.2 LSB of
noise, and so about 2.3 LSB at a lag, which costs less than 0.01 dB. A signal
20 dB below the noise per sample (*a* = 0.35) gives a lag peak of 180 at
*N* = 1 and 900 at *N* = 5.

The coherent sum grows by √\ *K* in noise and by *K* in signal. At *K* = 255
and *N* = 5 the noise is about 2,000 against the 20-bit limit of 524,287, so
noise never saturates it. A signal saturates it only when 508 *N a K*
exceeds 524,287, for example *a* = 1 LSB with *K* above 206 at *N* = 5.

The non-coherent stage keeps bits [19:8] of each coherent sum, so its LSB is
256. With one coherent block the noise there is only 0.22 LSB (*N* = 1) to
0.49 LSB (*N* = 5) and the truncated values are mostly 0 and -1. The noise
reaches 1 LSB of the 12-bit value at *K* = 4 for *N* = 5 and *K* = 21 for
*N* = 1, so searches for weak signals should use at least that many coherent
blocks. This follows from the specification's 12-bit truncation and is a
known weakness. A single square sum is at most 2 x 2048\ :sup:`2` =
2\ :sup:`23`, so it always fits the 24-bit non-coherent sum. Noise alone
adds up to about 31,000 after 255 dumps at *K* = 255, far from 2\ :sup:`24`.
Strong signals saturate the non-coherent sum at their peak lags, which then
compare equal and report the lowest lag. The window sum of 512 such values
can reach 2\ :sup:`33` and saturates at 2\ :sup:`32` - 1. With many blocks
per dump (COHERENT) the coherent sum clamps at 20 bits as well, as shown
above. Software that reads PEAK1 cannot tell either result from a clean one,
so a clamp of either sum sets STATUS.SATURATED (Aveiro-ACQ Interface,
Section 5.3). The two clamps call for different searches: a clamped
coherent sum for fewer blocks per dump, a clamped non-coherent sum for fewer
dumps. From release 2.1 a clamp of the non-coherent sum therefore also sets
STATUS.POWER_SATURATED.

The figures above agree with those of the Reference Model, Section 3, which
derives them with the quantization of the 4-bit input included (2.52 LSB) and
measures them in the model's level-budget test, a B1C search of 16 coherent
blocks with a signal 20 dB below the noise. The comparison is given below.
The test holds the measured lag noise and signal within 15% of the derived
values, and it passes.

=============================== ================ ================ ================
Quantity, *N* = 1 / *N* = 5     This section     Reference model  Measured
=============================== ================ ================ ================
Averaged noise per component    318 / 710        320 / 716        n/a
Lag noise per block             56 / 125         57 / 126         56 / 133
Lag signal per block            180 / 900        180 / 899        167 / 913
Product per component           1,795 / 4,018    1,800 / 4,050    n/a
Coherent peak, 16 blocks        2,880 / 14,400   2,880 / 14,400   2,669 / 14,606
Clipped in 16 blocks            about 0 / 0.3    n/a              0 / 1
=============================== ================ ================ ================

The clipped figure counts product components. Strong signals do clip the
product. The same document gives a noiseless full-scale B3I signal at
*N* = 5, which clips about 440 of the 2,048 product components of a block and
yields lags of about 12,600 per component instead of 17,800. The peak still stands on the right lag, and the testbench's
``saturate`` run relies on that case.


7 Floorplan
===========

7.1 Core size
-------------

The outline is fixed at 1,296.00 x 1,946.70 um, with the die's lower left
corner at the origin. It was sized at RTL freeze as a rectangle 1.5 times as
tall as wide at 56% starting utilization, counted as standard-cell and
macro area over the core area, from the synthesized areas below (run
synth-first b2). Later changes fit inside it.

=========================================== ================
Item                                        Area (um2)
=========================================== ================
Six 256x64 macros, 784.48 x 118.78 um each  559,083
Two 512x64 macros, 784.48 x 191.34 um each  300,205
Standard cells, 35,605 after synthesis      522,913
Total                                       1,382,201
Core at 56%                                 2,468,216
=========================================== ================

The starting utilization counts the synthesized netlist's cells at their
synthesized size, tie cells included, the eight SRAMs and the 1,800 spare
cells of Section 7.5 with their tie cells. Flops count before their swap to
scan flops, and no tap or fill cells are placed at the start. The project
floorplan check holds this figure to 56% within one percentage point either
way, because the spare cells add 0.8 point to the 56% of the freeze and the
cell budget of Section 9 lets the count move by 1%, or 0.2 point. The check
of the release run gives 56.65% for release 3.1, whose placement is release
3.0's, and 59.81% with the flops counted as the scan flops that are placed.

The core keeps a margin of 7.68 um on the west and east and 7.56 um on the
north and south, in whole sites and rows. The table below gives the outline
against the plan and the utilization that it now holds. Every release since
1.1 keeps the same outline, SRAM column and pins. Release 3.0 is built again
from its RTL, with its spare cells (Section 7.5). Its LEF gives the pins at
the positions of the Aveiro-ACQ Integration Notes, Sections 1.2 and 1.3, as
read at the ends of each bus and at each single pin, and was not compared
whole with release 2.0's, whose build was not at hand.

=============================== =================== =================== ===================
Figure                          Planned             closure-first       Release 3.0
=============================== =================== =================== ===================
Die (um)                        1,296.00 x 1,946.70 1,296.00 x 1,946.70 1,296.00 x 1,946.70
Die area (um2)                  at most 2,523,000   2,522,923           2,522,923
Die height over width           1.5                 1.502               1.502
Core (um)                       1,280.64 x 1,931.58 1,280.64 x 1,931.58 1,280.64 x 1,931.58
Utilization at the start        56% at freeze       57.4%               56.65% with the
                                                                        spares
Logic column width (um)         486.2               486.2               486.2
=============================== =================== =================== ===================

The registers of the linked transform stages (Section 4.3) raised the
starting utilization from 55.9% to 57.4%. The clock gates of synthesis,
which take the place of the enable multiplexers, brought it to 55.8% in
release 1.1 (floorplan check of its clean-checkout run). Release 3.0, with
the saturation flags and its 1,800 spare cells, starts at 56.65%, and
release 3.1, its layout with the repair on extracted wires done again,
starts from the same placement.

The planned size is the measured count of the routed macro. Release 3.1
places 42,249 standard cells without fill cells and SRAMs: 40,449 cells
other than spares, 0.6% under release 1.3's 40,707 and 23% over the
requirements' estimate of about 33,000, and 1,800 spare cells. The table
below gives the count by origin after synthesis, legal placement, the clock
tree and the final layout, as ``make cell-breakdown`` prints it from a
build's netlist and stage DEFs, with release 2.0's final count beside it.
Cells are classed by the instance names and masters that the flow gives
them, and by their nets for the scan enable and clock trees. The figures
are those of the build folder of release 3.1's release run, with
``BUTTERFLIES`` = 2.

============================  =========  =========  ==========  ======  ===========
Origin                        Synthesis  Placement  Clock tree  Final   Release 2.0
============================  =========  =========  ==========  ======  ===========
Logic from synthesis          31,942     31,552     31,552      31,552  31,546
Logic remapped by repair      0          0          0           0       0
Tie cells                     10         1,109      1,109       1,109   1,120
Scan output buffers           0          8          8           8       8
Scan enable tree              0          996        916         923     917
Port buffers                  0          0          107         107     107
Repair buffers and inverters  0          2,923      2,985       3,278   3,509
Clock trunk                   0          0          4           4       4
Clock tree                    0          0          1,020       1,020   1,032
Clock gate copies             0          0          48          48      64
Hold delay cells              0          0          1,894       2,316   2,370
Hold buffers                  0          5          5           83      95
Antenna diodes                0          0          0           1       2
Spare cells                   0          1,800      1,800       1,800   1,800
Standard cells placed         31,952     38,393     41,448      42,249  42,574
Placed without spare cells    31,952     36,593     39,648      40,449  40,774
============================  =========  =========  ==========  ======  ===========

Synthesis of release 3.1 gives 31,952 cells, among them 363 clock gates
(358 that synthesis puts in for register enables shared by eight bits or
more, at most eight registers a gate, and the five of the RTL) and 5,395
flops, two more than release 2.0 for STATUS[7]. The layout removes 400
cells of synthesis, mostly buffers that repair replaces. The largest
additions are the 3,278 buffers and inverters of repair, the 2,399 hold
cells, of which 1,967 sit in front of SRAM pins (Section 7.2), the 1,109
tie cells, each shared by at most eight nearby pins, the 1,072 cells of the
clock trunk and tree with the clock gate copies, the 923 cells of the scan
enable tree and the 1,800 spares. The flops become scan flops in place and
add no cells. Against release 2.0's final layout, repair adds 231 fewer
buffers and inverters and the layout holds 66 fewer hold cells.

In release 2.0, four changes of the flow, each measured on working builds
between one step and the next, kept the cells other than spares within 1%
of release 1.3. Setup repair on the global routes only on a miss took 572
cells off, and on the clock tree 111. The SRAM clock branch 0.20 ns early
(Section 8.2) cut the hold cells before SRAM pins from 2,853 to 1,901, and
the chains taken again leaf by leaf after the tree (Section 8.5) took 641
cells off, most of them hold cells on scan paths.

7.2 SRAM column and channels
----------------------------

The SRAMs are 784.48 um wide, so they form one column flush with the east
edge of the core. That leaves a logic column of 1,280.64 - 784.48 - 10 =
486.2 um along the west edge, the 10 um being the halo. The SRAM pins lie on
one long edge, so the macros face in pairs across pin channels, as listed
below from north to south with the heights of the run place-first b2.

===== ================================= ================================= ========= ========
Order Macros (orientation)              Channel between them              Least     Built
===== ================================= ================================= ========= ========
1     ``u_acc`` R0, ``u_lt`` MX         Channel A                         130 um    216.9 um
2     ``u_wb0_hi`` R0, ``u_wb0_lo`` MX  Channel W0 (buffer A port)        60 um     146.9 um
3     Feedthrough band, full width      Sample and ring stages, pins      60 um     158.5 um
4     ``u_wb1_hi`` R0, ``u_wb1_lo`` MX  Channel W1 (buffer B port)        60 um     146.9 um
5     ``u_wb2_hi`` R0, ``u_wb2_lo`` MX  Channel W2 (buffer C port)        60 um     146.9 um
===== ================================= ================================= ========= ========

Macros of different pairs abut back to back with a 10 um halo, between
``u_lt`` and ``u_wb0_hi`` and between ``u_wb1_lo`` and ``u_wb2_hi``. The
column takes 2 x 191.34 + 6 x 118.78 = 1,095.36 um of macro height, 370 um
of least gap height and 20 um of halos, 1,485.36 um in all. The remaining
446.22 um of the 1,931.58 um core are shared by the five gaps in whole rows
of 3.78 um, 86.94 um each, and the band also takes the 11.52 um that the
rounding leaves.

A pin channel holds only what faces its SRAMs: the read data, write data,
mask and address registers, their hold delay cells and the BIST tie cells,
and from release 2.0 its spare groups (Section 7.5).
The SRAMs need about 1.05 ns of hold on data and mask pins and about 0.9 ns on
address pins at the slow corner (0.5 to 1.2 ns and 0.3 to 1.4 ns across the
Liberty model's slew range), so every such pin gets delay cells next to its
register. A 60 um channel offers 47,000 um2 for the 2 x 203 registers of one
buffer and their delay cells. At 60 um with the accumulation and the peak unit
inside, channel A would have to fit about 57,900 um2 of registers, logic, hold
padding and ties into 47,000 um2. The accumulation and the peak unit
therefore sit at the mouth of channel A, and the channel has a least height
of 130 um (102,000 um2). As built it is 216.9 um high.

7.3 Logic and pins
------------------

The FFT engine, its multipliers and the buffer multiplexers sit in the logic
column between the mouths of W0, W1 and W2, which keeps every 128-bit buffer
path short. Accumulation and the peak unit sit at the mouth of channel A, and
the replica and control near it. The wipe-off and the ring decode sit beside
the west pins. In the feedthrough band the stage-1 registers sit at the west
pins, the stage-2 registers mid-width and the stage-3 registers at the east
pins, so each stage crosses about 650 um in a cycle.

Each west and east edge carries 44 pins (43 forward and one ready) on
Metal3, centred in the feedthrough band at matching heights. The 21 south
pins lie under the logic column on Metal2 and Metal4. The pin order and
positions are given in the Aveiro-ACQ Interface, Section 1.2.

7.4 Power grid
--------------

Routing uses Metal1 to TopMetal1, and TopMetal2 is left to the chip's grid
over the array. The grid has Metal1 rails along the rows and TopMetal1
straps of 3.0 um at a 60 um pitch over the whole macro, joined to the rails
by via stacks. The straps are the macro's ``VDD`` and ``VSS`` pins, where
the chip's TopMetal2 grid lands. Over the SRAMs, Metal5 straps of 2.0 um at
a 20 um pitch cross and connect the macros' Metal4 ``VDD!``, ``VDDARRAY!``
and ``VSS!`` pins and join the TopMetal1 straps. The static IR-drop limit of
3% per rail is shared as 2.0% in ``acq`` and 1.0% in ``acq_quad``, because
the drops of the two levels add. The drops measured so far are given in
Section 9.


7.5 Spare cells
---------------

The macro carries 1,800 spare cells in 72 groups, so that a fix after
tape-out can be made in the metal layers alone (Section 7.6). Releases 3.0
and 3.1 use none of them. The spares stand in groups. Every group holds every
kind, with its own tie cells, and every standard cell of the macro lies
within 150 um of the centre of a group, measured as a straight line from
the centre of the cell. A group takes three rows and about 24 um, so each
of its cells lies within 15 um of its centre.

The kinds and their counts follow the change of release 1.3 and the usual
metal fixes: an inverted signal, a gated or forced enable, a compare bit, a
select and a new register. Release 1.3 took four flops, two MUX2 for the
enables of two of them, four buffers that split loads, and 25 gates (run
record "Functional ECO: the saturation flag", Section 3). The gates map onto
the spare kinds as listed below.

================== ===== ==================================================
Release 1.3 gate   Count Spare cells for each
================== ===== ==================================================
a21oi              6     one AOI21
a22oi              4     one AOI22
a221oi             2     one AOI22, one inverter and one NOR2
nor2               3     one NOR2
nor2b              2     one NOR2 and one inverter
or2                2     one NOR2 and one inverter
nand2              2     one NAND2
nand3              1     two NAND2 and one inverter
nand4              2     three NAND2 and two inverters
inv                1     one inverter
================== ===== ==================================================

The change so needs six AOI21, six AOI22, nine NOR2, ten NAND2 and twelve
inverters with its four flops, two MUX2 and four buffers, which four groups
hold. Four groups have no inverter to spare after such a change, and a NAND2
or NOR2 with its inputs joined, or an XOR2 with one input high, stands in
for one. One group is listed below.

=========== ===================== ====== ========== ======================
Kind        Cell                  Count  Area (um2) Inputs on the low ties
=========== ===================== ====== ========== ======================
Scan flop   ``sg13g2_sdfrbpq_1``  1      63.50      D (``RESET_B`` high)
Inverter    ``sg13g2_inv_1``      3      16.33      3
Buffer      ``sg13g2_buf_2``      2      18.14      2
NAND2       ``sg13g2_nand2_1``    3      21.77      6
NOR2        ``sg13g2_nor2_1``     3      21.77      6
AOI21       ``sg13g2_a21oi_1``    2      18.14      6
OAI21       ``sg13g2_o21ai_1``    1      9.07       3
AOI22       ``sg13g2_a22oi_1``    2      21.77      8
XOR2        ``sg13g2_xor2_1``     1      14.52      2
MUX2        ``sg13g2_mux2_1``     1      18.14      3
Tie low     ``sg13g2_tielo``      5      36.29      n/a
Tie high    ``sg13g2_tiehi``      1      7.26       n/a
Group                             25     266.70     40
=========== ===================== ====== ========== ======================

Each tie-low cell drives at most eight spare inputs, the kit's fanout limit,
and the tie-high cell drives the flop's ``RESET_B``. No spare output has a
load, apart from the flop's ``Q``, which drives the next scan data pin of
its chain. All inputs sit low, so a spare combinational cell does not
switch. A fix that takes one input off a tie net reroutes the rest of that
net, as it reroutes every net that it touches, so the other inputs of the
group stay tied whatever path the router took through their pins.

The groups stand at places spread over the regions listed below. The logic
column has three columns of places and ten rows, one group at each, and
each pin channel and the feedthrough band has a row of places along its
middle with two groups at each, a few rows apart. The places alone meet the
distance rule, with four in each channel and the band. Channel A gets five,
because four would leave only 4 um between the 146 um of its corners and the
rule once the groups snap to rows. The second group at each place of a
channel serves a change of release 1.3's size there, whose four flops the
two nearest places then hold. With one group a place, such a change would
take every group of a W channel and wires of up to 690 um (about 1.2 ns at
the slow corner). The logic column, with 65% of release 1.3's
standard-cell area, so holds 30 of the 72 groups. The table gives, for each
region, the largest distance from a cell to the nearest group and to the
fourth nearest, computed at a corner of a place's share before the groups
snap to rows and sites.

=============== ======================= ====== ============ ========== ===========
Region          Places                  Groups Area share,  Nearest    Fourth
                                               release 1.3  group (um) group (um)
=============== ======================= ====== ============ ========== ===========
Logic column    3 across, 10 up         30     65%          126        378
Channel A       5 along its middle      10     8%           134        259
Channel W0      4 along its middle      8      6%           123        303
Feedthrough     4 along its middle      8      9%           126        305
band
Channel W1      4 along its middle      8      6%           123        303
Channel W2      4 along its middle      8      6%           123        303
All             51                      72     100%         134        378
=============== ======================= ====== ============ ========== ===========

The 72 groups hold 1,800 cells and 19,204 um2, 2.7% of the 698,493 um2 of
standard cells in release 1.3's final layout, or 2.3% without their tie
cells. They add 0.8 point to the starting utilization of the outline
(Section 7.1). Placed cells other than spares stay within 1% of release
1.3's 40,707.

The spare flops hang on leaves of the clock tree and sit in the scan chains
from the start. A flop that a fix takes over then needs only new wires to
``D`` and ``Q``. Its clock, scan enable and scan data are already in place,
and scan still reaches it. A flop left off the tree would need a clock wire
from a leaf in the fix, and a leaf with room for one more load cannot be
counted on near every group, because the kit limits a leaf to eight loads.
Through a spare buffer from a farther leaf, the clock would arrive about
0.28 ns late at the slow corner. The cost is 72 more clock sinks (1.3% of
5,395 registers) and at least nine more leaves, about nine more leaves of
the scan enable tree, clock power of about 3.6 uW a flop at the typical
corner by the Liberty model (0.26 mW for 72, two thirds of it inside the
flops), and 72 more bits of shift, nine in each chain. In release 3.1,
sign-off's power run gives the spares 0.376 mW, 5.2 uW a spare flop and
next to nothing for the other spares (power group of the release run, by
instance). In release 2.0 the free tree took 36 more leaves for them (run
record "Release 2.0: spare cells", Section 2). The tree balances the spare
flops with every other register. A register with an enable takes the
group's MUX2 as its hold path, as release 1.3's enabled flops did. The design's resets are
synchronous, so ``RESET_B`` stays high.

Every spare and its tie nets carry the prefix ``spare_``. A cell is named
``spare_gNN_KIND_K``, with NN the group from 00, KIND the kind's short name
(``sdff``, ``inv``, ``buf``, ``nand2``, ``nor2``, ``a21oi``, ``o21ai``,
``a22oi``, ``xor2``, ``mux2``, ``tielo`` or ``tiehi``) and K its index in
the group, and a tie net ``spare_gNN_low_K`` or ``spare_gNN_high``. The
flow, sign-off's ``[[allow]]`` entries and a later fix find the spares by
this prefix, and ``make views`` lists each with its group, region, cell,
place and pins. A fix keeps the list of the spares that it uses beside its
script. The checks that hold spares to this section (open outputs, tie
nets) must then leave those out, while their cells and places stay held.

The spares are placed fixed in their own stage, after the power grid and
before global placement, so the placer, legalization and repair build
around them, and no later stage moves them. Every spare but the flop is
kept from repair at once (dont touch), with its tie nets, so tie sharing
and tie repair leave the spare ties alone from the start. The flop is kept
from repair once the clock tree has been built, because the tree builder
cannot hang a sink that it may not touch, and until then only its fixed
place and its tie nets hold it. Hold repair may still pad the nets that
reach a spare flop's scan data pin, which belong to the chain and not to
the spare. Path repair and fill leave the spares alone. The floorplan
check finds every group, kind, tie net and open output in the placed and in
the final layout, and the final layout's spares must keep the placed
layout's cells and places.

7.6 Metal revisions
-------------------

A fix after tape-out is made in the metal and via layers alone, so that a
respin replaces only the masks of those layers. IDENT[15:8] REVISION tells
the layouts apart: 0x00 in release 2.0, 0x01 in release 2.1 and 0x02 in
release 3.0 (Aveiro-ACQ Interface, Section 5.5). Such a fix has been made
once, on release 2.0, and gave release 2.1. It started from the base
layout's routed database, built again from the tree, and kept to the rules
below.

- Only metal and via layers may differ from the base layout. The run of the
  ECO stage decides which of them do, and its record names them as the
  masks of the respin.
- No cell is added, removed, moved or resized, fill and tie cells
  included. The new logic takes spare cells (Section 7.5), chosen by their
  distance to the nets that each joins, and only the touched nets are
  routed again.
- A hold or slew fix uses spare buffers and inverters alone. An antenna is
  fixed by routing, because no diode can be added.
- The stage lists the spares that it uses. The floorplan check leaves them
  out of its open-output and tie-net checks and still holds every spare to
  its cell and place.

Release 2.1 added STATUS[7] POWER_SATURATED (Section 4.5) and REVISION to
release 2.0. Every other register, port, pin and timing stayed as in
release 2.0. Release 2.0's RTL was kept as it was, and the change stood
beside it as a patch. The Aveiro-ACQ Design Review, Section 7, worked the
change through the spare plan before the stage was written, at two spare
flops and about seven gates. As built, the change took ten spares, two
flops and eight gates, in groups 25 and 26 of the logic column and 31 and
33 of channel A, each within 224.1 um of the cells that it joins. The masks
of the respin were Metal1 to Metal5 and Via1 to Via4. Metal4 and Metal5
changed because the router routes every net that the change taps again
whole, and four of those nets had climbed to them, the register output
``u_accum.pass_last_block`` among them. No cell changed. The macro's slack
at every corner and mode and the clock check's insertion and skew equalled
release 2.0's within a picosecond, though the router moved one clock
branch aside, which made one leaf 0.025 ns later (record "Metal-only ECO:
power saturation flag and revision").

Release 3.0 takes the change into the RTL and is a new base layout of all
layers, so its flags and REVISION are ordinary cells and its 1,800 spares
are all free. The patch and the ECO scripts of release 2.1 stay in the
tree, outside the build since release 3.0.

8 Clock, Modes and Test
=======================

8.1 Modes
---------

There is one clock, ``clk``, at 8.51 ns in mode ``func`` and 40 ns in mode
``shift``. Uncertainty is 255 ps for setup and 50 ps for hold in both modes.
``scan_en`` is 0 by case analysis in ``func`` and 1 in ``shift``. Reset is
synchronous and the macro has one clock, so it has no reset synchronizer and
no clock-domain crossing. The two reset registers (Aveiro-ACQ Interface,
Section 2.2) are ordinary flops.

8.2 Clock tree
--------------

The clock enters at a south pin under the logic column and runs on a trunk
of four ``sg13g2_buf_16``, 330 um apart, with wires of twice the width and
spacing, to a root in the middle of the logic column. The trunk is routed on
Metal4, the layer of the ``clk`` pin, and not on TopMetal1, which carries
the supply straps that form the macro's ``VDD`` and ``VSS`` pins every
30 um. With a buffer every 330 um its wires add little to the buffers' own
delay. Each stage between two trunk buffers takes 0.128 to 0.131 ns at the
slow corner, and the trunk takes 0.620 ns from the pin to the root at the
slow corner, 0.377 ns at the typical and 0.246 ns at the fast one (views of
release 1.1, timed alone with the macro's constraints, and not re-measured
on release 1.3). A trunk on
TopMetal1 was not tried. Insertion delay must stay at or below 2.7 ns and
skew within 0.6 ns at every corner, so that abutted copies stay aligned.
The tree is specified at the insertion that the layout of release 3.0
gives, 2.41 ns at the slow corner, and no longer at the 2.3 ns first
planned.

Below the root the sinks fall into groups: one for each of the RTL's five
clock gates, one for the registers without such a gate and one for the
eight SRAM clock pins. Each group has its clock gate, or a buffer standing
in for one, then a delay cell and a head at the middle of its sinks, and
four levels built from the sinks up: leaves of at most eight registers (or
one SRAM pin) whose pins lie within a half perimeter of 150 um where their
places allow, then nodes of at most eight below them. A clock gate that
synthesis put in for a register enable drives at most eight registers
through a leaf of its own and stands one level above the leaves, at the
middle of its registers; the gates that open on one enable and hang on one
clock net share their registers out by place. So every sink sits 11 cells
below ``clk`` whatever the netlist. The kit's Liberty limits every net,
clock nets too, to a fanout of eight. The delay cells, the branches and the
leaves are sized from global routes, from the root down, each the weakest
that keeps its sinks within the latest arrival and the slew at its loads
within 0.18 ns. The branch of the SRAM clock pins aims 0.20 ns ahead of
the latest register. The SRAMs' data, mask and address pins need about
1 ns of hold, which an early clock shortens, and their read paths bind,
which it relieves. In a working build whose SRAM clock pins came last,
2,853 hold cells stood before SRAM pins, and 1,901 with the branch early.
The 72 spare flops (Section 7.5) are sinks like any register, so the tree
keeps its 11 levels with 5,475 sinks: 5,395 registers, the 72 spare flops
and the eight SRAM clock pins. The table below gives the routed tree of
release 3.1, which is release 3.0's (clock check of its release run), with
release 2.0 and release 1.0 beside it, each as insertion and skew.

======  ======  ==============  =========  ================  ================
Corner  Levels  Insertion (ns)  Skew (ns)  Release 2.0 (ns)  Release 1.0 (ns)
======  ======  ==============  =========  ================  ================
slow    11      2.410           0.423      2.507 and 0.463   2.161 and 0.267
typ     11      1.551           0.290      1.598 and 0.303   1.366 and 0.155
fast    11      1.043           0.201      1.058 and 0.198   0.901 and 0.089
======  ======  ==============  =========  ================  ================

The farthest sinks are at the east end of channel A, about 2.7 mm of wire
from the ``clk`` pin. The first plan allowed 2.3 ns at the slow corner for
them. The tree of full nodes, whose upper levels drive more load over
longer wires than the equal splits of release 1.0 did, took 0.14 ns more
than that in release 1.1 and stayed 0.26 ns under the limit, for 42% less
clock power. Release 3.0's tree takes 2.410 ns, 0.29 ns under the limit
and 0.097 ns under release 2.0's, with the SRAM branch early and the 72
spare flops among its sinks, and its 2.41 ns is the figure specified. ``scan_en`` reaches every
scan flop and clock gate through a tree of full nodes of its own behind a
delay cell, which holds the scan enable past the clock's latest arrival at
the fast corner.

8.3 Paths between copies
------------------------

Every west and east port is registered next to its pin. A hop runs from a
stage-3 register of one copy to a stage-1 register of the next, and each side
gets 4.25 ns of the 8.51 ns period for setup. For hold, inputs must meet it
with data at the mean clock arrival, and outputs change no earlier than
0.15 ns after it. The 0.15 ns covers the difference between the clock
arrivals of two abutted copies, about 0.13 ns from on-chip variation between
their trees, which would otherwise make every forward bit miss hold at the
fast corner. The macro's Liberty models must agree with flat timing of the
four-copy top within 3% of the period (0.255 ns) on every hop path, for setup
and hold.

8.4 SRAM paths
--------------

SRAM read data is registered before any logic uses it. At the slow corner
the 512x64 macro's access time is 6.42 to 6.56 ns over its load range, and
the 256x64 macro's 5.15 to 5.29 ns. For the 512x64 macro the read budget is
derived below.

============================================== =========
Item                                           ns
============================================== =========
Period                                         8.51
Access time, 6.56 ns with 5% derate            -6.89
Clock tree difference, 5% of 2.41 ns each way  -0.24
Setup uncertainty                              -0.255
Register setup, about                          -0.2
Remaining for the wire to the register         0.92
============================================== =========

The same sum leaves about 2.3 ns for the 256x64 macros. The SRAM clock
branch, which aims 0.20 ns ahead of the latest register (Section 8.2),
adds up to that much to both. In release 3.1 the worst read path, from
``u_lt`` to ``u_table.read_data[8]``, keeps +1.121 ns at the slow corner
(timing reports of the release run's sign-off of ``acq``).

8.5 Scan and clock gating
-------------------------

Every flop is a scan flop on one of eight chains, daisy-chained through the
copies in ``acq_quad``. The RTL ties ``scan_out`` to 0 and leaves ``scan_in``
unread. The flow swaps every flop for its scan twin after the floorplan and
stitches the chains by location after global placement, in eight strips of
equal flop count from west to east. Once the clock tree stands, each chain
keeps its flops and its ends and takes them again leaf by leaf: flops on
one leaf follow each other, and each leaf follows the nearest one from the
scan input on. A scan path between two flops of one leaf then sees no
skew, which saved most of the hold cells on the chains: release 2.0 had
224 hold cells on scan paths, against 788 in an earlier working build. In
release 3.0, 199 hold cells lead to a scan data pin through hold cells
alone, and the 5,395 flops and the 72 spare flops form chains of 683 and
684 flops. Clock gates of the RTL
(``acq_clkgate``, five in all) sit on the engine pipeline, the engine's
forwarding registers, the wipe-off lanes, the replica and the configuration
bank. Synthesis adds a gate for each set of at most eight registers that
share an enable of eight bits or more, and the clock tree copies some of
them where their registers lie apart (411 gates in release 3.0). Every
gate has ``scan_en`` on its test enable, so shift clocks every flop.


9 Budgets
=========

The budgets are listed below with the result so far and the check that
holds each one. Results name their run.

=================== ========================================== ================================ ==============================
Budget              Value                                      Result so far                    Checked by
=================== ========================================== ================================ ==============================
Period              8.51 ns in ``func``, 40 ns in ``shift``,   +0.293 ns setup at the slow      Sign-off timing
                    aiming at +0.15 ns of setup                corner
West and east ports 4.25 ns in and out for setup. Hold with    Setup +1.667 ns in, +2.996 ns    Sign-off port budgets and
                    inputs at the mean clock arrival and       out (slow), hold +0.162 ns in,   timing
                    outputs no earlier than 0.15 ns after it   +0.120 ns out (fast)
South ports         3.4 ns                                     Setup +2.954 ns in, +3.147 ns    Sign-off port budgets and
                                                               out (slow), hold +0.188 ns in    timing
                                                               (fast)
Hold                0 ns or better at every corner             +0.120 ns at the fast corner     Sign-off timing
SRAM read           About 0.92 ns left after access, derate,   +1.121 ns, the worst read path:  Sign-off timing
                    setup and uncertainty (Section 8.4)        ``u_lt`` read data to
                                                               ``u_table``
Cells               Within 1% of release 1.3's 40,707 without  40,449 without the spares,       Sign-off size check and goals,
                    the spares (about 33,000 estimated),       42,249 with them                 cell breakdown
                    sign-off ceiling 66,000
Spare cells         72 groups of every kind, every cell within 72 full groups, 1,800 cells,     Project floorplan check, on
                    150 um of a group, inputs on their own     none used, largest distance      the placed and the final
                    ties, open outputs (Section 7.5)           127.3 um, 432 tie nets,          layout
                                                               unchanged to the end
Power               At most 46.0 mW at the typical corner on   45.87 mW, of it 0.38 mW the      Sign-off power group and goals
                    the workload run                           spares'
Utilization         56% at the start within one point, spares  56.65%, 59.81% with the flops as Project floorplan check
                    counted, fixed outline                     scan flops
Clock               Insertion at most 2.7 ns, skew within 0.6  2.410 ns and 0.423 ns slow, 11   Project clock script, every
                    ns, specified at 2.41 ns                   levels                           corner
IR drop             2.0% in ``acq``, 1.0% in ``acq_quad``, 3%  0.063% in ``acq`` (VSS, VDD      Sign-off IR group, both levels
                    in total                                   0.059%), 0.39% on the test top's
                                                               grid (VDD, VSS 0.36%)
Block time          At most 11,000 cycles a block at averaging 9,503 (workload run)             Testbench BLOCK_CYCLES,
                    5                                                                           workload run
Transform time      7,700 cycles given                         7,698 three transforms, product  Testbench TRANSFORM_CYCLES and
                                                               pass 521 beside them (workload   PRODUCT_CYCLES, workload run
                                                               run)
Slow view           Minimum period at most 8.36 ns, and its    8.289 ns. The view times the     Liberty view of the release
                    worst internal path within 0.1 ns of       worst path 0.072 ns below        run against sign-off; project
                    sign-off's                                 sign-off                         view period check
Hop paths           Liberty against flat timing within 0.255   Worst difference 0.010 ns in     Project flat-timing script
                    ns                                         1,728 checks
Edge pins           Liberty, counted from the copies'          Worst difference 0.170 ns in     Project flat-timing script
                    registers, against flat timing within      1,248 checks, flat setup +0.149
                    0.255 ns, flat slack 0 or better           ns, hold +0.065 ns
=================== ========================================== ================================ ==============================

The SRAM read budget of Section 8.4 holds. The worst setup path runs from
``u_wipeoff.group_position[0]`` to ``u_wipeoff.write_point[31]``, through
the averaging adders of the wipe-off unit, and the least hold margin is
the output hold of ``w_smp_ready``. Every result in the table comes from
the run of ``make signoff`` on a clean clone of commit ad521bd, which makes
release 3.1: its whole sign-off of ``acq`` and of ``acq_quad`` and its own
checks (run record "Release 3.1: the slow view's minimum period"). The
port budgets' slacks and the SRAM read slack are read from the timing
reports of its run of ``acq``, the spares' power from its power group by
instance, and the slow view's minimum period from the view that it wrote,
which ``make check-view-period`` holds to 8.36 ns in every run of ``make
signoff``. The view's minimum period is the clock period less the worst
setup slack of the paths between registers as the view times them, so it
asks 0.15 ns of that slack. The layout's repair on extracted wires aims at
+0.40 ns of setup, because the view times the worst paths 0.07 to 0.10 ns
below sign-off (Section 10.2).


10 Status
=========

10.1 What has been run
----------------------

The runs and checks that have been made are listed below. The synthesis and
placement runs synth-first and place-first were made from commit 99a2e22.
The engine's linked stages came later and were synthesized and placed in the
runs transform a1 to a3b (run record "Transform time").

====================================== ================================================== ==========
Run or check                           Figures it gives                                   Result
====================================== ================================================== ==========
Synthesis, runs synth-first b1 and b2  Cell counts and areas of Sections 3.2 and 7.1      Done
Placement, place-first b1 and b2       Outline, channels, scan chains, setup and hold     Done
                                       before repair on ideal clocks (Sections 7 and 9)
Project floorplan check                Utilization, macro order, keep-outs, pin sides,    Pass
                                       chains, routing layers
Testbench, twelve runs                 BLOCK_CYCLES, TRANSFORM_CYCLES and PRODUCT_CYCLES  Pass
                                       (Section 3.2)
Four-copy testbench, four runs         None                                               Pass
Four-copy reset bench, two runs        None                                               Pass
Unit testbenches                       Pass lengths of the engine (Section 3.1)           Pass
Reference model tests                  Level budget (Section 6), schedule                 Pass
Address-map script                     None (Section 4.3)                                 Pass
Saturation flag cases, inside the      STATUS.SATURATED against the reference model       Pass
``saturate`` runs of both testbenches  (Section 4.5)
Mutants of the flag's lines in         None                                               73 of 73
``rtl/``                                                                                  caught
Restarts in the packet after a STOP,   None (Aveiro-ACQ Interface, Section 6.3)           Pass
``back_to_back`` run
STOPs at the end of a pass, of the     None (Aveiro-ACQ Interface, Sections 5.4 and 6.3)  Pass
final pass and of an inverse
transform, ``back_to_back`` run
Beats behind a framing error at        None (Aveiro-ACQ Interface, Sections 3.4 and 3.7)  Pass
*N* = 2 to 5, ``midblock`` run
Spare plan in the floorplan check,     Count by kind, distance per region, tie nets,      Pass
placed and final layout                open outputs, spares unchanged (Section 7.5)
Slow view's minimum period check,      Minimum period of ``clk`` in the slow Liberty      Pass
``make check-view-period``             view, at most 8.36 ns (Section 9)
====================================== ================================================== ==========

Release 3.1, commit ad521bd, is release 3.0's layout with its repair on
extracted wires done again to aim at +0.40 ns of setup in place of +0.15
ns. The placement, clock tree, scan chains and detailed routes are release
3.0's; the repair rounds that follow detailed routing, the path repair and
the final stage are made again from them. Release 3.0's slow Liberty view
gave ``clk`` a minimum period of 8.403 ns, over the budget of 8.36 ns of
Section 9; release 3.1's gives 8.289 ns, and ``make signoff`` now holds the
view to that budget with ``make check-view-period``. The release is the run
of ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of its commit
(run record "Release 3.1: the slow view's minimum period"). Every own check
passed, and the sign-off of ``acq`` gave SIGNOFF PASS with 29 groups passed
and that of ``acq_quad`` SIGNOFF PASS with 30, in 87 min 22 s. The figures of
Sections 7 to 9 come from this run unless they name another.

Release 3.0, commit 6f6f3e6, is the base layout of the next tape-out, a
new layout of all layers. Its RTL holds release 2.1's change (STATUS[7]
POWER_SATURATED and IDENT[15:8] REVISION, which reads 0x02) and two mends.
BLOCKS and the three cycle-count registers now count a unit's done that
arrives in the cycle in which a STOP or framing error halts the search, and
no beat is held after a framing error (Aveiro-ACQ Interface, Sections 5.4
and 6.3). Its layout is built from that RTL with the spare cells of Section
7.5, all free. Path repair holds the scan outputs to a budget of 6.05 ns
and takes hold cells left over on the edge inputs off, so that the test
top meets its output setup and its flat timing at the edges. The release is
the run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of its
commit, which built the macro, the hand-off views and the test top, ran the
project's own checks and ran the whole sign-off of both levels (run record
"Release 3.0: the stop and framing mends"). Every own check passed, and the
sign-off of ``acq`` gave SIGNOFF PASS with 29 groups passed and that of
``acq_quad`` SIGNOFF PASS with 30, in 103 min 21 s.

Release 2.1, commit c2c64bc, the metal-only change on release 2.0 of
Section 7.6, was judged the same way and gave SIGNOFF PASS for both levels,
with the frozen group among the groups of ``acq`` (run record "Metal-only
ECO: power saturation flag and revision"). Release 2.0, commit 55505f2,
was the first layout with the spare cells (run record "Release 2.0: spare
cells").

Release 1.3, commit 9a9e9d5, added STATUS.SATURATED (Sections 4.5 and 6)
as a functional ECO on the routed layout of release 1.2, and passed the
same way with sign-off's frozen group (run records "Functional ECO: the
saturation flag" and "Release 1.3").

Release 1.2, commit 14909f6, was built and judged the same way. Every own
check passed, and the sign-off of ``acq`` and of ``acq_quad`` each gave
SIGNOFF PASS (run record "Release 1.2"). Its macro gave the same final DEF
and figures as release 1.1, commit 4b39d5b (run record "Release 1.1").
Those of release 1.0, commit 26586d6, are in the run record "Release 1.0".
The steps between them are in the run records "Power and area recovery"
and "Edge timing of the test top".
The SRAM access and hold figures of Section 8.4 are read from the macros'
slow-corner Liberty models. The level budget of
Section 6 is an analysis, checked by the reference model's level-budget test
at *N* = 1 and 5.

10.2 Known weaknesses
---------------------

The weaknesses known so far are listed below.

- The three transforms take 7,698 cycles against the 7,700 that the
  specification gives, so an engine latency *L* above 8 would miss it. The
  forwarding registers are sized for *L* = 8 alone (Sections 3.2 and 4.3).
- A STOP, framing error or reset drops the engine's issued slots, which
  the engine's unit bench checks. A mutant that keeps them passes the
  macro's bench, because the next launch hands the buffer ports over
  before the last two kept writes, and the others land in buffers that
  the new search writes whole before it reads them (Aveiro-ACQ Design
  Review, Section 6, item T1).
- The starting utilization of 56.65% counts the flops at their
  synthesized size. The flops placed at the start are their scan twins,
  with which it is 59.81% (Section 7.1).
- The registers of the linked stages raised the cell area by 2.7%, to a
  start at 57.4% utilization in the fixed outline against the 56% at which
  the outline was sized. The clock gates of release 1.1 brought it back
  to 55.8% (Section 7).
- The routed macro of release 3.1 places 40,449 cells other than its
  1,800 spares, 23% over the requirements' estimate of about 33,000
  (Section 7.1).
- The clock tree takes 2.410 ns of insertion and 0.423 ns of skew at the
  slow corner, within the limits of 2.7 and 0.6 ns but 0.11 ns over the
  2.3 ns first planned and 0.16 ns over release 1.0's skew of 0.267 ns
  (Section 8.2).
- The slow Liberty view times the macro's worst internal path 0.072 ns
  below sign-off, within the 0.1 ns of Section 9, but close to it: with
  the repair aiming at +0.30 ns the difference was 0.102 ns. On that path
  the view's data arrive 0.080 ns later than sign-off's, while its clock
  branches give it 0.012 ns more and its reconvergence credit 0.005 ns
  less. The views' parasitics come from the layout tool's extraction,
  whose resistance over the macro's nets totals 24% of that of sign-off's
  extraction, with 3% more capacitance, and on that path the view reads
  the cells that drive long nets slower (run record "Release 3.1: the slow
  view's minimum period", Section 2). The hand-off SPEF carries the same
  values.
- A fix in metal alone has been made once, on release 2.0 (Section 7.6).
  The spares of releases 3.0 and 3.1 stand in a new layout, so their use
  there rests on that run and on the review's worked cases (Aveiro-ACQ Design Review,
  Sections 5 and 7).
- Write-mask pins of the SRAMs that always carry one value are still
  driven one register a pin, each with its own hold cells (run record
  "Power and area recovery", Section 3.5).
- Of the B3I G2 start states, only those of PRN 1, 2 and 30 are checked
  against the B3I interface control document (Section 5.4).
- The non-coherent stage keeps only the top 12 bits of each coherent sum,
  so weak signals need several coherent blocks (Section 6).
- The assertions of the table port and of the accumulation are disabled
  only while their reset input is unknown. From a random start state they
  can fail at the first clock edge, before reset has acted. With a random
  start state this stopped the testbench's ring run at the first edge in
  two of six seeds. The design's function is not affected, but a simulation
  from a random start state needs the assertions to wait for reset first.
- Synthesis ignores the RTL's assertions, so they are checked in RTL
  simulation only and in no simulation of a netlist.
- The testbench sends the first marked beat at least 16 cycles after the
  START write, so the two-cycle rule of the Aveiro-ACQ Interface,
  Section 6.1, is read from the RTL and not exercised.
- Two cases of a lost beat escape the framing check (Aveiro-ACQ Interface,
  Section 7).
