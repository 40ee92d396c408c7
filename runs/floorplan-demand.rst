Floorplan demand and placement regions
======================================

The SRAM channels W0, W1 and W2 are planned to hold each buffer port's
registers beside the SRAM pins that they drive and read, and the feedthrough
band to hold the stream stages. On both builds measured, the placer spreads
engine logic into the band and into W1 and puts about a quarter of port A's
registers outside W0, while the logic column stays at 39% density. At the
west ends of the band and of W1 the wires then ask for up to 136% of the
horizontal tracks that global routing leaves for them, and the global routes
overflow there. Placement regions that keep each port's cells in its own channel and
the engine's cells in the logic column, during global placement only, cut the
global-route overflow of the launch-fix netlist from 4,034 to 531 tracks and
raise the worst setup slack after the global-route repair from -0.65 to
+0.31 ns, for 2 to 6% more wire. Channel heights set from the measured demand
gave no further gain. Detailed routing was not run.

1. Builds read
--------------

The builds below were read, never written. The tables come from ``make
demand`` (``scripts/floorplan_demand.tcl``) with ``DEMAND_BUILD`` set to the
build's folder. The pictures are generated files, drawn by ``make
congestion-picture`` (``scripts/congestion_picture.tcl``).

============  ==============================================================
Build         Contents
============  ==============================================================
main          The default build of the RTL without the launch fix (commit
              7b84fe1, route-first c's floorplan), as read at 06:05 UTC.
              It was built again by another run from 06:17, so its tables
              and picture are those of the first reading.
launch fix    Run rtl-fix b: the RTL of commit e74952e, which equals that of
              e6b5ab0, on four threads. The default flow of e6b5ab0 built
              again on four threads (``make THREADS=4 groute``) wrote
              ``3_place``, ``4_cts`` and ``5_1_grt`` equal to it byte for
              byte, so it is the unchanged flow on this netlist.
============  ==============================================================

The demand script stops on a layout without global routes where the
global-route stage is read, and the picture script on a table that is not a
gcell table. Each was seen to stop on such an input.

The launch-fix layouts of this record have a die of 1,295.52 x 1,946.70 um,
because the outline still follows the synthesized area at commit e6b5ab0.

2. Placement density
--------------------

Density is the area of the standard cells whose centre lies in a region,
fill cells left out, over the area of the rows in it. A channel or the band
spans the core from the logic column's east edge (the macros' west edge
less the 10 um halo) to the core's east edge. The figures are listed below
after placement (``3_place``) and after the global-route stage
(``5_1_grt``), which adds the clock tree and the cells of repair and hold.

===============  ========  ===========  ==========  ==========  ==========  ==========
Region           Height    Rows (um2)   Main,       Main,       Fix,        Fix,
                 (um)                   placed      global      placed      global
                                                    routes                  routes
===============  ========  ===========  ==========  ==========  ==========  ==========
Logic column     1,931.58  938,563      39.2%       40.8%       39.2%       41.1%
Channel A        216.94    153,160      45.9%       49.6%       45.5%       50.0%
Channel W0       146.94    96,100       37.7%       61.8%       38.7%       50.7%
Band             158.46    108,113      54.7%       55.8%       54.6%       56.9%
Channel W1       146.94    99,103       54.2%       67.0%       54.0%       66.8%
Channel W2       146.94    96,100       41.3%       44.5%       41.1%       53.4%
===============  ========  ===========  ==========  ==========  ==========  ==========

On the launch fix the band holds 5,034 cells at placement, where the plan
puts only the stream stages, and W1 holds 3,025, of which about 800 are
port B's own.

3. Global-route demand
----------------------

The router's gcell grid (7.2 um) holds each layer's tracks as capacity, and
as usage the wires plus the tracks held back for detailed routing and those
under blockages. Usage over capacity is therefore 100% where a layer's
adjusted capacity is full, and about 150% where every Metal3 track is used.
Overflow counts the tracks over the adjusted capacity, summed over the
region's gcells. The figures of the horizontal layers and of Metal2 are
listed below. Metal4 overflows by at most 11 tracks in any channel or the
band, and TopMetal1, of which the power straps leave two tracks a gcell, by
up to 64.

===============  ===============  ===============  ===============  ===============
Region           Main, Metal3     Main, Metal5     Fix, Metal3      Fix, Metal5
                 overflow, worst  overflow, worst  overflow, worst  overflow, worst
===============  ===============  ===============  ===============  ===============
Logic column     321, 135%        55, 112%         95, 129%         9, 106%
Channel A        2, 106%          0, 94%           0, 100%          0, 94%
Channel W0       93, 124%         23, 111%         1, 106%          0, 100%
Band             1,857, 153%      555, 118%        182, 118%        108, 106%
Channel W1       1,828, 150%      606, 118%        1,854, 153%      400, 118%
Channel W2       1, 106%          0, 100%          5, 106%          0, 100%
===============  ===============  ===============  ===============  ===============

Metal2 overflows by 598 tracks in main's logic column and by 73 in the launch
fix's, and by 91 and 78 in W1. No gcell edge of either build is short of
tracks, as the router reports::

    [INFO GRT-9010] 5520 gcell edges exceed the adjusted capacity by 8876 tracks; all have free tracks.
    [INFO GRT-9010] 2585 gcell edges exceed the adjusted capacity by 4411 tracks; all have free tracks.

The first line is main's, the second the launch fix's, each after the
global-route repair. The earlier form of the launch fix (rtl-fix a) failed
at the band, where its router read::

    [WARNING GRT-1285] 1080 nets must cross the edge of the area from (511.2, 777.6) to (1296.5, 950.4) um, but at these settings the router counts 734 tracks across it, so the route can't finish.

The pictures show the Metal3 demand over its adjusted capacity on the global
routes of main (first) and of the launch fix (second), with the macros left
blank. Main's was drawn at the first reading. The west halves of the band
and of W1 are full in both.

.. image:: floorplan-main.png
   :width: 200

.. image:: floorplan-fix.png
   :width: 200

4. Wires along the channels
---------------------------

The wires of a channel run east from the logic column to the SRAM pins, on
Metal3 and Metal5, so its busiest gcell column, next to the logic column,
bounds its height. Each um of height gives 3.0 to 3.2 tracks on these two
layers after the tracks held back. The busiest column of each channel and
the height at which its wires would take 90% of the adjusted capacity are
listed below.

===========  ========  ===============  ===============  ===============
Region       Height    Main: wires,     Fix: wires,      Regions: wires,
             (um)      height at 90%    height at 90%    height at 90%
===========  ========  ===============  ===============  ===============
Channel A    216.94    397, 143 um      377, 136 um      404, 146 um
Channel W0   146.94    468, 172 um      399, 147 um      439, 161 um
Band         158.46    666, 239 um      515, 185 um      450, 162 um
Channel W1   146.94    626, 218 um      632, 221 um      415, 145 um
Channel W2   146.94    284, 104 um      410, 150 um      359, 131 um
Sum          816.22    876 um           839 um           745 um
===========  ========  ===============  ===============  ===============

Cell area sets a second bound. At 65% density, with 24 um of each channel
lost to the halos, channel A needs about 172 um for the 76,500 um2 of the
launch fix and the regions run needs about 159 um. Without regions the
wires of both builds ask for more height than the 816.22 um that the column
leaves for its five gaps, and a taller channel draws more cells, so heights
alone cannot meet the demand. With the regions the five gaps need 758 um,
and the heights of the regions run below were tried.

===========  ========  =========
Gap          Now (um)  Tried (um)
===========  ========  =========
Channel A    216.94    177.66
Channel W0   146.94    166.32
Band         158.46    166.06
Channel W1   146.94    154.98
Channel W2   146.94    151.20
===========  ========  =========

Heights alone were tried as well: 162.54, 147.42, 179.29, 185.22 and
141.75 um in the same order, which follow the launch fix's demand where the
column allows.

5. Registers against their SRAM pins
------------------------------------

Each SRAM's pins lie on the edge that faces its channel, so a port's request
registers drive the pins and its read data registers take the data from
them. The distance is measured from a register's centre to the pins that it
reaches through at most three cells, in x plus y. The figures at placement
are listed below, for the request and read data registers of each port.

======  =========  ============================  ============================  ============================
Port    Channel    Main: outside own channel,    Fix: outside own channel,     Regions: outside own
                   mean and max distance         mean and max distance         channel, mean and max
======  =========  ============================  ============================  ============================
A       W0         115 of 406, 168 and 813 um    110 of 406, 154 and 641 um    0 of 406, 76 and 336 um
B       W1         77 of 406, 112 and 920 um     79 of 406, 109 and 902 um     0 of 406, 64 and 646 um
C       W2         40 of 406, 100 and 1,281 um   39 of 406, 100 and 1,242 um   0 of 406, 66 and 532 um
======  =========  ============================  ============================  ============================

On the launch fix, port A's registers outside W0 stand in the band, in W1
and in the logic column, 355 um on average from their pins, and port C's 22
request registers in the logic column stand 702 um from theirs.

The engine's registers have no SRAM pin of their own. The read words
(``word0_q``, ``word1_q``) take a word from every port, the write data
register (``write_data_q``) feeds every port, and each butterfly works on
words of every buffer, so no part of the engine belongs to one port. The
engine's registers in the channels and the band, and the distance to the
cells that each drives, are listed below.

================  =========  ===============================  ===============================
Registers         Count      Fix: in channels or band,        Regions: in channels or band,
                             mean and max to loads            mean and max to loads
================  =========  ===============================  ===============================
Read words        128        68, 302 and 857 um               0, 135 and 386 um
Write data        128        66, 64 and 615 um                0, 224 and 908 um
Twiddle           32         18, 480 and 891 um               0, 78 and 327 um
Butterflies       726        196, 97 and 862 um               0, 113 and 543 um
================  =========  ===============================  ===============================

Main's figures differ from the launch fix's by a few registers. Half of the
read words stand in W1, up to 857 um from the butterfly logic that they
load, as the worst path of Third routing of the macro, Section 1.2, shows.

6. Placement regions
--------------------

In the router's placement a region holds its own cells in its box and keeps
every other cell out. The netlist is flat, and only registers, clock gates
and the SRAMs' ties keep their unit's name. The regions therefore take a
unit's logic by its loads: a cell whose loads all belong to one unit joins
it, so each unit takes the logic that computes its registers' inputs, and a
cell that feeds two units, such as a port's request multiplexer between the
engine and a client, stays free. Nets of more than 64 pins, such as resets
and selects, are not followed. The regions of ``flow/settings.tcl`` are
listed below, with the cells that they took on the launch fix.

========  ==============================  ====================================  ======  ===========
Region    Instances by name               Box                                   Cells   Share of box
========  ==============================  ====================================  ======  ===========
port_a    ``u_port_a.*``, ``u_wb0_*``     Channel W0                            976     26%
port_b    ``u_port_b.*``, ``u_wb1_*``     Channel W1                            776     25%
port_c    ``u_port_c.*``, ``u_wb2_*``     Channel W2                            782     25%
engine    ``u_fft.*``                     Logic column from x = 150 um, from    15,251  56%
                                          the foot of W2 to the head of W0
========  ==============================  ====================================  ======  ===========

The regions hold only through global placement (``flow/guides.tcl``).
Kept through legal placement, they moved the buffers of repair, which no
region takes, by up to 725 um, and setup at placement fell to +0.34 ns.
They would also keep the hold cells of the SRAM pins out of the channels.
Three other forms failed and are not kept:

- Regions of the port registers alone kept their read data multiplexers out
  of the channels, with -0.44 ns at placement, and the other logic crowded
  into the band. Global routing stopped with 21,126 edges short of tracks
  and 3,332 nets across the band.
- Regions of the named registers alone, for the engine and the ports, kept
  the engine's logic out of the engine's box, with -6.03 ns at placement.
- Regions marked as guides placed every cell as these did.

The other units were left free. Their places, as the mean x of their
registers and the y range of the middle 80% of them, are listed below.

=============  ======================  ======================
Unit           Fix (um)                Regions (um)
=============  ======================  ======================
Stream         123, 753 to 1,038       96, 412 to 755
Wipe-off       191, 662 to 1,523       533, 809 to 1,727
Replica        561, 1,157 to 1,610     140, 1,259 to 1,625
Engine         570, 223 to 1,096       388, 499 to 964
Butterfly 0    272, 219 to 522         289, 170 to 646
Butterfly 1    631, 590 to 934         291, 753 to 1,142
Accumulation   766, 1,632 to 1,724     816, 1,617 to 1,724
=============  ======================  ======================

The engine's box takes the logic column east of x = 150 um from W2 to W0,
so the stream moves below the band's west pins and the wipe-off spreads from
the band to channel A, away from W0, whose port takes the captured words.
The order that the data flow asks for, the stream and the wipe-off at the
west pins beside the band, the replica and the accumulation at the mouth of
channel A and the engine between the mouths of W0 and W2, is therefore met
only in part.

7. Results
----------

Each run was built on four threads from the launch fix's netlist, from the
floorplan to the global-route stage and its repair. The runs were made with
copies of the stage scripts while ``flow/guides.tcl`` was written, and run
regions was built again by the committed flow with ``make THREADS=4
groute``. Seed 2 is ``global_placement -random_seed 2``. Setup is at the
slow corner on estimated wires, before and after the global-route repair.
Overflow is the router's, after its first global route.

===========================  =========  =========  ============  ============  =========  =============  =====
Run                          Setup at   HPWL at    Tree latency  Overflow,     Wire       Setup before,  TNS
                             placement  placement  (ns)          tracks on     (um)       after repair   after
                             (ns)       (um)                     edges                    (ns)           (ns)
===========================  =========  =========  ============  ============  =========  =============  =====
Unchanged                    +0.64      2,153,089  2.86 to 3.09  4,034, 2,393  3,788,946  -1.70, -0.65   -2.24
Unchanged, seed 2            +0.61      2,173,833  1.60 to 1.82  4,506, 3,149  3,886,369  -2.69, -0.61   -2.34
Regions                      +0.68      2,667,303  1.73 to 1.94  531, 377      3,997,161  +0.30, +0.31   0.00
Regions, seed 2              +0.49      2,660,922  2.76 to 3.00  512, 372      3,958,626  -1.06, +0.46   0.00
Regions and heights          +0.51      2,682,936  2.94 to 3.16  878, 655      3,954,189  +0.43, +0.61   0.00
Regions and heights, seed 2  +0.68      2,714,995  1.73 to 1.98  475, 366      4,038,642  -0.16, +0.50   0.00
Heights alone                +0.72      2,134,039  1.75 to 1.99  2,764, 1,807  3,650,036  -0.26, -0.05   -0.07
Heights alone, seed 2        +0.75      2,133,044  1.77 to 1.99  2,589, 1,779  3,642,719  -0.46, +0.47   0.00
Engine from 100 um           +0.50      2,734,384  2.94 to 3.21  1,059, 781    4,019,586  -1.29, +0.38   0.00
Engine from 100 um to band   +0.69      2,520,779  2.45 to 2.71  987, 678      3,998,918  +0.47, +0.74   0.00
===========================  =========  =========  ============  ============  =========  =============  =====

No run left a gcell edge short of tracks. The regions cut the overflow by
87 to 89% over two seeds, and every run with regions met setup after the
global-route repair, where the unchanged flow missed by 0.61 to 0.65 ns.
Setup after repair varies by up to 0.5 ns between seeds of one form, so
the overflow is the firmer of the two figures.

The channels and the band of run regions overflow on Metal3 by 4 tracks
(W0), 2 (band), 3 (W1) and 0 (W2), against 1, 182, 1,854 and 5. The wire
grows by 1.9 to 5.5% after global routing and the HPWL by 24% at
placement, since the engine's logic is drawn together west of the channels
and the other units make room for it. The heights on top of the regions did
not lower the overflow further, 878 and 475 tracks against 531 and 512.
An engine box from x = 100 um, and one from x = 100 um that ends at the
head of the band and leaves the mouth of W0 free, raised it to 1,059 and
987 tracks. The second met setup by +0.74 ns with 5% less HPWL than run
regions, and overflowed the band by 116 Metal3 tracks. Heights alone cut it by a
third and lowered the wire by 4 to 6%, but W1, at 185 um, drew more cells
and overflowed on Metal3 by 980 tracks.

The clock tree's latency moves between 1.6 and 3.2 ns from one placement to
the next, with and without the regions, as the tree builder's depth
changes (Launch stall at START, Section 5). The setup before repair follows
it. The edge paths were read again from the global-route databases with the
flow's constraints, at the slow corner. On run regions the worst setup from
a west input is +1.93 ns (+2.09 ns unchanged), to an east output +2.28 ns
(+1.99 ns) and to ``w_smp_ready`` +2.68 ns (+2.57 ns).

.. image:: floorplan-regions.png
   :width: 200

The picture shows the Metal3 demand of run regions, drawn as those of
Section 3.

8. State
--------

The regions are committed on the floorplan branch and are part of its
default flow (``make place``). With them the launch-fix netlist reaches the
end of global routing with 87% less overflow, no channel over its Metal3
capacity by more than 4 tracks and setup met, where the unchanged flow
overflows W1 by 1,854 Metal3 tracks and misses setup. They are ready to be
taken into the default flow for a full layout, on the condition that
detailed routing, the repair rounds and sign-off then pass on them, since
none of those has been run. The channel heights stay as they are. An empty
``place_regions`` gives the unchanged placement. The project's floorplan
check (``make check-floorplan``) and its test on broken layouts (``make
test-check-floorplan``) pass on run regions. The regions stop placement on
a pattern that takes no cell and on a gap that the column lacks, and were
seen to do so.

The following were not run or not judged:

- Detailed routing, the repair rounds on extracted wires, the path repair,
  hold at the fast corner on extracted wires, and every sign-off group.
- The clock limits. The tree builder's own estimate of latency passes
  2.7 ns in five of the ten runs, with and without regions, and is left to
  the clock tree's own work.
- Main's netlist was not placed with regions.
- A region for the stream or the wipe-off, and the order of the logic
  column as a whole. A region keeps every other cell out, so each region
  must take all of its unit's logic, which a flat netlist gives only by the
  search above.
- The count of gcells short of tracks in each region is an estimate, which
  takes the tracks held back as the layer's share of the gcell's tracks; it
  agrees with the router's count of none on every build read.
- Two seeds were tried of each of the first four forms, and one of the
  two other engine boxes.
- The runs have an outline 1,295.52 um wide. The regions follow the macros'
  places, but another outline was not tried.
- The register distances are read at placement, before the clock tree and
  hold repair, and reach SRAM pins through at most three cells.
