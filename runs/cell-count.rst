Cell Count by Origin
====================

``make cell-breakdown`` counts the macro's standard cells by origin in the
synthesized netlist and in every stage DEF of a build, from legal placement
to the final layout. It classes each instance by the names and masters that
the flow gives it: synthesized names, the repair steps' prefixes
(``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``, ``wire``,
``eco_path``, ``remap``, ``hold``), the port buffers (``input``,
``output``), the trunk (``clock_trunk``), the tree (``clkbuf_``), the scan
outputs (``scan_out_buffer_``), diodes and fill. The buffers and inverters
fed from ``scan_en`` are traced through the nets and counted as the scan
enable tree. Every buffer or inverter on a clock net must be a trunk or tree
cell, and every trunk or tree cell must sit on a clock net. A missing file,
a line that it cannot read, a count that differs from the DEF's header or an
instance that fits no class fails the target.

1. Run
------

The counts below are those of run route-third e, the layout of commit
7b84fe1 with ``BUTTERFLIES`` = 2. When they were read, the main build was
being rebuilt for the next layout, and its netlist and placed DEF were
already new. The later stage DEFs were copied out of it before they were
replaced, and the netlist and placed DEF were taken from the clean-checkout
build, which holds the same files as route-first c. Route-third e shares
every stage up to ``5_3_eco`` with route-first c. Every synthesized instance
name in the copied ``4_cts.def`` is in that netlist. The files are listed
below.

==================================  ========================================  ========================
Files                               Source                                    sha256, first 8 digits
==================================  ========================================  ========================
``synth.v``, ``3_place.def``        Clean-checkout build of commit e4aecbb,   e7339d53, 0eceb51c
                                    the same files as route-first c's folder
``4_cts.def`` to ``5_3_eco.def``    Main build, copied before the rebuild     ``4_cts.def`` 41da6ed6,
                                                                              ``5_3_eco.def`` b7d16a71
``5_4_paths.def`` to ``final.def``  Main build, copied before the rebuild     ``final.def`` 83853e57
==================================  ========================================  ========================

The command was::

    make cell-breakdown CELLS_BUILD=FOLDER

It took 35 s and printed::

    Cells                               synth    3_place      4_cts    5_1_grt    5_route    5_2_eco    5_3_eco  5_4_paths  5_5_paths      final
    Logic from synthesis               35,595     32,916     32,546     32,546     32,546     32,546     32,546     32,546     32,546     32,546
    Logic remapped by repair                0        687        984        984        984        984        984        984        984        984
    Tie cells                              10      1,243      1,243      1,243      1,243      1,243      1,243      1,243      1,243      1,243
    Scan output buffers                     0          8          8          8          8          8          8          8          8          8
    Scan enable tree                        0        899        836        838        838        838        838        838        838        838
    Port buffers                            0          0        107        107        107        107        107        107        107        107
    Repair buffers and inverters            0      5,062      5,005      5,323      5,323      5,382      5,389      5,401      5,402      5,402
    Clock trunk                             0          0          4          4          4          4          4          4          4          4
    Clock tree                              0          0      1,460      1,460      1,460      1,460      1,460      1,460      1,460      1,460
    Hold delay cells                        0          3      1,303      1,325      1,325      1,355      1,355      1,355      1,355      1,355
    Hold buffers                            0          2        452        555        555      1,842      1,962      1,979      1,982      1,982
    Antenna diodes                          0          0          0          0         13         13         13         13         13         13
    Standard cells placed              35,605     40,820     43,948     44,393     44,406     45,782     45,909     45,938     45,942     45,942
    SRAM macros                             8          8          8          8          8          8          8          8          8          8
    Fill cells, not counted                 0          0          0     77,422     77,430     76,849     76,765     76,704     76,702     76,702
    Scan flops among the logic              0      4,823      4,823      4,823      4,823      4,823      4,823      4,823      4,823      4,823
    Hold cells before SRAM pins             0          5      1,718      1,798      1,798      2,566      2,638      2,647      2,648      2,648
    Synthesis cells removed                 0      2,688      3,058      3,058      3,058      3,058      3,058      3,058      3,058      3,058
    cell_breakdown: final places 45,942 standard cells (/var/cache/aveiro-acq/b3i-cells/third-e)

2. Reading
----------

Synthesis gives 35,605 standard cells. The layout removes 3,058 of them and
adds 13,395, so the final layout places 45,942, 39% over the estimate of
about 33,000 in the requirements. The totals after placement (40,820), after
the repair rounds (45,909 at ``5_3_eco``) and at the end (45,942) equal the
cell counts recorded for place-first b2, route-first c and route-third e.

Repair adds most of the growth. Placement brings 5,062 buffers and
inverters, 687 remapped cells and 1,242 tie cells, one for each tied SRAM
pin, where synthesis had shared ten ties. The tree adds 1,464 cells. Hold
repair adds 3,337 hold cells in all, 1,750 of them after the tree and 1,317
in the first repair round on extracted wires. Of these, 2,648 drive SRAM
pins directly or through other hold cells. Hold repair also sized 93 repair buffers and 15
port buffers into delay cells, which are counted under their own origin.
The scan enable tree holds 838 buffers and inverters for the 4,823 scan
flops, and the scan outputs take 8 buffers. The flops themselves are
swapped for scan flops in place.

3. Checks on broken inputs
--------------------------

The script behind the target was run once on each of the broken build
folders below, made outside the repository from the same files. It exited
with code 1 each time and printed the message shown.

========================================  ============================================================
Input                                     Message after cell_breakdown: FAIL
========================================  ============================================================
``5_route.def`` missing                   missing .../5_route.def
``rebuffer1905`` renamed ``mystery1905``  instance mystery1905 of master sg13g2_buf_1 fits no class
in ``final.def``
One component line taken out of           .../4_cts.def: COMPONENTS declares 43956, read 43955
``4_cts.def``
A clock leaf inverter renamed             rebuffer999999 (repair) on clock net clknet_14_20__f__00514_
``rebuffer999999`` in ``4_cts.def``       is no clock tree cell
========================================  ============================================================

4. Not checked
--------------

- The target reads a routed build, which continuous integration does not
  make, so it is not part of ``make test``.
- The classes rest on the instance names that the flow's tools give. A new
  prefix fails the target, and a tool that reused a known prefix for other
  cells would be counted under that prefix.
- Hold cells count as before an SRAM pin only through chains of hold cells.
  A hold cell whose path to the pin passes a repair buffer is not counted
  there.
