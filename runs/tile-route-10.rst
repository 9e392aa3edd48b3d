.. =============================================================================
.. tile-route-10.rst  Hold budgets of the results and the ring
.. =============================================================================

tile-route-10: hold budgets of the results and the ring
=======================================================

Flat timing of tile-route-9 met every path and every setup budget, but found
one hold budget missed at SS::

    FAIL slow.func: u_part1 out cell_* link_* fr_valid* fr_row*: min -0.9 ps against the budget of 0 ps, at u_part1/link_next[5]

The path met hold by 9.5 ps. The top captures the results of ``u_part1`` a
little before the mean clock arrival of the partition's registers, which a
budget of 0 ps does not allow, while the partition's output registers kept
29.6 ps of hold at FF. Two findings of the design review were open on the
same constraints: the ring inputs had no hold budget (D4), and in ``shift``
the insides of a ring hop between two partitions could take 9.94 ns of the
9.97 ns (D9).

1 Changes
---------

The partition's constraints alone were changed, in both modes (6b4eddf):

=======================================  =============  =============
Port group                               tile-route-9   tile-route-10
=======================================  =============  =============
Results, hold budget                     0 ps           -10 ps
Ring inputs and ``scan_in[3]``, hold     0 ps           25 ps
Ring ports, ``shift``                    5.0 ns         9.0 ns
=======================================  =============  =============

A results hold budget of -10 ps lets the top capture up to 10 ps early and
keeps 10 ps of hold inside the partition. Both levels were rebuilt from the
floorplan on (``make PART_VIEW_STAGE=finish THREADS=6 gds-part part-views``,
then ``gds-tile tile-check tile-views``; 394 s of partition stages and 411 s
of tile stages), with 0 router and 0 antenna violations at both levels. The
partition is part-route-7.

The budget reader of flat timing took the negative hold budget for an
option and left the results' hold unjudged in the first pass. It now reads
negative values, stops on a port delay that it cannot read in full, and
``make flat-timing-fails`` shows it refusing two changed copies of the
partition's SDC::

    build/flat/refusals/option.sdc: budgets: port delays given with -10ps are not supported
    build/flat/refusals/novalue.sdc: budgets: cannot read the port delay '-clock clk -min {cell_* link_* fr_valid* fr_row*}'

2 Results
---------

Flat timing (``make flat-timing``) and the partition's port slack (``make
part-port-slack``) on the routed netlists and parasitics give:

===================================  ==============  ===============
Figure                               tile-route-9    tile-route-10
===================================  ==============  ===============
Setup WNS, flat, SS                  +28.1 ps        +23.1 ps
Hold WNS, flat, FF                   +0.5 ps         +2.9 ps
Budget faults, func and shift        1, 1            0, 0
Clock faults (skew, insertion)       0               0
Skew of the means, SS                22.7 ps         37.2 ps
Worst pair skew at a boundary, SS    45.4 ps         46.1 ps
Latest port register, SS             576.7 ps        628.0 ps
Results, earliest outside, SS        -0.9 ps         0.9 ps
Results, earliest outside, FF        8.7 ps          14.1 ps
Partition placed cells               32,142          31,592
Tile placed cells                    65,395          63,648
===================================  ==============  ===============

Every budget is met in all eight contexts, in both modes and both corners.
The partition's hold buffers fell from 3,369 to 2,729 and the tile's from
9,040 to 7,060 (``make cell-classes``). The ring inputs, whose hold is now
partly the top's, are 52 pins, too few to explain the partition's fall
alone, and its cause was not traced.

The top's ``clk`` tree came out 34 to 45 ps later than in tile-route-9
(latency 323 to 619 ps against 289 to 574 ps in the tree step's report),
with the same wire length, while the partition's own latency moved by 2 to
7 ps. The partition's port registers are now clocked up to 37.2 ps ahead of
the top's, against the limit of 50 ps. The cause was not traced further.

The partition's sign-off checks of slack and electrical rules, run on their
own (``signoff run signoff/gpb_part.toml --only slack,electrical -j 4``),
pass::

    PASS  electrical   13 of 13 items passed, 331 s
    PASS  slack        36 of 36 items passed, 331 s
    figures: period_ns=1 setup_slack_ns=0.015406 hold_slack_ns=0.011043

Setup inside the partition fell from +21.9 ps (part-route-6) to +15.4 ps at
SS, and hold from +13.0 ps to +11.0 ps.

The own checks of ``make own-checks`` pass on both routed netlists: the
shift through 4 and 41 chains, reset from X at both levels, the partitions'
static identifiers, and SLVT shares of 3.4% and 13.4%.
