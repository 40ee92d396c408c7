=====================
Aveiro-ACQ Interface
=====================

The ``acq`` macro is the FFT acquisition correlator of a BeiDou B1C/B3I
receiver. Four copies abut west to east, and each copy searches its own
satellite and Doppler hypothesis on the same captured snapshot. Sample beats
enter at the west edge of copy 0 and pass through every copy. Configuration
and results travel on a byte ring that follows the same path. This document
gives what is seen at the ports and registers of one copy. The arithmetic
behind the results is defined bit for bit in the Aveiro-ACQ Specification,
Section 5.


1 Ports
=======

1.1 Port list
-------------

All ports are synchronous to the rising edge of ``clk``. The macro has the
ports below. Each west and east port is registered next to its pin, and no
path runs through the macro from one port to another.

================ ==== ===== ===== ==========================================================
Port             Dir  Width Edge  Function
================ ==== ===== ===== ==========================================================
``w_smp_data``   in   32    west  Four samples of 4-bit I and Q (Section 3.1)
``w_smp_valid``  in   1     west  Beat valid
``w_smp_first``  in   1     west  First beat of a block
``w_smp_ready``  out  1     west  Chained ready to the west neighbour
``w_ring_data``  in   8     west  Ring byte
``w_ring_valid`` in   1     west  Ring byte valid
``e_smp_data``   out  32    east  Beat to the east neighbour
``e_smp_valid``  out  1     east  Beat valid
``e_smp_first``  out  1     east  First beat of a block
``e_smp_ready``  in   1     east  Ready from the east neighbour
``e_ring_data``  out  8     east  Ring byte to the east neighbour
``e_ring_valid`` out  1     east  Ring byte valid
``clk``          in   1     south Clock, 117.5 MHz in mode ``func``, 25 MHz in ``shift``
``rst_n``        in   1     south Synchronous reset, active low (Section 2.2)
``copy_id``      in   2     south Strapped copy ID, constant in operation
``scan_en``      in   1     south Scan enable, also the test enable of every clock gate
``scan_in``      in   8     south Scan chain inputs
``scan_out``     out  8     south Scan chain outputs
================ ==== ===== ===== ==========================================================

The macro has one parameter, ``BUTTERFLIES``, which is 2 in the hardened
macro.

1.2 Pin order
-------------

Each west pin sits at the same height as its east twin, so that the pins of
abutted copies meet without a gap. The 44 pairs lie on Metal3 in the
feedthrough band, four tracks (1.68 um) apart and centred in the band, in
the order below from north to south. Bit *k* of a bus lies 1.68 um south of
bit *k* - 1. The heights follow from the outline and are those of the run
place-first b2, in which the band spans y = 786.56 um to 945.02 um.

======== ======================= ======================= =====================
Position West pin                East pin                Height y (um)
======== ======================= ======================= =====================
1 to 8   ``w_ring_data[0:7]``    ``e_ring_data[0:7]``    901.74 to 889.98
9        ``w_ring_valid``        ``e_ring_valid``        888.30
10 to 41 ``w_smp_data[0:31]``    ``e_smp_data[0:31]``    886.62 to 834.54
42       ``w_smp_first``         ``e_smp_first``         832.86
43       ``w_smp_ready``         ``e_smp_ready``         831.18
44       ``w_smp_valid``         ``e_smp_valid``         829.50
======== ======================= ======================= =====================

The 21 south pins lie on the south edge under the logic column, 20 sites
(9.6 um) apart and centred on the column, in the order below from west to
east. Positions are again those of the run place-first b2.

======== ======================= ========== =====================
Position Pin                     Layer      Position x (um)
======== ======================= ========== =====================
1 to 8   ``scan_in[0:7]``        Metal2     154.56 to 221.76
9 and 10 ``copy_id[0:1]``        Metal4     231.36 and 240.96
11       ``rst_n``               Metal4     250.56
12       ``clk``                 Metal4     260.16
13       ``scan_en``             Metal4     269.76
14 to 21 ``scan_out[0:7]``       Metal2     279.36 to 346.56
======== ======================= ========== =====================

1.3 Port timing
---------------

The port timing budgets are given below. West and east ports face another
copy, so each side of a hop gets about half the period. A setup budget is the
delay outside the macro, and a hold budget is the earliest change relative to
the mean clock arrival at the ports.

=========================== ============== ============== ==========================
Ports                       Input setup    Output setup   Hold
=========================== ============== ============== ==========================
West and east inputs        4.25 ns        n/a            may change from 0 ns
West and east outputs       n/a            4.25 ns        no change before 0.15 ns
South inputs                3.4 ns         n/a            may change from 0 ns
``scan_out``                n/a            3.4 ns         no change before 0 ns
=========================== ============== ============== ==========================


2 Clock and Reset
=================

2.1 Clock and modes
-------------------

There is one clock. In mode ``func`` the period is 8.51 ns and ``scan_en`` is
0. In mode ``shift`` the period is 40 ns and ``scan_en`` is 1, and the eight
scan chains shift from ``scan_in`` to ``scan_out``. The value of ``scan_out``
has no meaning in mode ``func``.

In this document cycle *t* is the clock period that ends with rising edge
*t*. A signal is "in cycle *t*" when it is stable before edge *t*, and a
register that loads at edge *t* shows its new value from cycle *t* + 1.

2.2 Internal reset
------------------

The logic resets from a copy of ``rst_n`` delayed by two registers. Reset is
synchronous, and the logic takes its reset state at every edge at which the
delayed copy is low. Only the ``w_smp_ready`` register sees ``rst_n`` itself,
so that it closes before the logic behind it enters reset. The timing for
``rst_n`` low in cycles *k* to *k* + *n* - 1 (*n* at least 1) is listed
below.

================================================ ======================================
Event                                            Cycles
================================================ ======================================
``rst_n`` low                                    *k* to *k* + *n* - 1
Logic takes its reset state (internal reset)     at edges *k* + 2 to *k* + *n* + 1
First cycle of normal operation                  *k* + *n* + 2
``w_smp_ready`` low                              *k* + 1 to *k* + *n* + 2
``w_smp_ready`` high again (stages empty)        from *k* + *n* + 3
``e_smp_valid`` and ``e_ring_valid`` low         from *k* + 3 until new traffic arrives
================================================ ======================================

Reset does not change the SRAMs. The table loaded at boot (Section 4.5)
stays valid through any reset, and the lag memory is never read before it
is written (Section 6.4).

2.3 Ports in and after reset
----------------------------

What each port does in reset and in the cycles that follow is listed below
for the same reset.

================= ========================================= ===============================================
Port              In reset                                  After reset
================= ========================================= ===============================================
``w_smp_ready``   Low                                       High from cycle *k* + *n* + 3
``w_smp_*`` in    Copy 0 accepts no beat in cycles *k* + 1  Copy 0 can accept from cycle *k* + *n* + 3,
                  to *k* + *n* + 2, the other copies in     the other copies from *k* + *n* + 4
                  cycles *k* + 2 to *k* + *n* + 3
``e_smp_valid``   Low from cycle *k* + 3                    First beat at the earliest in cycle *k* + *n* + 6
``e_smp_ready``   Ignored                                   Used as in Section 3.3
``w_ring_*`` in   Bytes of cycles *k* to *k* + *n* + 1 are  Accepted after an idle cycle (Section 4.7)
                  lost
``e_ring_valid``  Low from cycle *k* + 3                    First byte at the earliest in cycle *k* + *n* + 5
Registers         Reset values of Section 5.1               Readable by the first packet
================= ========================================= ===============================================

A beat that a copy other than copy 0 accepts in cycle *k* + 1 enters the west
stage at a normal edge and is then cleared by the internal reset. No port
accepts a transfer while the logic behind it is in reset. The data outputs
``e_smp_data``, ``e_smp_first`` and ``e_ring_data`` have no meaning while
their valid is low.


3 Sample Stream
===============

3.1 Beat format
---------------

A beat carries four consecutive samples, sample 0 being the earliest. The
fields of ``smp_data`` are listed below for sample *s* (0 to 3). I and Q are
4-bit two's complement.

============================ =========================
Bits                         Field
============================ =========================
[8\ *s* + 3 : 8\ *s*]        I of sample *s*
[8\ *s* + 7 : 8\ *s* + 4]    Q of sample *s*
============================ =========================

3.2 West side
-------------

Copy 0 faces the chip's capture memory and uses ordinary valid and ready.
Every other copy faces another copy, which sees ``w_smp_ready`` one cycle late
through its own ``e_smp_ready`` input register. The two acceptance rules are
given below. A beat is transferred in cycle *t* when the condition holds.

============= ==========================================================================
Copy          Beat transferred in cycle *t* when
============= ==========================================================================
0             ``w_smp_valid`` is 1 and ``w_smp_ready`` is 1 in cycle *t*
1, 2 and 3    ``w_smp_valid`` is 1 in cycle *t* and ``w_smp_ready`` was 1 in cycle *t* - 1
============= ==========================================================================

``w_smp_ready`` comes from a register and promises room for every beat that
may still arrive under the rule. The sender need not hold a beat that is not
transferred, although a copy always does. The copy decodes its rule from
``copy_id``, so the capture memory must be connected to the copy strapped 0.

3.3 East side
-------------

``e_smp_ready`` is registered on entry. A beat on the east wires counts as
sent in cycle *t* when ``e_smp_valid`` is 1 in cycle *t* and ``e_smp_ready``
was 1 in cycle *t* - 1. This is the rule by which a copy other than copy 0
accepts, so both ends of a hop agree. Once ``e_smp_valid`` is 1 it stays 1,
with ``e_smp_data`` and ``e_smp_first`` unchanged, until the beat is sent. At
the east end of an array, ``e_smp_ready`` must be tied high or driven by a
receiver that accepts by the same rule.

3.4 Crossing and stalls
-----------------------

The chain has three registered stages, west (three entries), middle (two
entries) and east (two entries). Copy 0 fills at most two of its three west
entries, because its sender sees ready in the same cycle, and keeps the third
spare. A beat transferred at the west side in cycle *t* is on the east wires
in cycle *t* + 3 when no beat is held ahead of it. The figure is the same in
every copy. When the east side stalls, the stages fill and ``w_smp_ready``
falls, so a stall travels west to the capture memory. No beat is lost, doubled
or reordered.

3.5 Local tap
-------------

The copy reads beats at the middle stage. A beat leaves the middle stage for
the east stage only when the east stage has room, and a beat that the copy
takes is also passed on, so every copy sees every beat. The copy acts on the
beats as listed below, by the state of its own search.

============================== ==================================================
Copy state                     Beats
============================== ==================================================
Not running                    Passed on
Started, before block 0        Passed on until the first beat with ``smp_first``
                               = 1, which starts block 0 (Section 3.6)
Capturing a block              Taken and passed on, at most one beat a cycle, or
                               one every two cycles at averaging 1
Between blocks                 The next beat is held in the middle stage until
                               the next capture starts
After the last capture         Passed on
============================== ==================================================

A beat that is held stalls the chain back to the capture memory and leaves
the copies to the east without beats. The copies of an array therefore move
from block to block together, at the pace of the slowest. At averaging 1 a
beat yields four averaged samples but capture writes two a cycle, so each beat
spends two cycles in the middle stage.

3.6 Block framing
-----------------

A block is 256 *N* beats, where *N* is the averaging factor (CONFIG.AVERAGE),
and gives 1,024 averaged samples. The capture memory sends whole blocks. It
sets ``smp_first`` on the first beat of every block and on no other beat, and
starts each block after the first with beat 128 *N* of the block before, so
that consecutive blocks overlap by half. Beats before the first marked beat
are allowed and are passed on. Every running copy must be set to the *N* for
which the capture memory cuts its blocks.

After a START a copy passes beats on until it meets a beat with ``smp_first``
= 1, which becomes beat 0 of block 0. It then takes 256 *N* beats for each
block, and the next block begins with the beat that it holds between blocks.

3.7 Framing error
-----------------

The copy checks the framing of every beat that it takes. A search ends with
STATUS.BLOCK_ERROR in either case below.

- A beat other than the first of a block has ``smp_first`` = 1.
- The beat with which a block after block 0 begins has ``smp_first`` = 0.

The offending beat is passed on like any other. After the error the copy is
not running and passes beats on.


4 Ring
======

4.1 Byte transport
------------------

The ring carries one byte a cycle and has no back-pressure. A byte on
``w_ring_data`` in cycle *t* is on ``e_ring_data`` in cycle *t* + 3 in every
copy. A byte is received by a copy when it is in the copy's west input
register, which is in cycle *t* + 1, unless reset loses it (Section 2.3). The
times in this section count from the cycle in which a byte is on
``w_ring_data``. A packet is a run of valid bytes in consecutive cycles, and
it ends at the first cycle with ``w_ring_valid`` = 0. Packets are therefore
separated by at least one idle cycle. Every packet is forwarded east, the
payload of a read being replaced by the copy addressed (Section 4.4).

4.2 Header
----------

Byte 0 of a packet is the header, with the fields below.

====== ============== ========================================================
Bits   Field          Meaning
====== ============== ========================================================
[7:6]  Operation      00 register write, 01 register read, 10 table write,
                      11 reserved (forwarded and ignored)
[5]    Broadcast      1: every copy acts on a write or table write
[4:2]  Reserved       Sent as 0 and ignored
[1:0]  Copy ID        Copy addressed when broadcast is 0
====== ============== ========================================================

A copy acts on a write or table write when the broadcast bit is 1 or the copy
ID equals ``copy_id``. It answers a read only when the broadcast bit is 0 and
the copy ID matches. A broadcast read is forwarded unchanged.

4.3 Register write
------------------

A register write has the six bytes below.

====== ===============================================
Byte   Content
====== ===============================================
0      Header, operation 00
1      Register address
2 to 5 Data, least significant byte first
====== ===============================================

If byte 5 is on ``w_ring_data`` in cycle *t*, the write is applied at the
end of cycle *t* + 2, two cycles after, and the register holds the new value
from cycle *t* + 3. Any read in a later packet therefore returns it. A packet
that ends before byte 5 changes nothing, and bytes after byte 5 are forwarded
and ignored.

4.4 Register read
-----------------

A register read has the six bytes below. The sender sends the payload as 0.

====== ======================================================================
Byte   Content
====== ======================================================================
0      Header, operation 01, broadcast 0
1      Register address
2 to 5 Payload, replaced by the register value, least significant byte first
====== ======================================================================

If the address byte is on ``w_ring_data`` in cycle *t*, the copy samples the
register's value in cycle *t* + 1, one cycle after, all 32 bits at once, and
puts it in bytes 2 to 5 on their way east. The answer leaves the east end of
the array with the rest of the packet. A read that is cut short keeps whatever
bytes were already replaced. Bytes after byte 5 are forwarded unchanged.

4.5 Table write
---------------

The table memory holds the Legendre sequence and the twiddle factors. It is
loaded once after power-up, one 64-bit word per packet, with the eleven bytes
below.

======= ===================================================================
Byte    Content
======= ===================================================================
0       Header, operation 10
1       Word address bits [7:0]
2       Bit 0 is word address bit 8, the other bits are ignored
3 to 10 Word, least significant byte first
======= ===================================================================

The word is written when byte 10 has been received. If byte 10 is on
``w_ring_data`` in cycle *t* and STATUS.BUSY is 1 in cycle *t* + 1, the write
is refused and STATUS.LOAD_REFUSED is set from cycle *t* + 3. Words 0 to 160
hold the Legendre sequence and words 256 to 511 the twiddle factors, as the
Aveiro-ACQ Specification, Section 4.4, defines them. Words 161 to 255 are not
read. A broadcast load takes 417 packets of twelve cycles each, about 5,000
cycles.

4.6 Short, long and reserved packets
------------------------------------

Writes take effect only on their last byte, so a cut packet of any kind
changes nothing. Bytes beyond the last byte of a packet type are forwarded
and ignored. A packet with operation 11 is forwarded and ignored by every
copy.

4.7 Ring after reset
--------------------

While a copy is in internal reset, its ring stages are empty and bytes at its
west input are dropped. After reset the copy drops bytes until it has seen an
idle cycle at its west input, so the tail of a packet cut by the reset never
reaches this copy or the copies to the east as a header. An idle cycle in the
last cycle of the internal reset counts. A packet that starts in the first
cycle after reset, behind an idle cycle, is therefore accepted.


5 Registers
===========

5.1 Register map
----------------

The registers are 32 bits wide, with the addresses below. Addresses not
listed read 0 and ignore writes. Bits not listed in a register read 0 and
ignore writes, and read-only registers ignore writes.

======= ================== ====== =========== ========================================
Address Name               Access Reset       Content
======= ================== ====== =========== ========================================
0x00    CONTROL            W      n/a         Search control, reads 0
0x01    CONFIG             RW     0x0001_010A Signal, averaging and dwell
0x02    DOPPLER_STEP       RW     0           Doppler phase step per input sample
0x03    DOPPLER_PHASE      RW     0           Doppler phase at sample 0 of block 0
0x04    CODE_STEP          RW     0           Code phase step per averaged sample
0x05    CODE_PHASE         RW     0           Code phase at the start of the search
0x06    B1C_CODE           RW     0           B1C phase difference and truncation point
0x07    B3I_CODE           RW     0           B3I G2 initial state
0x08    STATUS             R      0           [7:0] state and flags, [31:16] BLOCKS
0x09    PEAK1_LAG          R      0           [8:0] lag of the largest value
0x0A    PEAK1_VALUE        R      0           [23:0] largest value
0x0B    PEAK2_LAG          R      0           [8:0] lag of the second largest value
0x0C    PEAK2_VALUE        R      0           [23:0] second largest value
0x0D    WINDOW_SUM         R      0           Sum of the 512 non-coherent values
0x0E    IDENT              R      n/a         [31:16] 0xAC01, [15:8] REVISION, [1:0] ``copy_id``
0x0F    BLOCK_CYCLES       R      0           [15:0] cycles of the last block
0x10    TRANSFORM_CYCLES   R      0           [15:0] cycles of its three transforms
0x11    PRODUCT_CYCLES     R      0           [10:0] cycles of its product pass
======= ================== ====== =========== ========================================

5.2 Control and configuration
-----------------------------

CONTROL and CONFIG have the fields below.

================ ======= ==============================================================
Field            Bits    Meaning
================ ======= ==============================================================
CONTROL.START    [0]     1 starts a search (Section 6.1)
CONTROL.STOP     [1]     1 ends a running search at once
CONTROL.CLEAR    [2]     1 clears the sticky flags STATUS [7:2]
CONFIG.SIGNAL    [0]     0 B1C pilot, 1 B3I
CONFIG.AVERAGE   [3:1]   Averaging factor *N*, 1 to 5
CONFIG.COHERENT  [15:8]  Blocks per dump, 1 to 255
CONFIG.DUMPS     [23:16] Dumps per search, 1 to 255
================ ======= ==============================================================

The code and Doppler registers have the fields below. Their use is defined in
the Aveiro-ACQ Specification, Sections 5.2 to 5.4.

==================== ======== ============================================================
Field                Bits     Meaning
==================== ======== ============================================================
DOPPLER_STEP         [31:0]   Phase step per input sample, modulo 2\ :sup:`32`
DOPPLER_PHASE        [31:0]   Phase at input sample 0 of block 0
CODE_STEP            [31:0]   Fraction step per averaged sample, a carry advances a
                              half-chip (B1C) or a chip (B3I)
CODE_PHASE           [13:0]   Start chip, 0 to 10,229, taken modulo 10,230
CODE_PHASE           [14]     Start half-chip (B1C only, ignored for B3I)
B1C_CODE             [13:0]   Phase difference *w*, taken modulo 10,243
B1C_CODE             [29:16]  Truncation point *p*, taken modulo 10,243
B3I_CODE             [12:0]   G2 start state, bit 13 - *k* holding stage *k*
==================== ======== ============================================================

A value outside the range of a code field is taken modulo, so every value
gives a defined replica and the copy does not flag it.

5.3 Status
----------

STATUS has the fields below. The flags marked sticky stay set until a write
of CONTROL.CLEAR or a reset, and an accepted START does not clear them.

========= ================ ============================================================
Bits      Field            Meaning
========= ================ ============================================================
[0]       BUSY             A search is running
[1]       DONE             The last search ended normally. Only an accepted START or a reset clears it
[2]       BLOCK_ERROR      Sticky. A search ended on a framing error (Section 3.7)
[3]       LOAD_REFUSED     Sticky. A table write came while BUSY was 1
[4]       START_REFUSED    Sticky. A START came while BUSY was 1, or with an invalid CONFIG
[5]       STOPPED          Sticky. A search ended by STOP
[6]       SATURATED        Sticky. An accumulation pass clamped a lag's sum
[7]       POWER_SATURATED  Sticky. An accumulation pass clamped a lag's non-coherent sum
[31:16]   BLOCKS           Accumulation passes finished in the running or last search
========= ================ ============================================================

BLOCKS is cleared when a START is accepted and counts the accumulation
passes as they end. A block's pass runs during the next block's phase 1, and
the last block's pass is the final one, so after DONE BLOCKS equals COHERENT
times DUMPS.

SATURATED is set when an accumulation pass writes a lag whose coherent sum
*S* was clamped by sat20, in I or Q, or whose non-coherent sum *P* was clamped
by sat24 (Section 6.4). A sum is clamped when its exact value lies outside the
range of the result. A sum that lands on a limit does not set the flag, and
neither does saturation in the transforms, the product or WINDOW_SUM. The flag
takes a clamp no later than the edge at which BLOCKS counts the pass, so a
read of STATUS whose BLOCKS counts a pass shows every clamp of that pass. A
CLEAR applied at the edge at which the flag takes a clamp leaves it set
(Section 8). A STOP or framing error in the middle of a pass ends it with the
lags written so far, which set the flag as above. The lags still in the
accumulation pipeline are not written and do not set it. The flag takes the
last clamp of such a search no later than the edge at which STOPPED or
BLOCK_ERROR is set.

POWER_SATURATED is set when an accumulation pass writes a lag whose
non-coherent sum *P* was clamped by sat24. Such a pass also sets SATURATED,
which keeps the meaning given above, so a search that clamped only coherent
sums ends with SATURATED = 1 and POWER_SATURATED = 0. The two kinds of clamp
call for different changes to the next search. A clamp of *S* asks for fewer
blocks per dump (CONFIG.COHERENT), and a clamp of *P* for fewer dumps
(CONFIG.DUMPS). Every rule above on the timing of SATURATED, on a CLEAR at
the edge of a clamp and on a STOP or framing error in the middle of a pass
applies to POWER_SATURATED in the same way. CLEAR and reset clear both
flags. Release 2.0 reads bit 7 as 0.

5.4 Cycle counts
----------------

BLOCK_CYCLES, TRANSFORM_CYCLES and PRODUCT_CYCLES are written as each block
finishes its inverse transform. A block whose inverse transform a STOP or
framing error cuts short writes none of them, so they keep the last whole
block's figures. The transform is not cut short when, without the STOP or
error, its figures would show no later than the cycle from which STOPPED or
BLOCK_ERROR is 1, and it then writes them in that cycle. BLOCK_CYCLES counts from the start of the
block's phase 1 to the end of its inverse transform, and for block 0 it
counts from cycle *t* + 6, where byte 5 of the START write is on
``w_ring_data`` in cycle *t*, so it includes the wait for the first
marked beat. PRODUCT_CYCLES counts the product pass, from its start to the
start of the inverse transform. TRANSFORM_CYCLES counts the rest of phases
2 to 5, which is the three transforms, so BLOCK_CYCLES equals the block's
phase 1 plus its TRANSFORM_CYCLES and PRODUCT_CYCLES. BLOCK_CYCLES and
TRANSFORM_CYCLES saturate at 65,535. All three keep their value after a
search and clear only in reset. The phases are defined in the Aveiro-ACQ
Specification, Section 3.

5.5 Identification
------------------

IDENT holds the fields below. It ignores writes and has no reset value,
because every field is fixed in the layout or strapped.

========= ================ ============================================================
Bits      Field            Value
========= ================ ============================================================
[1:0]     COPY_ID          ``copy_id`` as strapped
[15:8]    REVISION         Revision of the layout: 0x00 in release 2.0, 0x01 in release
                           2.1, 0x02 in release 3.0
[31:16]   CODE             0xAC01 in every release
========= ================ ============================================================

Release 2.1 is a revision of release 2.0 made in the metal and via layers
alone, and it adds STATUS[7]. Release 3.0 is a new layout of all layers that
keeps STATUS[7]. REVISION lets software tell the releases apart and rely on
STATUS[7] only where REVISION is 1 or more. The other bits of IDENT read 0
in every release.


6 Search
========

6.1 Start
---------

A write of CONTROL with START = 1 and STOP = 0 starts a search. The START is
refused when one of the cases below holds.

- STATUS.BUSY is 1.
- CONFIG.AVERAGE is outside 1 to 5, or CONFIG.COHERENT or CONFIG.DUMPS is 0.

If byte 5 of the write is on ``w_ring_data`` in cycle *t*, a refused START
sets STATUS.START_REFUSED from cycle *t* + 3 and changes nothing else. A
CLEAR in the same write leaves the flag set (Section 8). A write with
START = 1 and STOP = 1 is a STOP (Section 6.3) and is never refused.

An accepted START copies CONFIG and the code and Doppler registers into
shadow registers, which the search uses to its end. It clears DONE and
BLOCKS. BUSY is 1 from cycle *t* + 4, so a read in any later packet sees it.
Block 0 starts with the first marked beat that the copy's west side transfers
in cycle *t* + 2 or later, unless an earlier marked beat has started it.
Whether a marked beat transferred before cycle *t* + 2 starts block 0 or is
passed on is free.

6.2 Blocks and dumps
--------------------

A search runs COHERENT times DUMPS blocks. The blocks are grouped in dumps of
COHERENT blocks. Within a dump the lag values are added coherently, and at
the end of each dump their squared magnitudes are added to the non-coherent
sums. The copy ends the search after the accumulation pass of the last block
of the last dump, and at one edge sets DONE, updates the result registers and
clears BUSY.
The cycle count of a block is derived in the Aveiro-ACQ Specification,
Section 3.

6.3 Stop and error
------------------

A write of CONTROL with STOP = 1 ends a running search at once, whatever START
holds. If byte 5 is on ``w_ring_data`` in cycle *t*, STOPPED is 1 and BUSY is
0 from cycle *t* + 5. The stream is no longer held, and the result registers
keep their values from the last search that ended normally. A STOP while BUSY
is 0 does nothing and sets no flag, with or without START. A framing error
ends the search in the same way and sets BLOCK_ERROR instead of STOPPED.
BLOCK_ERROR is 1 and BUSY is 0 from the third cycle after the copy takes the
offending beat at its middle stage, which is cycle *t* + 5 for a beat
transferred at the west side in cycle *t* when neither it nor a beat ahead
of it is held. Every search that ends, other than by a reset, sets exactly
one of DONE, STOPPED and BLOCK_ERROR. A STOP or framing error drops every slot that the FFT engine has
issued and not yet written, as it drops the lags in the accumulation
pipeline, and the next search starts the engine afresh. An accumulation pass
that it cuts short is not counted in BLOCKS. A pass, the final one included,
is not cut short when, without the STOP or error, BLOCKS would count it no
later than the cycle from which STOPPED or BLOCK_ERROR is 1, and BLOCKS then
counts it in that cycle.

6.4 Results
-----------

Each block yields 512 complex lag values *y*\ :sub:`m` (*m* = 0 to 511),
16-bit I and Q, from the correlation chain of the Aveiro-ACQ Specification,
Section 5. To first order

    *y*\ :sub:`m` = (1/128) Σ\ :sub:`l=0..511` *x*\ :sub:`l+m` *c*\ :sub:`l`

where *x* are the block's averaged samples after Doppler wipe-off and *c* is
the ±1 replica. The accumulation keeps, for each lag, a coherent sum *S* of
20-bit I and Q and a non-coherent sum *P* of 24 bits. The rules below apply
for each lag in each block. Saturation clamps to the range of the result.
A clamp of either sum is reported in STATUS.SATURATED, and a clamp of *P*
also in STATUS.POWER_SATURATED (Section 5.3).

=============================== ============================================================
Block                           Update
=============================== ============================================================
First block of a dump           *S* = *y* (sign-extended)
Other blocks                    *S* = sat20(*S* + *y*), I and Q separately
Last block of a dump            *q* = *S*\ :sub:`I`\ [19:8]\ :sup:`2` + *S*\ :sub:`Q`\ [19:8]\ :sup:`2`,
                                the top 12 bits taken as signed values
Last block, first dump          *P* = *q*
Last block, later dumps         *P* = sat24(*P* + *q*), unsigned
=============================== ============================================================

A dump of one block is both the first and the last block of its dump. The
first block of a dump and the first dump of a search write their sums
instead of adding to them, so nothing is left from an earlier search or
from power-up, and no clearing pass is needed.

The results are taken from the 512 values *P* of the last dump, in the pass
that writes them, with lags in ascending order. They are listed below.

================ ==================================================================
Result           Definition
================ ==================================================================
PEAK1_LAG, VALUE Lag and value of the largest *P*. Of equal values the lowest lag
                 wins
PEAK2_LAG, VALUE Lag and value of the largest *P* at any other lag. Of equal values
                 the lowest lag wins
WINDOW_SUM       Sum of the 512 values *P*, saturating at 2\ :sup:`32` - 1
================ ==================================================================

Both peaks start from value 0 at lag 0, and a lag replaces a peak only when
its value is strictly greater. Two equal maxima therefore give PEAK1 at the
lower lag and PEAK2 at the higher. A peak that no nonzero value has reached
reads value 0 at lag 0. The result registers change only when a search ends
normally.


7 Reset of One Copy in an Array
===============================

Each copy has its own ``rst_n``. A reset of one copy while the others run
affects the chain as described below.

- Copies to the west stall while the copy holds ``w_smp_ready`` low, and
  lose no beat. Their searches go on once the stream moves again.
- The beats inside the copy's stages at the first edge of the internal
  reset are lost, at most seven. The copies to the east receive the stream
  with these beats missing.
- The copy loses its search and its registers. After reset it is not
  running and passes beats on.
- A packet that was crossing the copy is cut. The part that left before the
  reset reaches the copies to the east as a short packet, which changes
  nothing, and the tail is dropped by the rule of Section 4.7.

A copy to the east that is running detects the missing beats through the
framing of Section 3.7. If beats inside a block were lost, it takes the
marked first beat of the next block as a beat of the current block. If the
marked first beat itself was lost, it begins its next capture with an
unmarked beat. Either way the search ends with BLOCK_ERROR. Two cases escape
this check. When the loss falls in the copy's last block and the marked beat
of the following block was among the lost beats, the block is completed with
up to seven beats of the following block and the search ends with DONE. When
the capture memory sends nothing after the damaged block, the copy waits for
the missing beats and stays BUSY until it is stopped.


8 Requests That Meet
====================

The outcome of every case in which two requests meet on one register,
memory or stream position is listed below.

+--------------------------------+------------------------------------------------------------+
| Case                           | Outcome                                                    |
+================================+============================================================+
| Register write during a search | The register changes and reads back the new value. The     |
|                                | search keeps its shadow copy                               |
+--------------------------------+------------------------------------------------------------+
| START while BUSY               | Ignored, START_REFUSED set                                 |
+--------------------------------+------------------------------------------------------------+
| START with STOP in one write   | STOP wins and the START is never refused. While BUSY is 1  |
|                                | the search stops and STOPPED is set. While BUSY is 0       |
|                                | nothing changes                                            |
+--------------------------------+------------------------------------------------------------+
| START as a search ends         | BUSY in the cycle in which the write takes effect decides. |
|                                | Whether the START is refused or starts a new search is     |
|                                | free, and STATUS tells which                               |
+--------------------------------+------------------------------------------------------------+
| STOP as a search ends          | Either DONE or STOPPED is set, never both. Which one is    |
|                                | free                                                       |
+--------------------------------+------------------------------------------------------------+
| STOP and a framing error in    | STOP wins. STOPPED is set, BLOCK_ERROR is not              |
| the same cycle                 |                                                            |
+--------------------------------+------------------------------------------------------------+
| CLEAR and an event that sets a | The flag is set                                            |
| sticky flag in the same cycle  |                                                            |
+--------------------------------+------------------------------------------------------------+
| CLEAR and DONE                 | CLEAR does not change DONE                                 |
+--------------------------------+------------------------------------------------------------+
| Table write while BUSY         | Refused, LOAD_REFUSED set, table unchanged                 |
+--------------------------------+------------------------------------------------------------+
| Table write as BUSY changes    | BUSY in cycle *t* + 1 after byte 10 decides (Section 4.5)  |
+--------------------------------+------------------------------------------------------------+
| Read of a register that        | All 32 bits are taken in one cycle (Section 4.4), so the   |
| changes during the read        | read returns the old or the new value whole. A value that  |
|                                | the register shows from the cycle after the address byte   |
|                                | on is read as new                                          |
+--------------------------------+------------------------------------------------------------+
| Read of a result as DONE is    | The same rule. Each register is read whole, old or new     |
| set                            |                                                            |
+--------------------------------+------------------------------------------------------------+
| Equal values at two lags       | Lowest lag in PEAK1, next equal lag in PEAK2 (Section 6.4) |
+--------------------------------+------------------------------------------------------------+
| Reset in mid-packet            | A copy acts on the packet only if its last byte reached    |
|                                | the copy before the reset (Section 2.3). In the other      |
|                                | copies it is cut and changes nothing. Its tail is dropped  |
|                                | (Section 4.7)                                              |
+--------------------------------+------------------------------------------------------------+
| Reset of one copy in mid-block | Copies to the west stall. Copies to the east end with      |
|                                | BLOCK_ERROR, with the exceptions of Section 7              |
+--------------------------------+------------------------------------------------------------+
| Marked beat close to START     | A marked beat transferred two or more cycles after byte 5  |
|                                | of the START write starts block 0. For an earlier one it   |
|                                | is free whether it does (Section 6.1)                      |
+--------------------------------+------------------------------------------------------------+
