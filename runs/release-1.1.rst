.. =============================================================================
.. release-1.1.rst  Release run of make signoff with the replay fix
.. =============================================================================

release-1.1: release run
========================

The release run made ``make signoff SIGNOFF_FLAGS=--record`` once in a fresh
clone of commit 6faedac, with ``build/`` empty, on 26 December 2026 from
10:27 UTC. Commit 6faedac carries the away enable of replayed arrivals in the
assignment loop (section 1), the tile ECO's round for the scan enable's
slews (section 4) and the flow changes of records recovery-1 and recovery-2.
The testbench case of section 1 followed in commit 80f2483, which changes
only ``tb/``. Its checks were run on the release build in a clone of that
commit (section 5).

1 Away enable of a replayed arrival
-----------------------------------

An arrival that gets no bank is replayed by its lane from a copy of its
staged inputs. The copy also held the away enable of its first staging, so
an arrival staged while its egress port was at ``AWAY_LIMIT`` stayed closed
to tiers T2 to T4 for as long as it waited, and one staged below the limit
kept them open after the count reached it. With the home pair of the port
full, the waiting arrivals could then never be placed until another port
freed rows in that pair, and every ingress port whose head cell was for the
port stopped. The specification (sections 6.4 and 6.5) and the interface
specification (section 3.1) allow an arrival to wait only while no bank of
its enabled tiers is eligible.

The replayed lane now takes its away enable at every edge from the
registered away bound of its egress port, as an arrival staged at that edge
does (commit e5093f9, ``gpb_assign``). The queue and the side bit of the copy
and the drop of an arrival for a failed queue are unchanged. Specification
6.4 states the rule.

The testbench's ``away_replay`` case (end of the ``hot_queue`` run) fills
pair rows 0 and 1 with egress port 0's cells, closes egress port 1's away
tiers with 24 arrivals waiting, and then drains egress port 1. The committed
bench was run on the RTL before and after the fix (``+test=hot_queue``,
seed 1, Verilator):

.. code-block:: text

    before (6c4c447):
    away replay: bound closed at 1108 cells of egress port 1, 24 arrivals waiting at edge 11288
    ERROR edge 11813: away replay: ingress 0 got 0 of 6 credits in the 200 edges after egress port 1 began to drain at edge 11613
    ERROR edge 13166: away replay: 24 cells of egress port 1 still wait at the ingress 1553 edges after its drain began, with its queues and away count at 0
    BENCH FAIL: 5 errors

    after (80f2483):
    away replay: bound closed at 1108 cells of egress port 1, 24 arrivals waiting at edge 11276
    away replay: credits of the waiting arrivals sampled from edge 11617 to 11631, drain from edge 11601

With the fix, all twelve runs pass in ``make bench`` (39.4 s), with the
figures of release 1.0 (departures 3.9875 per cycle under uniform traffic,
3.883 in ``refill``, read latency 10).

2 Steps
-------

The steps of ``build/signoff_steps.txt`` are listed below with their exit
codes, durations and last lines.

==============  ====  ========  ===============================================================
Step            Exit  Duration  Last line
==============  ====  ========  ===============================================================
part_layout     0     241 s     abstract: build/gpb_part/gpb_part_fast.lib from finish at FF
tile_layout     0     785 s     gds: wrote build/gpb_tile/final.tmp.gds
own_checks      0     788 s     own checks: PASS
part_signoff    0     2,964 s   SIGNOFF PASS gpb_part: 28 passed; not applicable: frozen,
                                antenna, rebuilt, levels, faults, record
tile_signoff    0     16,775 s  SIGNOFF PASS gpb_tile: 29 passed; not applicable: frozen,
                                antenna, rebuilt, faults, record
==============  ====  ========  ===============================================================

The partition's layout took 4 minutes and the tile's followed in 13. The
tile's sign-off, the partition's sign-off and the own checks then ran side
by side. The run ended at 15:24 UTC, 4 hours 57 minutes after it started,
with ``make signoff`` exiting 0.

3 Sign-off of each level
------------------------

The partition's run gives SIGNOFF PASS. Its last lines::

    PASS  gatesim      24 of 24 items passed, 2669 s
    PASS  drc          3 of 3 items passed, 2722 s
    PASS  mutants      2 of 2 items passed, 2955 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gpb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed in the run itself, since the clone's folder held the
specification's locked limits beside it. The partition's RTL did not change
after the second rehearsal of recovery-2, and its figures equal that
rehearsal's.

The tile's run gives SIGNOFF PASS. Its last lines::

    PASS  sdc          23 of 23 items passed, 14401 s
    PASS  ir           2 of 2 items passed, 15700 s
    PASS  routing      6 of 6 items passed, 16753 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gpb_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's electrical check, which failed in the second rehearsal of
recovery-2 on the scan enable's slews, passes. Both runs wrote their figures
to ``runs/signoff.csv``.

The main figures of both levels against release 1.0 are listed below.

===================================  ==============  ==============
Figure                               release-1.0     release-1.1
===================================  ==============  ==============
Partition setup slack, SS            +15.4 ps        +15.2 ps
Partition hold slack, FF             +11.0 ps        +8.7 ps
Partition power                      59.79 mW        39.43 mW
Partition IR drop, VDD and VSS       0.736%, 0.928%  0.411%, 0.402%
Partition synthesized cells          25,034          25,063
Tile setup slack, SS                 +52.9 ps        +38.7 ps
Tile hold slack, FF                  +2.7 ps         +6.7 ps
Tile power                           520.65 mW       356.88 mW
Tile IR drop, VDD and VSS            1.444%, 1.547%  1.304%, 1.323%
Tile synthesized cells               36,901          36,881
Tile wire length                     2,191,830 um    2,238,615 um
DRC, LVS, routing                    pass            pass, 0 violations
===================================  ==============  ==============

The tile's power counts each partition with the 39.43 mW of its own run.
Its other figures are a mean ``clk`` arrival of 560.9 ps at SS with 15.5 ps
of skew, mutants 96.7% of all (29 of 30) and 95% of control (19 of 20),
line and branch coverage 99.8% and 99.6%, and a die of 282,333 um2 against
at most 282,400. The partition's mutants are 93.3% and 100%, and its
utilization 56.3%.

4 Own checks and cells
----------------------

The own checks pass (788 s). Flat timing meets every path and every
partition budget in all four sessions, with the figures below. Scan shift
passes through the 4 partition chains (1,589, 1,589, 1,589 and 195 flops)
and the 41 tile chains, and the reset from X passes at both levels.

==========  =========  ========  ==============  =========  ==============
Session     Setup WNS  Hold WNS  Skew of means   Pair skew  Latest arrival
==========  =========  ========  ==============  =========  ==============
slow.func   +33.6 ps   +12.5 ps  -15.2 ps        28.6 ps    613.1 ps
fast.func   +258.8 ps  +7.3 ps   -9.1 ps         -15.6 ps   351.6 ps
slow.shift  +505.4 ps  +12.5 ps  -15.2 ps        28.6 ps    613.1 ps
fast.shift  +768.9 ps  +7.3 ps   -9.1 ps         -15.6 ps   351.6 ps
==========  =========  ========  ==============  =========  ==============

``make cell-classes`` on the release layouts gives the placed cells by class
below. The total is 8 x 30,300 + 58,121 = 300,521, against 316,384 in
release 1.0 and the recovery target of 295,000. SLVT cells are 9.9% of the
partition and 16.7% of the top.

======================  ========  ========
Class                   gpb_part  gpb_tile
======================  ========  ========
clock tree              247       450
clock gates             82        160
flip-flops              4,962     12,260
hold buffers            1,303     2,659
scan hop buffers        124       107
timing repair           1,992     14,578
slew and length repair  20        1,982
port buffers            1,602     2,267
tie cells               55        22
synthesized logic       19,913    23,636
placed cells            30,300    58,121
======================  ========  ========

The tile ECO's new round freed ``scan_en`` from case analysis after the
timing repair and asked for one more round of repair on the extracted
routes. It reported no pin at or over a slew or capacitance limit (``RCX-0910
Routed: setup slack 18.640, total 0.000, hold slack 0.315, pins at or over
limits 0``) and changed nothing, and the tile's electrical check passed.
The round was also run on the tile of the second rehearsal of recovery-2
(commit e2c2700, rebuilt through routing in a work tree of that commit, with
the ECO script of commit e7ef450), whose electrical check had failed on the
scan enable's slews. With ``scan_en`` freed after the timing repair, the
repair saw 33 pins over the 320 ps limit (``pins at or over limits 33``),
up to 337.2 ps at ``u_ctrl.avail[2]$_DFF_P_/SE``, all on the scan enable's
tree, and its round left none (``Round 1 kept: setup slack 13.039, total
0.000, hold slack 0.074, pins at or over limits 0``). That database was not
signed off.

5 Testbench of commit 80f2483
-----------------------------

Commit 80f2483 adds the ``away_replay`` case to the ``hot_queue`` run and
changes nothing outside ``tb/``, so the release layouts stand for it. The
checks of sign-off that run the testbench were run again at that commit on
a copy of the release build (``signoff run ... --only
bench,coverage,mutants,gatesim -j 4`` with an ``--out`` folder of their own),
and ``.ci/run`` passed on a clean clone of it with an empty ``HOME`` (20 min,
beside the release run).

==================  ===========================  ===========================
Figure              release-1.1 (6faedac)        80f2483
==================  ===========================  ===========================
Bench, both levels  16 of 16 items               16 of 16 items
Gate simulation     24 of 24 items each level    24 of 24 items each level
Mutants, partition  93.3%, 100%                  93.3%, 100%
Mutants, tile       96.7%, 95%                   96.7%, 95%
Coverage, tile      99.8% lines, 99.6% branches  99.8% lines, 99.6% branches
Bench run time      35.3 s tile, 33.8 s part     39.2 s tile, 38.4 s part
==================  ===========================  ===========================

The bench's figures are unchanged (departures 3.9875 per cycle, 3.883 in
``refill``, read latency 10), so the figures that the release run wrote to
``runs/signoff.csv`` stand.
The twelve runs take 39.2 s of simulation at the tile, close to the 40 s
that sign-off asks all runs to stay under together. The ``hot_queue`` run
grew from 6,676 to 16,750 cycles.

The tile's mutant survivors are 14 (all), as in release 1.0, and 105
(control), which holds the clock gate of ``u_part0``'s link memory read
port open (``u_links_read_gate.open_gate`` stuck at 1). Record recovery-1
added that gate. Its only load is the read clock of the link memory model,
whose read register loads only while its read enable is high, and that
enable is the gate's own enable, so an open gate changes nothing at the
tile's ports and no test there can catch it. The argument was made by
reading the RTL and the model and is not proved.

6 Failed or unchecked
---------------------

The run failed nothing. What its checks leave out, from their notes, is
listed below.

* DRC ran the deck on a sample of windows, 46 of the partition's 228 and 576
  of the tile's 2,880, and does not judge the markers of rules that stock
  blocks also break (25,476 in the partition and 428,102 in the tile).
* LVS has no ASAP7 deck. The GDS's metal and vias were traced to the cells'
  pins and no device was extracted, and at the tile the partitions were
  traced to their pins and not checked inside.
* Equivalence and the RTL check compare with ``scan_en`` at 0 and leave the
  scan outputs out. A few compare points rest on 20,000 random cycles rather
  than a proof (56 of 16,172 in the partition, 12 of 48,242 at the tile).
  Scan shift is checked by the own checks instead (``make netsim``).
* The tile's slack check times the partitions by their Liberty views, not
  flat. Flat timing of the own checks covers the hierarchy.
* Crossings inside the partitions are not seen from the tile, and mode
  ``shift`` was not searched for crossings.
* SRAM timing rests on typical-only views and SRAM power on stated figures,
  so paths through the SRAMs, the power and the IR drop are estimates.
  Glitch power is left out.
* The tile's control mutant survivor 105 rests on an argument, not a proof
  (section 5).
* The ``away_replay`` case covers an arrival that waits while its port is at
  the limit. An arrival staged below the limit that waits while the count
  reaches it, which the old replay kept open to the away tiers, has no case
  of its own.
* The case ran at 8 queues only, and the short runs at 16 and 32 queues
  (``make bench-sizes``) and the checker's self-test (``make bench-faults``)
  were not run at commit 80f2483. The four-state simulator ran the
  ``hot_queue`` and ``away_replay`` runs at that commit, not the whole bench.
