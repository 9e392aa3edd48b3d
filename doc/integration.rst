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
figures come from the routed tile of run tile-route-5 unless another run is named.

The hand-off views are made from the routed layouts of both levels by ``make handoff``, which
writes them with their SHA-256 sums to ``build/handoff``, one folder a level. Each file is named
after its level. The copy described here was made from the routed databases of tile-route-5 and
part-route-3. The views are listed below with the target that builds each, which ``make
handoff`` calls with ``PART_VIEW_STAGE=finish`` so that the partition's views follow its routed
layout.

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
     - tile-route-5
   * - ``gpb_tile.lef``
     - tile
     - all
     - ``make tile-views``
     - tile-route-5
   * - ``gpb_tile_slow.lib``, ``gpb_tile_typical.lib``, ``gpb_tile_fast.lib``
     - tile
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), mode ``func``
     - ``make tile-views``
     - tile-route-5
   * - ``gpb_tile.v``
     - tile
     - all
     - ``make route-tile``
     - tile-route-5
   * - ``gpb_tile_slow.spef``, ``gpb_tile_typical.spef``, ``gpb_tile_fast.spef``
     - tile
     - SS, TT and FF
     - ``make tile-spefs``
     - tile-route-5
   * - ``gpb_tile.func.sdc``, ``gpb_tile.shift.sdc``
     - tile
     - modes ``func`` and ``shift``
     - copied from the constraints
     - commit of the copy
   * - ``gpb_part.gds``
     - partition
     - all
     - ``make gds-part``
     - part-route-3
   * - ``gpb_part.lef``
     - partition
     - all
     - ``make part-views``
     - part-route-3
   * - ``gpb_part_slow.lib``, ``gpb_part_typical.lib``, ``gpb_part_fast.lib``
     - partition
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), mode ``func``
     - ``make part-views``
     - part-route-3
   * - ``gpb_part.v``
     - partition
     - all
     - ``make route-part``
     - part-route-3
   * - ``gpb_part_slow.spef``, ``gpb_part_typical.spef``, ``gpb_part_fast.spef``
     - partition
     - SS, TT and FF
     - ``make part-spefs``
     - part-route-3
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

The constraints are copied from the commit that makes the copy, not from the run. The
partition's budgets were moved after tile-route-5 (Galeras-PB specification, section 13.6), so the
partition's SDC files of this copy are newer than part-route-3, whose timing views were written
from the budgets before the move. The next run of both levels brings layouts and constraints
together again.

The SRAMs are the kit's ``fakeram_256x128``, ``fakeram7_256x32`` and ``fakeregfile_128x64``, which
have abstracts and timing views but no layout. Their layout must be merged at the chip level from
the memory compiler's views of the same names.

2 Outline and pins
==================

The tile is a rectangle of 475.092 x 594.270 um less a south-west notch of 118.8 x 118.8 um, or
268,220 um2. The notch is kept free on every layer, M1 to M9, for the neighbouring ingress
pipeline's TCAM. The LEF gives the bounding box as its size and covers the rest of the L shape with
obstructions, so the notch stays open to the chip's placer and router.

The signal pins sit on two edges, on the vertical layers M5 and M7, as given below for the routed
tile of tile-route-6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um from the west edge)
     - Pins
     - Ports
   * - North
     - 189.5 to 285.6
     - 1,190
     - ingress, ring, clocks, resets, ``scan_en`` and ``scan_in``
   * - South, east of the notch
     - 137.3 to 337.7
     - 1,097
     - egress and ``scan_out``

The position and layer of every pin, in order along its edge, are given in the Galeras-PB pin
order document, and the outline, partitions, grid and clock entry points in the Galeras-PB
floorplan note. The pin shapes are 24 nm wide and 84 nm deep on M5, and 32 nm wide and 70 nm deep
on M7. The chip
must route to them from outside the tile on the same layers. Signals inside the tile use M1 to M7, so M8 and M9 over the tile carry only the
tile's supply straps.

3 Power
=======

The tile has one supply, ``VDD`` at 0.7 V, and one ground, ``VSS``. Each has 44 pin straps on M9,
1.6 um wide at a 10.8 um pitch, which run the whole height of the tile. The chip's grid must drop
onto every M9 strap. The LEF also lists the tile's lower supply shapes as parts of the same pins,
but only the M9 straps are meant for connection.

The static IR drop budget is 3% per rail from the tile's M9 pins to every cell, shared out as 2.0%
in the top and 1.0% inside a partition. The figures below were computed with ideal supplies on the
M9 straps, with each ``fakeram_256x128`` at 4 mW and each other SRAM at 1.5 mW. The chip's own
drop to the M9 straps is outside this budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Worst static drop in the top, VDD
     - 1.84%
     - tile-route-5, sign-off
   * - Worst static drop in the top, VSS (over the 2.0% share)
     - 2.10%
     - tile-route-5, sign-off
   * - Worst static drop inside a partition
     - 0.624%
     - part-route-3, sign-off
   * - Power of the tile, partitions included
     - 526.8 mW
     - tile-route-5, sign-off
   * - Power of one partition
     - 60.47 mW
     - part-route-3, sign-off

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
tile's ``clk`` pin against its other sinks with the latency given there. At SS the tile's ``clk``
tree reaches the partition clock pins 281.7 ps after the port at the earliest and the top's
registers 611.2 ps after it at the latest. The partitions' own trees add about 258 ps to their
registers, so the registers of both levels are clocked together. The mean ``clk`` arrival at the
top's registers is 0.566 ns at SS, with 28.7 ps of skew (tile-route-5, sign-off).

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

6 Scan
======

The tile has 41 full-scan chains, which the chip connects to its tester ports. ``scan_en`` high
selects shift in every scan flip-flop and opens every clock gate. Both clock ports then carry the
tester clock of mode ``shift``. Every scan input is on the north edge and every scan output on the
south edge. The chains are listed below, with their lengths in the routed netlists of run
tile-route-9 (the same as in tile-route-6), where p is the partition (``u_part0`` to ``u_part7``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops, each
     - Contents, in shift order
   * - 0 to 7
     - ``clk``
     - 1,509 or 1,510 (12,075 in all)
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
of one tile (1,745 flip-flops) keeps the pattern at 1,589 cycles, while joining two ``clk`` chains
doubles it.

7 Open items
============

The design is not signed off. The items still open, with their figures, are listed in the
README's targets table and in the sign-off pending list of the repository.
