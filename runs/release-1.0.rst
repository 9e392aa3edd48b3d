.. =============================================================================
.. release-1.0.rst  Release run of make signoff
.. =============================================================================

release-1.0: release run
========================

The release run made ``make signoff SIGNOFF_FLAGS=--record`` once in a fresh
clone of commit a7db809, with ``build/`` empty, on 25 December 2026 from
08:19 UTC. The make signoff step builds both levels from the RTL to GDS,
signs off the partition and then the tile with ``signoff run``, and runs the
project's own checks on the routed layouts. The partition's sign-off (4
cores) ran beside the tile's layout, the own checks and the tile's sign-off
(11 cores).

1 Steps
-------

The steps of ``build/signoff_steps.txt`` are listed below with their exit
codes, durations and last lines.

==============  ====  ========  ===============================================================
Step            Exit  Duration  Last line
==============  ====  ========  ===============================================================
part_layout     0     427 s     abstract: build/gpb_part/gpb_part_fast.lib from finish at FF
tile_layout     0     584 s     gds: wrote build/gpb_tile/final.tmp.gds
own_checks      0     615 s     own checks: PASS
part_signoff    0     2,261 s   SIGNOFF PASS gpb_part: 27 passed; not applicable: lock,
                                frozen, antenna, rebuilt, levels, faults, record
tile_signoff    0     16,441 s  SIGNOFF PASS gpb_tile: 28 passed; not applicable: lock,
                                frozen, antenna, rebuilt, faults, record
==============  ====  ========  ===============================================================

The partition's layout took 7 minutes. The tile's layout followed in 10, and
its sign-off, the partition's sign-off and the own checks then ran side by
side. The run ended at 13:09 UTC, 4 hours 51 minutes after it started, with
``make signoff`` exiting 0.

The layouts came out identical to those of part-route-7 and tile-route-10,
which were built with the same scripts and constraints and the same thread
counts. The pin order tables written from the release DEFs equal
``doc/pins.rst`` byte for byte, flat timing gives the same figures to the
last digit (setup +23.1 ps at SS, hold +2.9 ps at FF, skew of the means
37.2 ps, pair skew 46.1 ps, latest port register 628.0 ps), and the placed
cells by class are the same (31,592 and 63,648). The partition's
``--record`` wrote the same figures that ``runs/signoff.csv`` held, so the
file did not change.

2 Sign-off of each level
------------------------

The partition's run gives SIGNOFF PASS. Its last lines::

    PASS  ir           2 of 2 items passed, 1794 s
    PASS  gatesim      24 of 24 items passed, 1968 s
    PASS  drc          3 of 3 items passed, 2056 s
    PASS  mutants      2 of 2 items passed, 2250 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gpb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its worst figures are setup +15.4 ps at SS and hold +11.0 ps at FF, static
IR drop 0.736% on VDD and 0.928% on VSS (at most 1.0%), power 59.79 mW,
utilization 56.8%, 25,034 synthesized cells, mutants 93.3% of all and 100%
of control, and line and branch coverage 99.6% and 99.3%.

The tile's run gives SIGNOFF PASS. Its last lines::

    PASS  ir           2 of 2 items passed, 7647 s
    PASS  exceptions   3 of 3 items passed, 15619 s
    PASS  clocks       16 of 16 items passed, 15620 s
    PASS  constrained  19 of 19 items passed, 15620 s
    PASS  sdc          23 of 23 items passed, 15623 s
    PASS  routing      6 of 6 items passed, 16416 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gpb_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures against those of the last whole tile run on record (tile-route-5)
are listed below. The tile's rows of ``runs/signoff.csv`` were written by
this run.

===================================  ==============  ==============
Figure                               tile-route-5    release-1.0
===================================  ==============  ==============
Setup slack, SS                      +5.1 ps         +52.9 ps
Hold slack, FF                       +12.3 ps        +2.7 ps
Static IR drop, VDD                  1.844%          1.444%
Static IR drop, VSS                  2.099%          1.547%
Power                                526.85 mW       520.65 mW
Synthesized cells                    36,978          36,901
Wire length                          2,308,770 um    2,191,830 um
DRC, LVS, routing                    pass            pass, 0 violations
===================================  ==============  ==============

Its other figures are a mean ``clk`` arrival of 590.2 ps at SS with 12.0 ps
of skew, mutants 96.7% of all (29 of 30) and 100% of control (20 of 20),
line and branch coverage 99.8% and 99.6%, 0 of 67,769 signal nets open, and
a die of 282,333 um2 against at most 282,400. The routing check, which
routes windows of the die again to judge the rules, took most of the run,
and the timing audit of the constraints at SS took about an hour a mode.

The lock check was not applicable in the release clone, whose folder had
no copy of the specification's locked limits beside it. It was run on its
own in the project's working copy at the same commit
(``signoff run signoff/gpb_tile.toml --only lock``, and the same for
``gpb_part``) and passed 2 of 2 items at both levels.

3 Hand-off views and pictures
-----------------------------

``make handoff`` ran on a copy of the release build folder once the
partition was signed off. It wrote the tile's abstract and timing views and
the parasitics of both levels, rebuilt nothing else, and wrote every view
with its SHA-256 sum. The GDS sums are listed below.

==================  ================================================================
File                SHA-256
==================  ================================================================
``gpb_part.gds``    a7aac52d4e35aab54a293977fb587921f33c2fb760fed8f6302c621cae3db68e
``gpb_tile.gds``    78d555eb864f7d998d6ec42eba1fbeddc131cf13bee39d3705c22270ac99d396
==================  ================================================================

``make route-pictures`` drew the pictures in ``doc/images`` from the same
copy, the merged one from the tile's GDS with the partitions in place.
``make cell-classes``, ``make spine-cut`` and ``make tile-blocks`` on the
copy give the figures of tile-route-10 (316,384 placed cells in all, 2,347
nets across the spine, 36,909 synthesized cells at the top).

4 The partition's VSS drop
--------------------------

The partition's VSS drop of 0.928% leaves 0.07% of its share, so its worst
node was traced in the IR files of this run (``VSS.voltage.csv`` and
``VSS.current.csv``) and the routed database, without a layout change.

The ten worst nodes lie on one M1 rail at y = 71.28 um, x = 81.1 to
82.7 um, and nodes above three quarters of the worst drop cover only
2.5 x 0.5 um, so the drop is a local hot spot. The rail ends at x = 82.78 um
on the halo of the SRAM ``g_bank[1].u_cell_high``. The core's VSS M5 strap
that would feed it (x = 82.94 um) falls 0.14 um inside that halo and is cut
below y = 85.3 um, and the SRAM's own straps do not reach the rails, so the
rail is fed from x = 77.6 um only and runs 5.18 um from its last feed. The
rest of the core has a median of 1.41 um from a node to its feed. Seven clock
buffers draw 117 uA within 1.8 x 1.1 um at that end: the tree buffer
``clkbuf_2_0__f_clk`` (BUFx16f), the leaf buffer ``clkbuf_leaf_3_clk``
(BUFx10) and five SRAM clock heads, which the partition's clock tree script
places on their driver's spot. VDD's worst node is at the same place, 0.74%,
since its straps lie 0.6 um further east and its rail collects less current.

Two changes would address the cause: a core M5 offset of about 4.6 um in
place of 2.0 um, which puts a strap pair into the channel, and placing the
SRAM clock heads toward their SRAMs. A one-dimensional model of the rail
puts the first at about a third of today's worst drop there. Neither has
been tried, since either changes the partition's layout and needs its whole
sign-off again.

5 Failed or unchecked
---------------------

The run failed nothing. What its checks leave out, from their notes, is
listed below.

* DRC ran the deck on a sample of windows, 46 of the partition's 228 and 576
  of the tile's 2,880, and does not judge the markers of rules that stock
  blocks also break (22,258 in the partition and 417,766 in the tile).
* LVS has no ASAP7 deck. The GDS's metal and vias were traced to the cells'
  pins and no device was extracted, and at the tile the partitions were
  traced to their pins and not checked inside.
* Equivalence and the RTL check compare with ``scan_en`` at 0 and leave the
  scan outputs out. A few compare points rest on 20,000 random cycles rather
  than a proof (57 of 16,162 in the partition, 12 of 48,242 at the tile).
  Scan shift is checked by the own checks instead (``make netsim``).
* The tile's slack check times the partitions by their Liberty views, not
  flat. Flat timing of the own checks covers the hierarchy.
* Crossings inside the partitions are not seen from the tile, and mode
  ``shift`` was not searched for crossings.
* SRAM timing rests on typical-only views and SRAM power on stated figures,
  so paths through the SRAMs, the power and the IR drop are estimates.
  Glitch power is left out.
* The lock check ran apart from the run (section 2).
