First floorplan and placement of the full macro
===============================================

.. image:: acq-place.png
   :width: 320

The picture shows the run place-first b2 (``make picture``): the logic column
on the west, the SRAM column flush with the east edge, the TopMetal1 straps
over the whole macro and the pins on the west, east and south edges.

1. Run
------

Both netlists of ``synth-first.rst`` (commit 99a2e22) were carried through
``make place``: floorplan with the scan swap, power grid, timing-driven global
placement, chain stitching, repair and legal placement. The floorplan check
(``make check-floorplan``) passed on both, with every check of the stages
clean (no constraint that matches nothing, check_setup clean, macros legal,
every supply pin connected, check_placement clean). Timing below was read
again in OpenROAD from the placed DEF, at the slow corner with the SDC's 5%
derates and 0.255 ns of uncertainty, on ideal clocks and wires estimated from
placement.

2. Floorplan
------------

The outline follows from the synthesized cells and the macros at 56%
utilization. The figures of both sizes are listed below.

==============================  ===================  ===================
Figure                          BUTTERFLIES = 2      BUTTERFLIES = 1
==============================  ===================  ===================
Die (um)                        1,296.00 x 1,946.70  1,262.40 x 1,893.78
Height over width               1.502                1.500
Core (um)                       1,280.64 x 1,931.58  1,247.04 x 1,878.66
Utilization at the start        55.9%                56.0%
Channel A (um)                  216.9                205.6
Channels W0, W1, W2 (um)        146.9                135.6
Feedthrough band (um)           158.5                150.9
Logic column width (um)         486.2                452.6
Scan chains                     8 of 602 to 603      8 of 566 to 567
==============================  ===================  ===================

The plan's numbers fit. The SRAM column takes 1,095.4 um of macros, the
least channel heights (130 um for A, 60 um for W0 to W2 and the band) and
two back-to-back halos of 10 um; the rest of the core's height is shared
equally by the five gaps in whole rows. The core is rounded up to whole
sites and rows, so the starting utilization lands just under 56%.

3. Timing
---------

Setup is met with margin at both sizes. The figures are listed below.

=========================  =================  =================
Figure                     BUTTERFLIES = 2    BUTTERFLIES = 1
=========================  =================  =================
WNS (ns)                   +0.669             +0.774
TNS (ns)                   0.000              0.000
Hold WNS, no repair (ns)   -0.71              -0.72
=========================  =================  =================

The six worst endpoints of BUTTERFLIES = 2, from ``report_checks``::

    u_fft.write_data_q[122]$_DFF_P_/D     7.83    7.16    0.67 (MET)
    u_fft.write_data_q[58]$_DFF_P_/D      7.85    7.13    0.72 (MET)
    u_table.read_data[14]$_DFFE_PP_/D     7.92    7.14    0.78 (MET)
    u_wipeoff.phase[31]$_DFFE_PP_/D       7.89    7.10    0.79 (MET)
    u_table.read_data[58]$_DFFE_PP_/D     7.92    7.13    0.79 (MET)
    u_table.read_data[20]$_DFFE_PP_/D     7.92    7.12    0.80 (MET)

The worst path starts at ``u_fft.pass_q[1]`` and runs through about 30 gates
of the engine's write data to ``u_fft.write_data_q``, with 1.5 ns in two
cells that drive long wires. The next are the table port's SRAM reads
(``u_lt`` to ``u_table.read_data``), the wipe-off phase accumulator
(``u_regs.doppler_step`` to ``u_wipeoff.phase``) and the butterflies'
multipliers. With one butterfly the SRAM reads of ``u_lt`` and ``u_acc``
lead. The hold misses lie at the SRAMs' data and mask pins and are left to
hold repair after the clock tree.

4. Not checked
--------------

These figures rest on ideal clocks: the tree, its skew and the SRAMs' clock
insertion are not in them, and the hold figure is before any repair. Nothing
was routed, so routing overflow, DRC and extracted timing are still open.
