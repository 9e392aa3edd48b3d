.. =============================================================================
.. tile-route-9.rst  Partition budgets closed on the routed hops
.. =============================================================================

tile-route-9: partition budgets closed on the routed hops
=========================================================

Flat timing of tile-route-5 met every path but found six partition budget
groups missed at SS::

    FAIL slow.func: u_part0 out cell_* link_* fr_valid* fr_row*: max 695.9 ps against the budget of 650 ps
    FAIL slow.func: u_part7 in arr_data* wr_* rd_* lw_* fr_credit* core_reset: max 755.8 ps against the budget of 740 ps
    FAIL slow.shift: u_part7 out ring_in_ready ring_out_valid ring_out_data* scan_out[1]: max 4703.7 ps against the budget of 4000 ps

Two causes were found. The commands had no hold budget in ``shift``, so the
partition put two or three hold buffers between each command pin and its
input register, about 90 ps of the hop at SS. The top was closed against the
partition's timing views alone, which let a hop into a pin that is quick
inside the partition arrive past its budget while the whole path met.

1 Changes
---------

The layouts were rebuilt four times, each on the last, with the scan chains
of tile-route-6 and the router settings of tile-cells-1 merged in.

=============  ===================================================================================
Run            Change and result
=============  ===================================================================================
tile-route-7   Commands 770 ps with 25 ps of hold in both modes, results 710 ps, ring ports 5.0 ns in
               ``shift``, a 10 ps setup margin in the partition, and the top's repair stages hold
               each partition input to its budget less 15 ps (b3baabd); the partition's outline
               frozen at 409 rows of 3,452 sites (aa742b5). Flat timing: 0 budget faults, but
               setup -5.9 ps from ``scan_in[30]`` into ``u_part7`` at its 400 ps ``func`` budget.
               The partition's sign-off missed setup by 6.6 ps on 24 command inputs, each behind
               three hold buffers, while the top used at most 726 ps of the 770 ps.
tile-route-8   Commands 755 ps, and the tile's ports of the partition chains 300 ps in ``func``
               (0ff97ff). Flat timing passes (setup +35.2 ps, hold +0.3 ps). The partition's
               sign-off (part-route-5) missed hold at FF by 4.0 ps on three ``scan_in`` paths,
               whose hold budget was 0 ps::

                   fail hold/func/FF: -0.003955 ns (at least 0), scan_in[1] to arr_data_q[699]$_DFF_P_/SI

tile-route-9   The ``clk`` scan inputs of the partition keep 25 ps of hold in both modes, as flat
               timing gave them at least 55 ps (122ca71). The partition is part-route-6.
=============  ===================================================================================

Both levels were built with ``make PART_VIEW_STAGE=finish THREADS=8 gds-part
part-views``, then ``gds-tile tile-check tile-views`` (part-route-6: 487 s of
stages, tile-route-9: 497 s). Both routed with 0 router and 0 antenna
violations. The budgets, with the margins that tile-route-9 and part-route-6
leave on each side, are derived in section 13.6 of the Galeras-PB
specification.

2 Results
---------

==================================  ============  ============  ============  ============
Figure                              tile-route-5  tile-route-7  tile-route-8  tile-route-9
==================================  ============  ============  ============  ============
Setup WNS, flat, SS                 +1.2 ps       -5.9 ps       +35.2 ps      +28.1 ps
Hold WNS, flat, FF                  +12.5 ps      +1.8 ps       +0.3 ps       +0.5 ps
Budget faults, func and shift       4, 4          0, 0          0, 0          1, 1
Clock faults (skew, insertion)      not judged    0             0             0
Worst pair skew at a boundary, SS   not judged    45.9 ps       40.1 ps       45.4 ps
Partition sign-off, slack           pass          setup -6.6    hold -4.0     pass
==================================  ============  ============  ============  ============

The one budget fault of tile-route-9 is a hold budget at SS::

    FAIL slow.func: u_part1 out cell_* link_* fr_valid* fr_row*: min -0.9 ps against the budget of 0 ps, at u_part1/link_next[5]

The path itself meets hold by 9.5 ps or more. The partition keeps 29.6 ps of
output hold inside at FF, so an output hold budget of -10 ps would close it;
that change was not made in this run, and the fault stays in
``signoff/pending``.

The other own checks pass on the routed netlists of tile-route-9 and
part-route-6, and each refuses its faulty inputs::

    scan-shift-tile: PASS in 5.2 s, build/gpb_tile/final.v: 41 chains of 1509 ... 185 flops, 1669 shift cycles at 10.0 ns
    reset-sim-tile: PASS in 4.4 s, build/gpb_tile/final.v: 8 control and 5 data outputs
    static_ids: PASS, 8 partitions tied to their numbers
    PASS: SLVT share 3.7% is within 35.0%
    PASS: SLVT share 13.2% is within 35.0%

The refusal of a shifted clock arrival in ``make flat-timing-fails`` moved
the arrival by 120 ps, which left tile-route-9's ``u_part2`` under the 700 ps
insertion limit, so the refusal passed the faulty record and the target
failed. It now moves the arrival by 250 ps (d889b35), and every refusal
holds.

Sign-off's checks of the tile were run on their own on tile-route-9, each
with its own output folder::

    signoff run signoff/gpb_tile.toml --only slack,electrical,clocks -j 6
    PASS  electrical   13 of 13 items passed, 3308 s
    PASS  slack        36 of 36 items passed, 3309 s
    signoff run signoff/gpb_tile.toml --only ir -j 2
    PASS  ir           2 of 2 items passed, 2840 s
          drop/VDD: 1.4404 % (at most 2), 10.1 mV at u_part2 (18.544, 414.227)
          drop/VSS: 1.5433 % (at most 2), 10.8 mV at u_part1 (455.641, 534.336)

The worst setup slack of the slack check's reports is +38.4 ps at SS and the
worst hold slack +0.6 ps at FF. The partition's whole run on part-route-6
gave SIGNOFF PASS with 28 checks (``--record``).

Not checked in this record: the whole sign-off run of the tile on
tile-route-9, which takes about five hours, and so its DRC, LVS, routing,
equivalence and function checks on this layout. The clocks check of the
``--only`` run had not ended when this record was written.

Whole sign-off run
------------------

The tile's whole run, ``signoff run signoff/gpb_tile.toml -j 13 --record``
from a worktree at commit f5f39de with the layouts of this record, started at
03:36 UTC on 25 December 2026. The machine was shut down at about 08:00 UTC,
before the routing check and the levels, goals and record steps had ended,
and its output folder, log and record were lost with it. The checks that had
reported by then (DRC and LVS among them) passed, but no line of their
reports was kept, so this record holds no figure from that run and the
tile's whole sign-off stays unrun on a kept record. The release run of
``make signoff`` from a clean checkout replaces it.
