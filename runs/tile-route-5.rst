.. =============================================================================
.. tile-route-5.rst  Tile with every follow-pin rail fed from the grid
.. =============================================================================

tile-route-5: tile with every follow-pin rail fed from the grid
===============================================================

Sign-off's IR check of tile-route-3 found VDD 27.687% and VSS 2.619% against
the top's 2.0%. The supply nodes of that run, read back from its voltage
files by region of the spine, place both drops at the north edge.

==================  ============  ============
Spine rows (um)     VDD worst     VSS worst
==================  ============  ============
0 to 584            1.09%         1.05%
584 to 590          1.91%         2.03%
590 to 594.27       27.69%        2.62%
==================  ============  ============

The rows run up to the die's edges, so the outer follow-pin rail of the north
row (VDD, y = 594.27 um) lay centred on the edge. The M5 VDD straps stopped at
593.753 um, because a via to that rail would stand half outside the die, and
only one strap at the west end of the spine (x = 189.2 um) reached it; the
far end of the rail, 97 um away, read 0.506 V. The south row's VSS rail had
the same shape at y = 0, with little current in it. The top 10 um of the spine
also lay above the last M6 pair (583.7 to 584.2 um) and hung on the M5 straps
alone.

Commit d46a8eb removes the rows on the north and south edges in the
partitions stage, before the taps (two rows; the top rail is now VSS at
594.0 um, which every VSS strap reaches), and sets the M6 pairs 5.4 um
further north (offset 5.913 um), so that the last pair lies at 589.1 to
589.6 um, 4.4 um below the north edge. The tile was rebuilt from its
partitions stage (``make PART_VIEW_STAGE=finish gds-tile tile-check
tile-views``, 11 min 15 s: place 43 s, clock tree 83 s, route 306 s, ECO
79 s, finish 28 s), on the partition of part-route-3.

==================================  =================  =================
Figure                              tile-route-3       tile-route-5
==================================  =================  =================
Setup WNS, tile, SS (sign-off)      +29.9 ps           +5.1 ps
Hold WNS, tile, FF (sign-off)       passed             +12.3 ps
Setup WNS, flat, SS                 +27.8 ps           +1.2 ps
Hold WNS, flat, FF                  +12.5 ps           +12.5 ps
Budget faults (func, shift)         4, 8               4, 4
Router violations, antenna          0, 0               0, 0
==================================  =================  =================

The worst setup path now starts at ``u_part0/cell_tag[0]``, fans out through
a select tree of 50 and 37 loads into the egress lanes, and ends on
``u_egress.g_port[3].u_lane.egr_cell_data[115]`` behind five hold buffers
(about 140 ps at SS), which the ECO's hold repair at FF put there. The margin
lost against tile-route-3 comes with the new placement; it was not traced
further.

Flat timing (``make flat-timing``) meets every path, and reports these budget
groups missed::

    FAIL slow.func: u_part0 out cell_* link_* fr_valid* fr_row*: max 695.9 ps against the budget of 650 ps
    FAIL slow.func: u_part1 out cell_* link_* fr_valid* fr_row*: max 666.5 ps against the budget of 650 ps
    FAIL slow.func: u_part6 in arr_data* wr_* rd_* lw_* fr_credit* core_reset: max 748.3 ps against the budget of 740 ps
    FAIL slow.func: u_part7 in arr_data* wr_* rd_* lw_* fr_credit* core_reset: max 755.8 ps against the budget of 740 ps
    FAIL slow.shift: u_part7 out ring_in_ready ring_out_valid ring_out_data* scan_out[1]: max 4703.7 ps against the budget of 4000 ps
    FAIL slow.shift: u_part7 in ring_in_valid ring_in_data* ring_out_ready ring_reset scan_in[1]: max 4545.5 ps against the budget of 4000 ps

The hold misses of tile-route-3 on the outputs of ``u_part0`` to ``u_part3``
are gone; the fast.shift session repeats the two ring port misses of
``u_part7`` (4364.0 and 4280.3 ps).

``make netsim netsim-fails`` on the routed netlists passes: the four chains of
12,075, 19,068, 19,068 and 1,745 flops trace and shift (19,148 shift cycles),
the reset from X passes at both levels, and each faulty netlist is refused.
``make static-ids`` finds every ``part_id`` tied to its number. The SLVT
share is 4.7% in the partition and 16.5% in the tile (79,001 cells).

Whole sign-off run
------------------

The layout was signed off whole at commit d46a8eb (``signoff run
signoff/gpb_tile.toml -j 13 --record``, 4 h 47 min), after the partition's
whole run with SIGNOFF PASS on the same GDS (part-route-3). Its last lines::

    PASS  routing      6 of 6 items passed, 17209 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gpb_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The one failure::

    FAIL  ir           1 of 2 items passed, 15483 s
            fail drop/VSS: 2.0993 % (at most 2), 14.7 mV at input18074 (188.757, 592.92)

VDD now drops 1.844% (at 188.757, 592.11), against 27.687% in tile-route-3.
Both worst nodes lie in the north-west corner of the spine, above the last
M6 pair and west of the first VSS strap on M5 (x = 194.64 um), where the
input buffers of the ingress pins stand. The rest of the spine drops at most
1.09% (VSS) below 584 um and 1.51% east of that strap. The row of
``signoff/pending`` was added after the run, so the run reads FAIL rather
than OPEN.

Every other check passed, among them DRC (576 of 2,880 windows, 0 judged
markers), LVS, routing (0 router violations; the markers at tile edges of
tile-route-3 did not come back as faults), grid, slack (setup +5.1 ps at SS,
hold +12.3 ps at FF, both modes), clocks (skew 28.7 ps, mean ``clk`` arrival
0.566 ns at SS), electrical, coverage (lines 99.8%, branches 99.6%), mutants
(96.7%, 100%) and levels. Power is 526.8 mW, 483.8 mW of it in the eight
partitions. The run took 4 h 47 min, most of it with one tool at a time, and
its routing check ran in the last 50 minutes.

Not checked: the VSS corner is not yet fixed (an M5 pair at the spine's west
edge, or the last M6 pair moved closer to the north edge, would feed it), and
no whole run was made with the partition budgets moved.
