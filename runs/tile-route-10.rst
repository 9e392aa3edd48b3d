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

3 Sign-off runs
---------------

The partition's whole sign-off run on part-route-7 (``signoff run
signoff/gpb_part.toml -j 4 --record``, 45 min) passes::

    PASS  slack        36 of 36 items passed, 480 s
    PASS  ir           2 of 2 items passed, 2226 s
    PASS  drc          3 of 3 items passed, 2485 s
    PASS  mutants      2 of 2 items passed, 2717 s
    SIGNOFF PASS gpb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +15.4 ps at SS, hold +11.0 ps at FF, power 59.79 mW,
mutants 93.3% and 100%, utilization 56.8%. The static drop rose to 0.736%
on VDD and 0.928% on VSS, from 0.530% and 0.623% in part-route-6::

    drop/VSS: 0.92786 % (at most 1), 6.5 mV at clkbuf_leaf_3_clk (81.756, 71.28)

That leaves 0.07% of the partition's share. The worst node lies beside a
leaf buffer of the ``clk`` tree. The cause of the rise was not traced.

A first attempt at this run was stopped by the machine's memory guard while
a CI run was started beside it, and gave no verdict. Before it, sign-off's
early check of the placed partition in CI refused the new budgets::

    fail input_delay/func: ring_in_data[0], ring_in_data[10], ring_in_data[11] and 48 more: [0.025, 3] ns as written at SS (min at most 0, max at least 3)

because the partition's sign-off configuration still held the ring inputs
to a hold budget of 0 ps and 5.0 ns in ``shift``. The configuration now
holds the moved budgets (b3b2c82), and the early check passes.

The tile's checks of slack, electrical rules and clocks were run on their
own (``signoff run signoff/gpb_tile.toml --only slack,electrical,clocks -j
4``). Slack and electrical rules pass. The worst slacks of the slack check's
reports are +52.9 ps of setup at SS and +2.7 ps of hold at FF, against
+38.4 ps and +0.6 ps on tile-route-9::

    PASS  electrical   13 of 13 items passed, 3602 s
    PASS  slack        36 of 36 items passed, 3602 s
    PASS  clocks       16 of 16 items passed, 11377 s
    figures: period_ns=1 setup_slack_ns=0.05287 hold_slack_ns=0.002693

The clocks check puts the mean ``clk`` arrival at the top's registers at
0.590 ns at SS, with 12.0 ps of skew and 5.5 ps at the port registers. The
tile's checks of IR drop and power (``--only ir,power -j 2``) pass::

    drop/VDD 1.4439 % (at most 2), 10.1 mV at u_part2 (18.544, 414.227)
    drop/VSS 1.5469 % (at most 2), 10.8 mV at u_part1 (455.641, 534.336)
    total 520.7 mW on the run test=workload, mode func, corner TT

With the partition's drop the sums are 2.180% on VDD and 2.475% on VSS,
within 3% per rail.

Not checked in this record: the tile's whole sign-off run on tile-route-10
(DRC, LVS, routing, equivalence and function checks). Those rest on the
whole run of tile-route-9, whose constraints differ only in the
partition's budgets. The release run of ``make signoff`` from a clean
checkout is to rebuild both layouts and sign them off whole.
