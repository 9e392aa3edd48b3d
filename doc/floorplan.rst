.. =============================================================================
.. floorplan.rst  Floorplan of the gpb_tile hard macro
.. =============================================================================

======================
Galeras-PB floorplan
======================

1 Tile
======

``gpb_tile`` is an L-shaped hard macro. Its eight bank partitions (``gpb_part``) stand in four
pair rows on both sides of a vertical spine, which holds the controller, the ingress buffers and
the read crossbar. The egress foot lies in the strip along the south edge east of the notch. The
layout of the tile with the partitions merged is shown below, with the cells on M1 in grey, the
signal routing of M3 to M5 as lines and the SRAMs, which are black boxes in the GDS, drawn dark
from their abstracts (``make merged-picture``). The picture was made from the GDS of release-1.1.

.. image:: images/gpb_tile_merged.png
   :width: 420
   :alt: Merged tile GDS with the partitions' SRAMs, cells and routing

Every figure below names the run that produced it. The figures of both levels come from the release
run release-1.1, which built both layouts from a clean checkout. Both levels give SIGNOFF PASS
there. The planned sizes and their derivations are given in the Galeras-PB specification,
section 13.

2 Outline and keep-outs
=======================

The outline is the bounding box less a square notch at the south-west corner. Its figures are
listed below.

=================================  ======================  ==================================
Figure                             Value                   Run
=================================  ======================  ==================================
Bounding box                       475.092 x 594.270 um    release-1.1, floorplan check
Height over width                  1.251                   release-1.1, floorplan check
Notch, south-west corner           118.800 x 118.800 um    release-1.1, floorplan check
Area of the L shape                268,220 um2             release-1.1, DEF
Area of the bounding box           282,333 um2             release-1.1, DEF
=================================  ======================  ==================================

The sizes follow from the partition, the spine and the grid on which the partitions stand. The width
is two partitions of 187.408 um and the 100.224 um spine of the settings, 475.040 um, rounded up to
whole sites of 0.054 um, which gives 475.092 um and widens the spine to 100.276 um. The pair pitch
is the partition height of 110.430 um plus the least channel of 3.0 um, rounded up to the 8.64 um
grid, or 120.960 um. The four rows take 3 x 120.960 + 110.430 = 473.310 um, and the north pair row
starts at 483.840 um, the lowest point of the grid at which they take no more than four fifths of
the height. The height is then 483.840 + 110.430 = 594.270 um. The notch takes a quarter of the
width and a fifth of the height, rounded to sites and rows, and is 118.800 um on each side. It ends
2.16 um below the lowest pair row.

The areas listed below are kept free of cells, routing or both.

=================================  ==============================================================
Keep-out                           Extent
=================================  ==============================================================
Notch                              placement blockage and obstructions on M1 to M9, and free on
                                   every layer of the tile's LEF
Rows on the north and south edges  removed, so that no follow-pin rail lies on the die's edge
Partition spine edges              rows stop 1.08 um short of each partition, which keeps its
                                   pins free
Channels between pair rows         no rows, so the channels carry wires alone
Partition columns                  no rows of the tile, and the tile's signals cross the
                                   partitions on M7 alone
=================================  ==============================================================

3 Pair rows and orientations
============================

Each pair row holds a west partition in R0, flush with the west edge, and an east partition in
MY, flush with the east edge. Both face their pin edge to the spine, and one partition layout
serves both orientations. The instances are placed as below (release-1.1). The origin is the
lower left corner of the instance's outline.

===========  =========  ====  ===========  ==================  ===============
Instance     Pair row   Side  Orientation  Origin (um)         Pin edge x (um)
===========  =========  ====  ===========  ==================  ===============
``u_part0``  0 (north)  west  R0           (0, 483.840)        187.408
``u_part1``  0 (north)  east  MY           (287.684, 483.840)  287.684
``u_part2``  1          west  R0           (0, 362.880)        187.408
``u_part3``  1          east  MY           (287.684, 362.880)  287.684
``u_part4``  2          west  R0           (0, 241.920)        187.408
``u_part5``  2          east  MY           (287.684, 241.920)  287.684
``u_part6``  3 (south)  west  R0           (0, 120.960)        187.408
``u_part7``  3 (south)  east  MY           (287.684, 120.960)  287.684
===========  =========  ====  ===========  ==================  ===============

Each corner lies on the 8.64 um grid, the least common step of the rows (0.27 um) and of the M4
and M6 tracks (0.048 and 0.064 um) that the partition's pins use, so a mirrored copy keeps every
pin on the tile's tracks. The pin order of both orientations is given in the Galeras-PB pin order
document.

4 Spine and foot
================

The spine runs from the lowest pair row (y = 120.960 um) to the north edge, between x = 187.408 um
and 287.684 um. The foot is the strip below the lowest pair row and east of the notch. Their
contents are listed below.

==============================  ================================================================
Region                          Contents
==============================  ================================================================
North end of the spine          controller, ingress buffers and the ring node, beside the
                                north pair and under the ingress, ring, clock, reset and scan
                                input pins
Spine between the pair rows     read lane merges of each pair row and the registers at the
                                ends of the spine hops, under the arrival and read buses
Foot                            egress request and output registers, under the egress and scan
                                output pins
==============================  ================================================================

The spine carries about 2,600 vertical wires on M5 and M7 (planned, Galeras-PB specification,
section 13.3). Its width and the placed cell areas are given below, the spine's also as a share
of its area.

==============================  ======================  ==================================
Figure                          Value                   Run
==============================  ======================  ==================================
Spine width                     100.276 um              release-1.1, DEF
Cells in the spine              8,160 um2, 17.2%        release-1.1, placement
Cells in the foot               771 um2                 release-1.1, placement
==============================  ======================  ==================================

5 Channels
==========

The partitions stand flush with the west, east and north edges, so only the gaps between pair
rows and the gap above the notch remain. Their widths are listed below, against the limit of
12 um for a plain channel.

==============================  ==========  ======================
Channel                         Width       Run
==============================  ==========  ======================
Between pair rows (three)       10.530 um   release-1.1
Lowest pair row to notch line   2.160 um    release-1.1
Partition to die edge           0           release-1.1
==============================  ==========  ======================

6 Partition
===========

The partition is a rectangle of 187.408 x 110.430 um. Its core stops 1.0 um short of the east edge,
so that the supply straps end clear of the pins there. Its figures are listed below.

==============================  ======================  ==================================
Figure                          Value                   Run
==============================  ======================  ==================================
Outline                         187.408 x 110.430 um    release-1.1, DEF
Core                            186.408 x 110.430 um    release-1.1, floorplan check
Utilization, placed             55.3%                   release-1.1, floorplan check
Utilization, sign-off           56.3%                   release-1.1, sign-off
Cells, placed                   30,300                  release-1.1, cell classes
==============================  ======================  ==================================

Every SRAM stands upright. The cell SRAMs face their pins east into 14 um channels, bank 0 hanging
from the north edge and bank 1 standing on the south edge, so that their columns interleave. The
link SRAMs stand at the west edge, also facing east, and the check SRAMs stand at the east edge
beside the 8 um pin channel and face their pins west into the logic. The placement of the routed
partition is given below (release-1.1), with the origin at the lower left corner of each macro.

================================  ======================  ===========  ==================  ================
Instance                          Macro                   Orientation  Origin (um)         Size (um)
================================  ======================  ===========  ==================  ================
``g_bank[0].u_bank.u_cell_high``  ``fakeram_256x128``     MY           (22.360, 26.400)    16.72 x 84.0
``g_bank[0].u_bank.u_cell_low``   ``fakeram_256x128``     MY           (53.080, 26.400)    16.72 x 84.0
``g_bank[1].u_bank.u_cell_high``  ``fakeram_256x128``     MY           (83.800, 0)         16.72 x 84.0
``g_bank[1].u_bank.u_cell_low``   ``fakeram_256x128``     MY           (114.520, 0)        16.72 x 84.0
``g_bank[0].u_bank.u_check``      ``fakeram7_256x32``     R0           (170.048, 68.400)   8.36 x 42.0
``g_bank[1].u_bank.u_check``      ``fakeram7_256x32``     R0           (170.048, 0)        8.36 x 42.0
``g_bank[0].u_bank.u_links``      ``fakeregfile_128x64``  MY           (0, 68.832)         8.36 x 33.6
``g_bank[1].u_bank.u_links``      ``fakeregfile_128x64``  MY           (0, 8.016)          8.36 x 33.6
================================  ======================  ===========  ==================  ================

The instance names are those of the SRAM wrappers, each of which holds one macro ``u_macro``.
Every macro has a halo of 1.0 um.

The partition's signal pins all lie on its east edge (x = 187.408 um), on M4 and M6, which in
the tile faces the spine. From north to south they hold the arrival lanes, then the commands,
clocks, ring, scan and identity pins, then the results, which go on down the spine to the foot.
The pin counts are listed below (release-1.1).

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Signal pins                     1,638 (1,089 on M4, 549 on M6)
Span along the east edge        y = 1.040 to 109.164 um
Supply pins                     ``VDD`` and ``VSS`` straps on M6
==============================  ==========================================

7 Power grid
============

The tile has one supply, ``VDD`` at 0.7 V, and one ground, ``VSS``. The partition brings its supply
on M6 straps, onto which the tile's M7 straps drop, and the tile's pins are its M9 straps. The
straps of each level are listed below by layer. A pitch is that of one ``VDD`` and ``VSS`` pair,
and the spacing lies between the two straps of a pair.

=====  ===========  ======  ========  =======  ========  =====================================
Level  Layer        Width   Spacing   Pitch    Offset    Extent
=====  ===========  ======  ========  =======  ========  =====================================
Tile   M1, M2       0.018   \-        rows     0         follow-pin rails of the spine and foot
                                                         rows
Tile   M5           0.120   0.072     10.8     0.300     spine and foot
Tile   M6           0.288   0.096     10.8     5.913     spine and foot, last pair 4.4 um below
                                                         the north edge
Tile   M7           0.544   0.224     10.8     2.0       whole tile, dropping onto the
                                                         partitions' M6
Tile   M8           1.6     1.0       10.8     2.0       whole tile
Tile   M9           1.6     1.0       10.8     2.0       whole tile, 44 pin straps a net
Part   M1, M2       0.018   \-        rows     0         follow-pin rails
Part   M5           0.120   0.480     5.4      4.6       core
Part   M5           0.120   0.480     2.7      0.5       over each SRAM, joining its M4 bars
Part   M6           0.288   0.480     5.4      1.0       core, the partition's supply pins
=====  ===========  ======  ========  =======  ========  =====================================

All dimensions are in micrometres. One more M5 pair of the tile stands at each end of the spine's
rows and at the east end of the foot's rows, where the follow-pin rails would otherwise be fed from
one end only.

The static IR drop budget is 3% of the supply per rail from the tile's M9 pins to every cell,
shared out as 2.0% in the tile and 1.0% in a partition. The drops of the two levels add, and
their sums are listed below. The worst nodes of the two levels need not lie on one path, so each
sum is an upper bound.

=====  ========================  ========================  ============  ======
Rail   Tile                      Partition                 Sum           Budget
=====  ========================  ========================  ============  ======
VDD    1.304%                    0.411%                    1.715%        3%
VSS    1.323%                    0.402%                    1.725%        3%
Run    release-1.1, sign-off     release-1.1, sign-off
=====  ========================  ========================  ============  ======

The figures are computed with each ``fakeram_256x128`` at 4 mW and each other SRAM at 1.5 mW, and
the SRAMs' power is taken from these values and their views alone, so the drops are estimates.

8 Clocks
========

The tile takes two clocks, ``clk`` and ``ring_clk``, on its north edge near the middle of the
spine.
Each level builds its own trees, and the tile's trees reach the partitions' clock pins on their
spine edge. The entry points are listed below.

=====  ============  ==========  =====  ======================  ==================
Level  Port          Edge        Layer  Position (um)           Run
=====  ============  ==========  =====  ======================  ==================
Tile   ``clk``       north       M7     x = 231.760             release-1.1
Tile   ``ring_clk``  north       M7     x = 234.512             release-1.1
Part   ``clk``       east        M4     y = 41.580              release-1.1
Part   ``ring_clk``  east        M6     y = 37.904              release-1.1
=====  ============  ==========  =====  ======================  ==================

The insertion delays from each clock port to its sinks are listed below, as the earliest and the
latest arrival of a rising edge. They were read from the routed databases of the named runs with
their extracted parasitics and the functional constraints, whose 5% derates they include. The
tile's figures count the partitions' clock pins as sinks, and its earliest sink is a partition
clock pin in every row. The partition's figures include the SRAM clock pins. Each SRAM is clocked
through a clock gate of its own fed from the tree, and the earliest ``clk`` sink of the partition
is an SRAM clock pin at both corners. The flat rows count the sinks of both levels from the tile's
clock ports.

=====  ============  ======  ============  ============  ==========================
Level  Clock         Corner  Earliest      Latest        Run
=====  ============  ======  ============  ============  ==========================
Tile   ``clk``       SS      253.2 ps      603.5 ps      release-1.1
Tile   ``clk``       FF      148.7 ps      346.3 ps      release-1.1
Tile   ``ring_clk``  SS      346.1 ps      500.6 ps      release-1.1
Tile   ``ring_clk``  FF      200.0 ps      290.1 ps      release-1.1
Part   ``clk``       SS      185.7 ps      299.0 ps      release-1.1
Part   ``clk``       FF      104.7 ps      164.6 ps      release-1.1
Part   ``ring_clk``  SS      80.9 ps       100.3 ps      release-1.1
Part   ``ring_clk``  FF      42.4 ps       54.8 ps       release-1.1
Flat   ``clk``       SS      440.4 ps      613.1 ps      release-1.1, flat timing
Flat   ``clk``       FF      254.3 ps      352.3 ps      release-1.1, flat timing
Flat   ``ring_clk``  SS      415.1 ps      503.0 ps      release-1.1, flat timing
Flat   ``ring_clk``  FF      238.2 ps      290.1 ps      release-1.1, flat timing
=====  ============  ======  ============  ============  ==========================

The tile's tree counts the partition's latency inside, which its timing view carries, so each
partition clock pin is reached about that much ahead of the tile's own registers. In flat timing
the mean ``clk`` arrival at the port registers of each partition lies within 15.2 ps of that at the
registers on the other side of its boundary at SS, and within 9.1 ps at FF (release-1.1, flat
timing). The mean ``clk`` arrival at the tile's registers is 0.561 ns at SS with 15.5 ps
of skew (release-1.1, sign-off).

9 Scan
======

The scan ports of both levels lie among the pins of their edges. At the tile, ``scan_en`` and the
``scan_in`` bus stand on the north edge between the clock and reset pins, and the ``scan_out`` bus
stands on the south edge between egress ports 1 and 2, below the spine. At the partition,
``scan_en`` and the ``scan_in`` and ``scan_out`` buses stand on the spine edge among the
commands. Each ``scan_in`` bit and the ``scan_out`` bit of the same index form one chain, and every
chain keeps to one clock. The chains, their clocks and lengths are listed in the Galeras-PB
integration notes, section 6, and the position of every scan pin in the Galeras-PB pin order
document.
