First scan flush and four-state simulation
==========================================

1. Runs
-------

The macro was synthesized and placed from a clean checkout of commit 83e87b7
(``make place``), which stitched eight chains. The scan flush and the
four-state simulations then ran on that checkout. The runs are listed below.

===================  ==========================================  ======  ========
Run                  Input                                       Result  Wall (s)
===================  ==========================================  ======  ========
``scan-flush``       Placed netlist ``3_place.v``                pass    51
``test-scan-flush``  Five broken netlists and reports            7 of 7  110
``scan-flush-quad``  RTL test top, four copies of ``3_place.v``  pass    306
``xcheck``           RTL of the macro, copies 0 and 2            pass    0.2
``xcheck-netlist``   Placed netlist ``3_place.v``, copy 2        pass    0.4
``test-xcheck``      RTL and placed netlist, without reset       2 of 2  0.8
===================  ==========================================  ======  ========

For the two tests, the result counts the broken inputs that failed as they
must. At that commit ``SCAN_NETLIST`` and ``SCAN_QUAD_TOP`` defaulted to the
placed netlist and the RTL test top. They now default to the routed ones, so
these runs are repeated with ``SCAN_NETLIST=build/acq/3_place.v`` and
``SCAN_QUAD_TOP=rtl/acq_quad.sv``. The routed netlist of a commit did not exist yet. A trial routed
netlist (``final.v``, with the clock tree, from a working tree that no commit
holds) passed ``scan-flush`` and ``xcheck-netlist`` once, and the trial
routed netlist of the test top was flushed once as well (Section 3). These
are recorded as trials only.

2. Scan flush
-------------

The bench holds ``scan_en`` at 1 and ``rst_n`` at 1 and shifts at 40 ns.
Every chain gets its own pattern of 923 bits, longer than the longest chain:
64 bits of 0011, 160 bits with a single one that walks with a growing gap,
and a maximal-length sequence. Each flop starts from a random value. A chain
passes when every bit returns on its ``scan_out`` after exactly its length in
shifts. The lengths are taken from the stitch's report in the placement log,
and a trace of the netlist from each ``scan_in`` to its ``scan_out``, through
buffers and inverter pairs, must find the same lengths and every scan flop
on exactly one chain. The chains are listed below.

=====  ======  ==========================================================
Chain  Flops   First register
=====  ======  ==========================================================
0      602     ``u_fft.g_butterfly[0].u_butterfly.u_cmul.im_im[24]``
1      603     ``u_fft.g_butterfly[0].u_butterfly.u_cmul.re_re[27]``
2      603     ``u_fft.g_butterfly[0].u_butterfly.u_cmul.product_re[29]``
3      603     ``u_fft.g_butterfly[0].u_butterfly.u_cmul.product_im[31]``
4      603     ``u_port_c.sram_write_mask[0]``
5      603     ``u_port_c.sram_write_mask[13]``
6      603     ``u_port_c.sram_write_mask[32]``
7      603     ``u_port_c.sram_write_mask[43]``
=====  ======  ==========================================================

The trace found 4,823 scan flops, all of them chained. Placement repair
had put inverter pairs (``rebuffer`` cells) on some chain nets, so the trace
follows inverters and refuses a hop with an odd number of them. The bench's
report reads::

    scan flush: 1 copies, chains of 602 to 603 flops, 1526 shifts
    chain 0: pass, 923 bits back after 602 shifts
    chain 1: pass, 923 bits back after 603 shifts
    scan flush: PASS, 8 chains

The simulation itself takes under 0.1 s. Almost all of the wall time is the
build of the netlist.

3. Four-copy top
----------------

The four-copy run put the RTL test top around four copies of the placed
netlist, so each chain runs through all four copies in turn. Every chain
returned its pattern after 2,408 (chain 0) or 2,412 shifts, four times the
macro's lengths. The same bench also passed once with the test top's trial
routed netlist in place of the RTL top, with its port buffers and the hold
delay cells on ``scan_in``. That netlist came from an uncommitted working
tree, so the run is recorded as a trial only. The routed test top of a
commit has not been flushed.

4. Broken inputs
----------------

Each broken input was made from a copy of the placed netlist and its log.
What the trace and the bench said of each is listed below.

=====================================  =========================================  ===============================================
Fault                                  Trace                                      Bench
=====================================  =========================================  ===============================================
Flop 300 of chain 5 skips flop 299     fails: two flops reached from flop 298     fails: chain 5 returns after 602 shifts, not 603
First flops of chains 2 and 3 swap     fails at the first flop of chain 2         fails: chains 2 and 3 return their pattern at no
their scan inputs                                                                 delay, 432 of 923 bits wrong
A statement the trace cannot read      fails: assign statements are not traced    not run
Placement log without the chain line   fails: no chain report                     not run
Netlist missing                        not run                                    fails: no netlist
=====================================  =========================================  ===============================================

5. Four-state simulation
------------------------

The RTL of the macro ran in the simulator's four states with the kit's cell
and SRAM models, every register starting unknown. The placed netlist ran the
same bench with the kit's cell models and no delays. Reset is held low for
four cycles, and from cycle 4, the first after the internal reset has acted,
``w_smp_ready``, ``e_smp_valid``, ``e_ring_valid`` and ``scan_out`` are
judged in every cycle. ``e_smp_data``, ``e_smp_first`` and ``e_ring_data``
are judged while their valid is 1. After 300 idle cycles the run reads IDENT,
STATUS and CONFIG, writes CONFIG and reads it back, and sends eight beats,
which must pass through unchanged. Both copies of the RTL and the netlist
passed with no unknown output in 442 cycles, and no assertion of the RTL
fired.

On the netlist ``scan_out`` is unknown in every cycle, because it comes from
the last flop of each chain (``u_port_c.sram_write_mask`` and the
multipliers' product registers), which have no reset. ``scan_out`` has no
meaning in mode ``func``, so the netlist run leaves it unjudged
(``+scan_out_free``). The RTL ties it low, and there it is judged.

``e_smp_first`` is unknown in cycles 4 to 6 while ``e_smp_valid`` is 0. It
comes from the east head register of ``acq_stream``, which has no reset and
fills with the idle west input within three cycles. The interface gives
``e_smp_first`` no meaning while its valid is low, so the run shows these
cycles as a note and does not fail on them.

Both runs without reset failed as they must, each with 882 unknown values
of ``w_smp_ready`` and ``e_smp_valid`` from cycle 4 on. In the RTL run the
design's own assertions fire as well, from the second rising edge (12.8 ns)
on, once the delayed copy of ``rst_n`` is 1 over unknown state::

    ERROR: rtl/acq_accum.sv:298: [ProcAssertFail] concurrent assertion failed
    ERROR: rtl/acq_fft.sv:505: fft: stage starts while writes are in flight
    ERROR: rtl/acq_tableport.sv:79: table port: ring write meets a read
    ERROR: rtl/acq_tableport.sv:81: table port: replica read meets engine read
    ERROR: tests/xcheck/acq_xcheck_tb.sv:80: cycle 4: w_smp_ready is x

With reset applied from the first cycle, the table port's assertions did not
fire at time 0 or later, because they are disabled while the delayed reset is
unknown or low.

6. Not checked
--------------

The flush is a two-state simulation without delays, so it shows the chain
order and connection only. Hold on the shift paths is left to sign-off. The
four-state runs start no search, reset only once and do not reset in
mid-traffic.
