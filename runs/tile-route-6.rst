.. =============================================================================
.. tile-route-6.rst  Both levels with balanced scan chains
.. =============================================================================

tile-route-6: both levels with balanced scan chains
===================================================

The longest scan chain of tile-route-5 held 19,068 flip-flops, the ``clk``
chains of four partitions joined end to end, which took 190.7 us of shift a
pattern at the 100 MHz tester clock. A tile that a chip carries eight times
needs far shorter chains, so the chains of both levels were cut to at most
2,000 flip-flops (Galeras-PB specification, section 3.2). This is the reason
for the RTL change of this run: ``gpb_part`` widens its scan ports from two
to four and ``gpb_tile`` from four to 41, and every partition chain now meets
scan ports of the tile at both ends instead of the next partition.

The partition stitches its ``clk`` flops in three stripes of equal count and
its ``ring_clk`` flops in a fourth chain, each in an even number of bands so
that it starts and ends at the spine-facing edge. The top stitches its
``clk`` flops in eight columns of equal count, from the north edge to the
south edge, and its ``ring_clk`` flops in chain 40. Both levels were rebuilt
from synthesis on the working tree of a75d64e with this change (``make
PART_VIEW_STAGE=finish gds-part part-views``, 7 min 22 s, then ``make
PART_VIEW_STAGE=finish gds-tile``, 14 min 47 s, four threads). The partition
run is part-route-4; the die stays 187.408 x 110.430 um at 55.2% placed
utilization.

The first partition of this run gave its clk scan ports a budget of 850 ps in
``func``, which left 120 ps inside, and missed setup by 23 ps on every chain
end, where the repair had put a hold buffer::

    scan_out[1] (output)                  362.66  385.99  -23.33 (VIOLATED)

At 800 ps they meet, and flat timing finds at most 771.4 ps used outside
(``u_part1/scan_out[2]``, slow.func) and 721.8 ps outside the scan inputs
(``u_part7``). The tile's ports of the partition chains take 400 ps in
``func``, against 500 ps for its own chains, because their wire along the
spine lies outside the partition.

==================================  =================  =================
Figure                              tile-route-5       tile-route-6
==================================  =================  =================
Longest chain                       19,068 flops       1,589 flops
Shift of one pattern, 100 MHz       190.7 us           15.9 us
Chains, partition and tile          2, 4               4, 41
Setup WNS, partition, SS (flow)     +10.8 ps (a)       +1.7 ps
Hold WNS, partition, FF (flow)      +12.4 ps (a)       +6.0 ps
Setup WNS, tile, SS (flow)          +5.1 ps (b)        +15.6 ps
Hold WNS, tile, FF (flow)           +12.3 ps (b)       +13.9 ps
Setup WNS, flat, SS                 +1.2 ps            +2.0 ps
Hold WNS, flat, FF                  +12.5 ps           +7.2 ps
Budget faults (func, shift)         4, 4               0, 0
Router violations, antenna          0, 0               0, 0
SLVT share, partition and tile      4.7%, 16.5%        1.5%, 14.5%
==================================  =================  =================

(a) part-route-3, sign-off. (b) sign-off. The figures of this run come from
the finish stage's own timing and from ``make flat-timing``; no sign-off run
was made.

``make netsim netsim-fails`` on the routed netlists passes. The trace gives
1,589 flops on each partition ``clk`` chain, 195 on its ring chain, 1,509 or
1,510 on each top ``clk`` chain and 185 on chain 40, with no clock change and
no lockup, and every chain shifts its pattern (1,669 shift cycles)::

    scan-shift-part: PASS in 1.7 s, build/gpb_part/final.v: 4 chains of 1589 1589 1589 195 flops, 1669 shift cycles at 10.0 ns
    scan_chains: PASS: 41 chains, 51956 flops
    scan_chains: FAIL: chain 0 holds 3018 flops, more than 2000
    trace of two joined chains (tile): refused, as it must

The chain trace now bars a chain longer than 2,000 flops, and refuses a copy
of each netlist with chains 0 and 1 joined. The floorplan checks of both
levels, the partition's refusal of a moved pin, the tile's refusal of a turned
partition, the equivalence proof of the placed partition (EQUIVALENT) and
``make static-ids`` pass.

Not checked: no sign-off run was made at either level, so slack, IR drop,
DRC, LVS and the equivalence of the tile's macro pins are open on this
layout. The partition's setup margin at SS fell to +1.7 ps in the flow's own
report, on a command input behind three hold buffers
(``arr_data_q[376]``), and its slow timing view reads -0.3 ps; neither was
traced further.
