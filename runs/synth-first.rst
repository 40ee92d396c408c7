First synthesis of the full macro
=================================

1. Run
------

The full RTL at commit 99a2e22 was synthesized at the slow corner with both
accepted sizes of the FFT engine, ``make synth BUTTERFLIES=2`` and
``BUTTERFLIES=1``, with the functional constraints (8.51 ns). Synthesis
keeps every register of the RTL, maps to plain flops (scan flops are swapped
in by the layout) and keeps the four clock gates of the RTL. Both netlists
were then carried through floorplan and placement (``place-first.rst``) to
count the cells that placement adds.

2. Results
----------

The counts below are taken from the two netlists and the two placed DEF
files. Cells do not include the eight SRAMs (859,288 um2).

=================================  ===============  ===============  ===========
Figure                             BUTTERFLIES = 2  BUTTERFLIES = 1  Plan
=================================  ===============  ===============  ===========
Cells after synthesis              35,605           29,325           n/a
Registers                          4,823            4,532            n/a
Clock gates                        4                4                n/a
Cell area after synthesis (um2)    522,913          451,979          560,000
Cells after legal placement        40,820           34,157           33,000
Cell area after placement (um2)    627,730          550,208          n/a
=================================  ===============  ===============  ===========

Placement adds about 5,000 cells to either size: 1,243 tie cells (each tied
pin gets its own, the SRAMs' BIST inputs alone take 1,130), the buffers of
timing-driven placement and repair, and the eight scan output buffers. The
scan swap adds area but no cells.

3. Nearest to 33,000 placed cells
---------------------------------

With one butterfly the placed macro holds 34,157 cells, 3.5% over the
planned 33,000; with two it holds 40,820, 24% over. The clock tree and hold
repair are still to come and will add cells to both, so ``BUTTERFLIES = 1``
is the size nearest to the plan's count. The sign-off ceiling of 66,000
cells leaves room for either. The choice between them also rests on the
block time, which doubles in the transforms with one butterfly, and is not
taken here.

4. Notes
--------

Synthesis warns that ``rtl/acq_stream.sv`` line 64 reads ``west_entry`` with
an index that can pass the end of its three entries. Synthesis leaves that
value free; the RTL's owners have to bound the index or give the read a
defined value. Four nets (the FFT's twiddle address and the buffer ports'
write masks among them) drive over 100 register pins each and are left to
placement to buffer.
