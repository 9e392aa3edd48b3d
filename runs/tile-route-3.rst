.. =============================================================================
.. tile-route-3.rst  Tile with the ring chain stitched behind the partitions
.. =============================================================================

tile-route-3: tile with the ring chain stitched behind the partitions
=====================================================================

The top's ring_clk flops were stitched ahead of ``u_part0``'s ring chain,
which rewired that partition's scan input away from ``scan_in[3]`` as the
RTL has it, and sign-off's equivalence compares macro inputs. At commit
96cd654 they are stitched between ``u_part7`` and ``scan_out[3]``. The tile
was rebuilt from its scan stage on the floorplan and partition of
tile-route-2 (``make PART_VIEW_STAGE=finish gds-tile tile-check``).

==================================  =================  =================
Figure                              tile-route-2       tile-route-3
==================================  =================  =================
Setup WNS, tile alone, SS           met                +17.7 ps
Hold WNS, tile alone, FF            met                +31.7 ps
Setup WNS, flat, SS                 +2.2 ps            +27.8 ps
Hold WNS, flat, FF                  +11.7 ps           +12.5 ps
Budget faults (func, shift)         4, 6               4, 8
==================================  =================  =================

Sign-off's equivalence and rtl checks pass on it
(``signoff run signoff/gpb_tile.toml --only equiv,rtl``)::

    PASS  equiv        6 of 6 items passed, 213 s
    PASS  rtl          7 of 7 items passed, 464 s

The scan shift simulation traces and shifts all four chains (12,075, 19,068,
19,068 and 1,745 flops), and the reset from X passes, on its routed netlist.
The floorplan check finds chain 3's 185 top flops behind ``u_part7``. Flat
timing finds the outputs of ``u_part0`` to ``u_part3`` at -8.9 ps at least
against a hold budget of 0 in slow.func, and the ring ports of ``u_part7``
in shift at 4.52 ns in and 4.79 ns out against 4.0 ns, where they meet the
tile's ring ports directly. No whole sign-off run was made on this layout.

Whole sign-off run
------------------

The layout was signed off whole at commit f3bc252 (``signoff run
signoff/gpb_tile.toml -j 14 --record``), after the partition's whole run
with SIGNOFF PASS on the same GDS. Its DRC ran the deck on 576 of the die's
2,880 windows, on 14 cores, in about 50 minutes. Every check passed but
these::

    FAIL  structure    5 of 6 items passed
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[3]
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row gpb_tile:drc: remove the row
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 27.687 % (at most 2), 194 mV at hold24554 (286.281, 594.27)
            fail drop/VSS: 2.619 % (at most 2), 18.3 mV at hold24394 (188.757, 591.3)

Passed: lock, size, design, bench, equiv, coverage (lines 99.8%, branches
99.6% by the design bench alone), placement, gatesim, rtl, mutants (29 of 30,
20 of 20), crossings, grid, lvs, power, macros, electrical, parasitics,
slack, corners, exceptions, clocks, constrained and sdc. The routing check,
which sign-off runs over the die in tiles, was still running after the IR
verdict, when these records were written; its verdict and the levels and
record steps are not in this record. By then the router check had found 309 markers
(180 Lef58EolKeepOut, 46 Min Width, 41 Lef58SpacingEndOfLine, 29 Metal
Spacing and 14 Corner Spacing). Its reports, read after the run, cover seven
vertical strips of the die, each checked on a grid of 17 um tiles and then of
21.3 um tiles. In the four strips that both grids had covered, no marker of
one grid stands at the same place in the other, so these are the markers at
tile edges that the check leaves out, not faults of the layout. The flow's own router check of the routed tile
(finish stage) found no violation either.

The structure fault: when chain 3 was moved behind ``u_part7``, the port
was taken off the net of ``u_part7/scan_out[1]``, which kept the name
``scan_out[3]``. Sign-off's netlist, written from the layout, then joins that
net to the port, which the chain's last buffer drives. The flow's own
netlist escaped the name, so the scan simulation did not see it. The fix
(commit 0b6bf3a) renames the net; see tile-route-4.

The VDD drop: of 2.7 million supply nodes, the lowest lie on the follow-pin
rail of the top row of the spine, at the north edge (y = 594.27 um) between
x = 180 and 290 um, where the input and hold buffers of the ingress pins
stand. The rail reads 0.506 V against 0.7 V at its worst, so it is fed only
from far away; the grid's vias do not reach this edge rail in the spine. VSS
drops 2.62% near the same corner (188.8, 591.3). Not yet fixed.
