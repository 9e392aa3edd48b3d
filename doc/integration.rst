.. =============================================================================
.. integration.rst  Integration notes for the gpb_tile hard macro
.. =============================================================================

==============================
Galeras-PB integration notes
==============================

1 Block
=======

Galeras-PB is delivered as one hard macro, ``gpb_tile``, which contains its eight bank partitions
(``gpb_part``) already placed and routed. The chip sees only the tile. Its function, ports and
registers are given in the Galeras-PB specification and the Galeras-PB interface specification.
These notes give what the chip needs to place, power, clock, constrain and test the tile. The
figures come from the routed tile and partition of the release run release-1.1, which built both
levels from a clean checkout at the release commit, and each names the run that made it. Both
levels give SIGNOFF PASS in that run, and the project's own checks pass.

The hand-off views are made from the routed layouts of both levels by ``make handoff``, which
writes them with their SHA-256 sums to ``build/handoff``, one folder a level. Each file is named
after its level. The copy described here was made by ``make handoff`` from the routed databases of
release-1.1. The views are listed below with the target that builds each, which ``make handoff``
calls with ``PART_VIEW_STAGE=finish`` so that the partition's views follow its routed layout.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Corner or mode
     - Target
     - Run
   * - ``gpb_tile.gds``
     - tile
     - all
     - ``make gds-tile``
     - release-1.1
   * - ``gpb_tile.lef``
     - tile
     - all
     - ``make tile-views``
     - release-1.1
   * - ``gpb_tile_slow.lib``, ``gpb_tile_typical.lib``, ``gpb_tile_fast.lib``
     - tile
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), mode ``func``
     - ``make tile-views``
     - release-1.1
   * - ``gpb_tile.v``
     - tile
     - all
     - ``make route-tile``
     - release-1.1
   * - ``gpb_tile_slow.spef``, ``gpb_tile_typical.spef``, ``gpb_tile_fast.spef``
     - tile
     - SS, TT and FF
     - ``make tile-spefs``
     - release-1.1
   * - ``gpb_tile.func.sdc``, ``gpb_tile.shift.sdc``
     - tile
     - modes ``func`` and ``shift``
     - copied from the constraints
     - commit of the copy
   * - ``gpb_part.gds``
     - partition
     - all
     - ``make gds-part``
     - release-1.1
   * - ``gpb_part.lef``
     - partition
     - all
     - ``make part-views``
     - release-1.1
   * - ``gpb_part_slow.lib``, ``gpb_part_typical.lib``, ``gpb_part_fast.lib``
     - partition
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), mode ``func``
     - ``make part-views``
     - release-1.1
   * - ``gpb_part.v``
     - partition
     - all
     - ``make route-part``
     - release-1.1
   * - ``gpb_part_slow.spef``, ``gpb_part_typical.spef``, ``gpb_part_fast.spef``
     - partition
     - SS, TT and FF
     - ``make part-spefs``
     - release-1.1
   * - ``gpb_part.func.sdc``, ``gpb_part.shift.sdc``
     - partition
     - modes ``func`` and ``shift``
     - copied from the constraints
     - commit of the copy

The chip sees only the tile's views. The partition's views serve flat timing of the chip across
the tile, with the partition's netlist and parasitics read into each of the eight instances.

Each timing view is written in a session of its own, with the cells of its corner alone and, for
the tile, the partition's view of the same corner. The views are written from the functional
constraints less ``set_driving_cell``, so that the chip's own drivers are counted once. Each
parasitics file is extracted from the final database with the platform's extraction rules in a
session of its own.

What each view leaves out is listed below. A figure that rests on something left out must be
taken from the flow or from the chip's own views.

.. list-table::
   :header-rows: 1

   * - View
     - Leaves out
   * - GDS
     - The layouts of the SRAMs, which are empty cells under the names of the macros
       (``fakeram_256x128``, ``fakeram7_256x32`` and ``fakeregfile_128x64``), and metal fill.
       The tile's GDS holds the partition's layout in all eight instances.
   * - LEF
     - Everything inside the outline but the pins and the obstructions that cover each layer. The
       tile's obstructions are cut to the L shape, so that the notch stays free on M1 to M9. The
       supply pins also list the tile's lower supply shapes, of which only the M9 straps are meant
       for connection. No antenna figures are given.
   * - Liberty
     - The ``shift`` mode, which the chip must time from the netlist, parasitics and ``shift``
       constraints. Path exceptions with ``-through`` or ``-to``, whose absence makes the views
       tighter than the tile's own timing, never looser. Power data, leakage included. SRAM timing rests on the
       typical-only model of the macros, derated by 10% both ways at every corner, so every figure
       through an SRAM is an estimate.
   * - Netlist
     - Supply connections. The tile's netlist holds the partitions as instances of ``gpb_part``,
       whose contents are in the partition's netlist. Both netlists include the filler and tap
       cells.
   * - SPEF
     - Corner differences. The platform's extraction rules hold one model, so the SS, TT and FF
       files carry the same parasitics, and the corners differ in their cells alone. The supply
       nets are not extracted. The tile's file covers the tile's own nets and ends at the
       partition pins, and the partition's file is read into each instance.
   * - SDC
     - The port budgets' reference. Each file sources the sign-off tool's SDC helper, whose
       ``at_mean_arrival`` sets the port budgets against the mean clock arrival at the level's
       registers. The chip's timer needs that helper, or the budgets must be given against the
       clock alone.

The constraints are copied from the commit that makes the copy, not from the run. The release
run release-1.1 was built with the constraint files of this copy.

The SRAMs are the kit's ``fakeram_256x128``, ``fakeram7_256x32`` and ``fakeregfile_128x64``, which
have abstracts and timing views but no layout. Their layout must be merged at the chip level from
the memory compiler's views of the same names.

2 Outline and pins
==================

The tile is a rectangle of 475.092 x 594.270 um less a south-west notch of 118.8 x 118.8 um, or
268,220 um2 (release-1.1, floorplan check). The notch is kept free on every layer, M1 to M9,
for the neighbouring ingress pipeline's TCAM. The LEF gives the bounding box as its size and
covers the rest of the L shape with obstructions, so the notch stays open to the chip's placer and
router.

The signal pins sit on two edges, on the vertical layers M5 and M7, as given below for the routed
tile of release-1.1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um from the west edge)
     - Pins
     - Ports
   * - North
     - 189.5 to 285.6
     - 1,190 (595 on M5, 595 on M7)
     - ingress, ring, clocks, resets, ``scan_en`` and ``scan_in``
   * - South, east of the notch
     - 137.3 to 337.7
     - 1,097 (549 on M5, 548 on M7)
     - egress and ``scan_out``

The position and layer of every pin, in order along its edge, are given in the Galeras-PB pin
order document, and the outline, partitions, grid and clock entry points in the Galeras-PB
floorplan note. The pin shapes are 24 nm wide and 84 nm deep on M5, and 32 nm wide and 70 nm deep
on M7. The chip must route to them from outside the tile on the same layers. Signals inside the
tile use M1 to M7 (release-1.1, router), so M8 and M9 over the tile carry only the tile's supply
straps.

3 Power
=======

The tile has one supply, ``VDD`` at 0.7 V, and one ground, ``VSS``. Each has 44 pin straps on M9,
1.6 um wide at a 10.8 um pitch, which run the whole height of the tile, or from the notch to the
north edge in the eleven columns over the notch (release-1.1). The chip's grid must drop onto
every M9 strap. The LEF also lists the tile's lower supply shapes as parts of the same pins,
but only the M9 straps are meant for connection.

The static IR drop budget is 3% per rail from the tile's M9 pins to every cell, shared out as 2.0%
in the top and 1.0% inside a partition. The figures below are computed with ideal supplies on the
M9 straps, with each ``fakeram_256x128`` at 4 mW and each other SRAM at 1.5 mW. The SRAMs' power
is taken from these values and their views alone, so the drops and the power are estimates. The
chip's own drop to the M9 straps is outside this budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Worst static drop in the top, VDD
     - 1.304%
     - release-1.1, sign-off
   * - Worst static drop in the top, VSS
     - 1.323%
     - release-1.1, sign-off
   * - Worst static drop inside a partition
     - 0.411% (VDD; VSS 0.402%)
     - release-1.1, sign-off
   * - Power of the tile, partitions included
     - 356.9 mW
     - release-1.1, sign-off
   * - Power of one partition
     - 39.43 mW
     - release-1.1, sign-off

4 Clocks and resets
===================

The tile takes two clocks, which are asynchronous to each other. Each has its own tree inside the
tile, which reaches the top's registers and the eight partition clock pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - 30 ps, 8 ps

The tree's insertion delay is carried by the timing views, so the chip's clock tree balances the
tile's ``clk`` pin against its other sinks with the latency given there. The views of release-1.1
give the latencies below for a rising edge at the clock pin, as their early
(``min_clock_tree_path``) and late (``max_clock_tree_path``) tables over pin slews from 0 to about
300 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Early latency (ps)
     - Late latency (ps)
     - Run
   * - ``clk``
     - SS
     - 431.6 to 485.7
     - 550.9 to 604.7
     - release-1.1, timing views
   * - ``clk``
     - TT
     - 321.8 to 359.2
     - 405.8 to 443.0
     - release-1.1, timing views
   * - ``clk``
     - FF
     - 255.9 to 279.3
     - 323.5 to 346.6
     - release-1.1, timing views
   * - ``ring_clk``
     - SS
     - 397.9 to 463.9
     - 439.7 to 505.6
     - release-1.1, timing views
   * - ``ring_clk``
     - TT
     - 296.7 to 345.6
     - 327.7 to 376.4
     - release-1.1, timing views
   * - ``ring_clk``
     - FF
     - 237.2 to 270.0
     - 262.5 to 295.2
     - release-1.1, timing views

In the routed tile at SS the ``clk`` tree reaches the partition clock pins 253.2 ps after the port
at the earliest and the top's registers 603.5 ps after it at the latest (release-1.1, routed
database with extracted parasitics). The partitions' own trees add 185.7 to 299.0 ps to their
registers and SRAM clock pins at SS (release-1.1, routed), so the registers of both levels are
clocked together. Flat timing of release-1.1 at SS finds every register and SRAM clock pin of
both levels clocked 440.4 to 613.1 ps after the ``clk`` port, and the mean arrival at the port
registers of each partition within 15.2 ps of that on the other side of its boundary. The sign-off
clocks check puts the mean ``clk`` arrival at the top's registers at 0.561 ns at SS, with
15.5 ps of skew (release-1.1, sign-off).

``rst_n`` and ``ring_rst_n`` are active low and may change at any time. Each passes a two-flop
synchronizer in its own domain inside the tile. The only timing they need is the 1.0 ns bound from
the pin to the synchronizer, which the tile meets inside. Each must be held for its minimum length
(Galeras-PB specification, section 3.6).

5 Constraints
=============

The tile's port budgets are the external delays of its SDC. They are set against the mean clock
arrival at the tile's registers, so a budget is the time that the chip can take outside the tile
when its own flip-flop at the far end is clocked at that mean arrival. The hold budget of every
port is 0 ps. The budgets in mode ``func`` are listed below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the tile
   * - ``ing_valid``, ``ing_qid``, ``ing_cell``
     - ``clk``
     - 450 ps input delay
   * - ``ing_credit``
     - ``clk``
     - 450 ps output delay
   * - ``egr_req_valid``, ``egr_req_queue``
     - ``clk``
     - 400 ps input delay
   * - ``egr_req_ready``, ``egr_req_avail``
     - ``clk``
     - 400 ps output delay
   * - ``egr_cell_valid``, ``egr_cell_done``, ``egr_cell_data``, ``egr_cell_error``
     - ``clk``
     - 520 ps output delay
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 500 ps
   * - ``scan_in[31:8]``, ``scan_out[31:8]``
     - ``clk``
     - 300 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - ``ring_clk``
     - 1.6 ns input delay
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 1.6 ns output delay
   * - ``scan_in[40:32]``, ``scan_out[40:32]``
     - ``ring_clk``
     - 2.0 ns

In mode ``shift`` every port has 4.0 ns on its clock. Every input is timed as driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. The timing views were written from an SDC
without the driving cell, so the chip's own drivers are counted once. Path exceptions with
``-through`` or ``-to`` are left out of the views, which makes the views tighter than the tile's
own timing, never looser.

Every crossing between ``clk`` and ``ring_clk`` lies inside the tile, behind a synchronizer or a
held request word, and is bounded there by one ``clk`` period. The chip needs no exception for
them.

5.1 Partition budgets
---------------------

The partition's port budgets are the external delays of its own SDC, set against the mean clock
arrival at the partition's registers in the same way as the tile's. They bind the tile's layout
rather than the chip, and matter to the chip only where it times flat across the tile with the
partition's netlist and parasitics (section 1). Each budget splits the period, less the 30 ps setup
uncertainty, into the share outside the partition, which the top uses, and the share left inside.
The hold budget is the least external delay. The outside must keep each input stable for at least
its hold budget after the mean arrival, and an output hold budget of -10 ps lets the top capture up
to 10 ps early while the partition keeps 10 ps of hold inside. The budgets are derived in the
Galeras-PB specification, section 13.6, and are listed below in ps. The hold budget of each group
is the same in both modes.

.. list-table::
   :header-rows: 1

   * - Port group
     - Ports
     - Direction
     - Clock
     - Budget, ``func``
     - Left inside, ``func``
     - Budget, ``shift``
     - Left inside, ``shift``
     - Hold budget
   * - Commands
     - ``arr_data``, ``wr_*``, ``rd_*``, ``lw_*``, ``fr_credit``, ``core_reset``
     - in
     - ``clk``
     - 755
     - 215
     - 4,000
     - 5,970
     - 25
   * - Results
     - ``cell_*``, ``link_*``, ``fr_valid``, ``fr_row``
     - out
     - ``clk``
     - 710
     - 260
     - 4,000
     - 5,970
     - -10
   * - Ring inputs
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``, ``ring_reset``
     - in
     - ``ring_clk``
     - 3,000
     - 970
     - 9,000
     - 970
     - 25
   * - Ring outputs
     - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``
     - 3,000
     - 970
     - 9,000
     - 970
     - 0
   * - ``clk`` scan inputs
     - ``scan_in[2:0]``
     - in
     - ``clk``
     - 800
     - 170
     - 6,000
     - 3,970
     - 25
   * - ``clk`` scan outputs
     - ``scan_out[2:0]``
     - out
     - ``clk``
     - 800
     - 170
     - 6,000
     - 3,970
     - 0
   * - Ring scan input
     - ``scan_in[3]``
     - in
     - ``ring_clk``
     - 3,000
     - 970
     - 6,000
     - 3,970
     - 25
   * - Ring scan output
     - ``scan_out[3]``
     - out
     - ``ring_clk``
     - 3,000
     - 970
     - 6,000
     - 3,970
     - 0
   * - Identity
     - ``part_id``
     - in
     - ``clk``
     - 650, four-cycle path
     - 3,320
     - 4,000, four-cycle path
     - 35,970
     - 0
   * - Scan enable
     - ``scan_en``
     - in
     - \-
     - held low by case analysis
     - \-
     - held high by case analysis
     - \-
     - \-

The eight partition instances stand in four pair rows. ``u_part0``, ``u_part2``, ``u_part4`` and
``u_part6`` are placed in R0 west of the spine, and ``u_part1``, ``u_part3``, ``u_part5`` and
``u_part7`` are mirrored (MY) east of it (release-1.1, DEF). Flat timing of release-1.1 judges
every budget in each of the eight contexts. The figures of mode ``func`` are listed below in ps.
The setup rows give the worst outside delay of the group at SS against its budget, and the hold
rows the earliest outside delay at FF and at SS against its hold budget. Where a partition port
meets a tile port with no register between, as the partition's scan ports and the ring ports of
``u_part7`` do, its outside delay includes the tile port's own budget (section 5).

====================  =========  ======  =======  =======  =======  =======  =======  =======  =======  =======
Port group            Check      Budget  u_part0  u_part1  u_part2  u_part3  u_part4  u_part5  u_part6  u_part7
                                         (R0)     (MY)     (R0)     (MY)     (R0)     (MY)     (R0)     (MY)
====================  =========  ======  =======  =======  =======  =======  =======  =======  =======  =======
Commands              setup, SS  755       443.2    507.3    557.8    582.4    580.5    576.5    610.5    635.2
\                     hold, FF   25         43.4     41.1     86.2     73.4    129.5    139.6    192.5    186.8
\                     hold, SS   25         78.7     75.9    146.5    127.6    204.1    221.7    292.6    290.8
Results               setup, SS  710       575.9    627.7    510.5    559.1    546.9    552.0    546.2    537.0
\                     hold, FF   -10        29.7     14.8     42.9     41.3     92.4     92.8     70.5     75.6
\                     hold, SS   -10        28.0     10.7     45.0     41.3    135.4    140.5    123.4    118.5
Ring inputs           setup, SS  3,000     373.7    376.8    483.5    496.2    781.9    728.3    968.3  2,027.6
\                     hold, FF   25         72.8     92.8     80.2     74.5     79.5     77.8     80.6     73.6
\                     hold, SS   25        146.6    162.2    154.0    136.9    148.3    144.9    150.1    139.2
Ring outputs          setup, SS  3,000     667.6    610.8    703.3    590.2    777.8    587.8    694.0  2,211.5
\                     hold, FF   0          71.9     93.8     63.6     77.6     64.6     76.8     64.3     76.7
\                     hold, SS   0         126.7    143.7     99.0    130.2    106.9    126.1    105.4    125.7
``clk`` scan inputs   setup, SS  800       475.1    413.5    574.6    506.7    624.2    602.0    629.6    643.5
\                     hold, FF   25         44.9     46.3    114.4     96.8    146.6    134.5    155.7    154.2
\                     hold, SS   25         81.8     86.4    228.1    164.4    261.7    218.6    272.5    270.9
``clk`` scan outputs  setup, SS  800       599.8    637.4    594.2    616.6    614.8    587.9    444.1    468.6
\                     hold, FF   0         188.4    207.0    170.7    189.4    154.4    157.2     94.5     98.5
\                     hold, SS   0         326.5    332.5    245.9    302.4    211.5    284.5    167.3    169.5
Ring scan input       setup, SS  3,000   2,219.9  2,235.1  2,166.4  2,165.5  2,382.0  2,387.9  2,465.4  2,562.8
\                     hold, FF   25         88.1     95.1     78.9     77.2    168.9    176.7    219.9    257.9
\                     hold, SS   25        190.0    208.0    139.3    135.5    325.0    335.2    396.5    486.9
Ring scan output      setup, SS  3,000   2,552.7  2,552.0  2,452.2  2,429.7  2,302.0  2,284.8  2,188.3  2,130.0
\                     hold, FF   0         331.7    317.2    254.2    249.8    172.1    169.1    131.5    105.0
\                     hold, SS   0         571.2    593.6    461.1    443.8    303.6    286.8    212.2    158.6
====================  =========  ======  =======  =======  =======  =======  =======  =======  =======  =======

Every budget is met in all eight contexts. In mode ``func`` the least setup margin outside a
partition is 82.3 ps (results of ``u_part1``) and the least hold margin is 16.1 ps (commands of
``u_part1`` at FF). The ``part_id`` inputs are tied to constants in the tile and are
not timed, and one of the 292 result pins is left unloaded by the tile and not timed either.

The worst outside delays of mode ``shift`` at SS are listed below in ps (release-1.1, flat
timing). The earliest outside delays of mode ``shift`` equal those of mode ``func`` above, at both
corners, and meet the same hold budgets. In ``shift`` the ring scan input is judged for hold among
the ring inputs, whose earliest outside delay is then 72.8 ps at FF (``u_part0``).

====================  ======  =======  =======  =======  =======  =======  =======  =======  =======
Port group            Budget  u_part0  u_part1  u_part2  u_part3  u_part4  u_part5  u_part6  u_part7
                              (R0)     (MY)     (R0)     (MY)     (R0)     (MY)     (R0)     (MY)
====================  ======  =======  =======  =======  =======  =======  =======  =======  =======
Commands              4,000     443.2    507.3    557.8    582.4    580.5    576.5    610.5    635.2
Results               4,000     575.9    627.7    510.5    559.1    546.9    552.0    546.2    537.0
Ring inputs           9,000     373.7    376.8    483.5    496.2    781.9    728.3    968.3  4,427.6
Ring outputs          9,000     667.6    610.8    703.3    590.2    777.8    587.8    694.0  4,611.5
``clk`` scan inputs   6,000   4,175.1  4,113.5  4,274.6  4,206.7  4,324.2  4,302.0  4,329.6  4,343.5
``clk`` scan outputs  6,000   4,299.8  4,337.4  4,294.2  4,316.6  4,314.8  4,287.9  4,144.1  4,168.6
Ring scan input       6,000   4,219.9  4,235.1  4,166.4  4,165.5  4,382.0  4,387.9  4,465.4  4,562.8
Ring scan output      6,000   4,552.7  4,552.0  4,452.2  4,429.7  4,302.0  4,284.8  4,188.3  4,130.0
====================  ======  =======  =======  =======  =======  =======  =======  =======  =======

In mode ``shift`` the least setup margin outside a partition is 1,437.2 ps (ring scan input of
``u_part7``). Flat timing of release-1.1 meets every path in both modes, with a worst setup slack
of +33.6 ps at SS and a worst hold slack of +7.3 ps at FF. Its paths through an SRAM rest on the
macros' typical-only timing model, derated as in the views (section 1), so their slacks are
estimates.

6 Scan
======

The tile has 41 full-scan chains, which the chip connects to its tester ports. ``scan_en`` high
selects shift in every scan flip-flop and opens every clock gate. Both clock ports then carry the
tester clock of mode ``shift``. Every scan input is on the north edge and every scan output on the
south edge. The chains are listed below, with their lengths as traced and shifted in simulation of
the routed netlists of release-1.1, where p is the partition (``u_part0`` to ``u_part7``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops, each
     - Contents, in shift order
   * - 0 to 7
     - ``clk``
     - 1,507 to 1,511 (12,075 in all)
     - top flip-flops on ``clk``, one column of the top each, from west to east
   * - 8 + 3p to 10 + 3p
     - ``clk``
     - 1,589
     - the three ``clk`` chains of partition p
   * - 32 + p
     - ``ring_clk``
     - 195
     - the ``ring_clk`` chain of partition p
   * - 40
     - ``ring_clk``
     - 185
     - top flip-flops on ``ring_clk``

The longest chain takes 1,589 shift cycles, or 15.9 us at the 100 MHz tester clock. The chains
are shifted in parallel, so a pattern needs no more. The chains do not cross between clocks, so no
lockup latch is needed inside the tile. The paths between the two clocks are not timed for
capture, because the clocks are asynchronous in mode ``func``, so a test pattern should pulse one
clock per capture or treat the flip-flops at the crossings as unknown.

The chip may join chains to save tester ports, but only chains of one clock, and with a lockup
latch at every join between two tiles, because their clock trees are not balanced to each other.
A joined chain takes the sum of its parts in shift cycles, so joining the nine ``ring_clk`` chains
of one tile (1,745 flip-flops) lengthens the pattern from 1,589 to 1,745 cycles, while joining two
``clk`` chains doubles it.

7 Open items
============

The design is signed off. The release run release-1.1 gives SIGNOFF PASS at both levels, with
+38.7 ps of setup at SS and +6.7 ps of hold at FF at the tile and +15.2 ps and +8.7 ps in the
partition, and the project's own checks pass. Paths through an SRAM are estimates at both levels
(section 1). The open items of the design are listed in the README of the repository, section 3.
