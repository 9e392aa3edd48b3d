.. =============================================================================
.. recovery-1.rst  Power and hold recovery toward release 1.1
.. =============================================================================

recovery-1: power and hold recovery toward release 1.1
======================================================

Record power-1 found 26.90 mW of a partition's 59.79 mW on the clock pins
of its eight SRAMs, which draw 1.345 pJ on every edge whether they are
accessed or not, at access rates of 0.294 (cell and check SRAMs) and 0.146 or
0.147 (link register file). It found 2,729 hold buffers in each partition, of
which 1,239 lay behind the input registers, 723 on scan paths and 310 on
SRAM data inputs, and 7,060 at the top, of which 5,159 lay behind the
ingress entry registers. This run changes the RTL and both layout flows at
those causes and judges each change on the partition's layout, with
sign-off's checks of the partition and flat timing of a tile built on it.
The figures below come from the layouts named in section 3, built with
``make gds-part part-views PART_VIEW_STAGE=finish`` and ``make gds-tile
PART_VIEW_STAGE=finish`` on six threads in a build folder that held only
the synthesis of the same RTL. The tile was
not signed off, and release 1.1 was not run.

1 Changes
---------

SRAM clocks. Every SRAM is clocked through a clock gate of its own (RTL of
``gpb_bank``): the cell and check SRAMs' gates are enabled by their
registered chip enable, and the register file's write and read clocks by the
drained link write and the read match. Each gate samples the enable that its
SRAM samples at the same edge, so the SRAM behaves as with a free clock. The
register file wrapper takes the two clocks apart. The testbench passes
unchanged (``make bench``, 12 of 12 runs, every figure equal to release 1.0),
and sign-off's equivalence check passes on the routed partition.

Clock tree of the partition. The tree builder takes each SRAM's gate as a
sink like the other gates, so the script's own hanging of SRAM clock pins on
leaf buffers (and the seven clock buffers that it stacked at the VSS hot
spot of release-1.0) is gone. An SRAM input holds 50 ps past the SRAM's
clock, which the gate makes later, so each SRAM gate is then fed one level
further up the tree at a time, until the SRAM is clocked 20 to 70 ps ahead
of the registers' mean at FF, and only where the buffer above lies within
30 um.

Scan order. Once the tree is built, each partition chain is taken again
leaf by leaf of the tree, with the same flip-flops and the same first and
last flip-flop (``flow/part/scan_order.tcl``). In the last layout, links
between flops on different leaves fell from 2,259 to 278 of 4,958, and the
hold buffers on scan inputs from 723 (release-1.0) to 43, traced from each
hold buffer to the pins it drives in the clock tree stage's DEF (by a short script kept outside the project), where 927
of the stage's 1,342 hold buffers serve the arrival data registers.

Hold margins. The input registers' hold is checked against the 25 ps budget
from the early arrival at the register nearest the mean, while the register
is taken at its late arrival, with no credit for the common tree. That
alone costs about 15 ps at FF. Flat timing of the top, which times the real
hop, gives that credit. The input registers' repair therefore keeps a
margin of 5 ps, and every other register and SRAM keeps 15 ps behind the
tree and at the global route (extra hold uncertainty at their clock pins).
The repairs at these two stages no longer pad endpoints that meet their
margin (``tools/part_settings.tcl``), and they may use the platform's delay
cells (``HB1xp67`` to ``HB4xp67``), which its list of barred cells names
with every ``*xp*`` cell. An input register needs 20 to 30 ps more at FF,
which took two buffers where one delay cell serves.

Port buffers. With fewer hold buffers the placement's setup repair took out
port buffers, and sign-off's electrical check then found 13 ports meeting
logic with no buffer. The port buffers are now kept once placed. With them
kept, sign-off read the tied ``part_id`` ports' hop into the ring domain at
+14.8 ps, so the setup repairs keep a margin of 20 ps (10 ps before).

Power grid. The core's M5 straps move from an offset of 2.0 um to 4.6 um, so
that a strap pair falls into the channel beside ``g_bank[1].u_cell_high``
where the M1 rail of the VSS hot spot ended 5.2 um from its last feed
(release-1.0, section 4).

Top. After the hold repair behind the tile's tree,
the last buffers of each ``ing_cell`` hold string are taken out again while
the hold through them, less their delay, stays above 5 ps at both corners.
On the release partition that brought the top from 7,060 to 6,275 hold
buffers through route and ECO, with setup at SS from +52.9 to +38.7 ps
(``--only slack,clocks``).

2 Tried and taken back
----------------------

* Clock gates on the arrival data registers (four lanes of 256 flops,
  enabled by a write to a bank of this partition). The enable decodes
  ``wr_valid`` and ``wr_bank`` straight from the ports, whose budget leaves
  245 ps, and the gate is clocked ahead of its 256 flops: it missed setup by
  88.6 ps at SS at the clock tree stage (``g_lane[2].u_gate``, from
  ``wr_bank[9]``). The registers load every cycle as before.
* A hold budget of 45 ps on the commands. Sign-off's constraint check holds
  the commands to the specification's budget of at most 25 ps
  (``input_delay/func``: "min at most 0.025"), so it failed there.
* Feeding the leaves of the input registers 10 to 40 ps earlier at FF. It
  took the input registers' hold buffers from about 1,600 to 190, but
  sign-off's port skew check found them 74.9 ps from the mean at SS (limit
  50 ps), and flat timing found the hop from the top's ingress launch
  registers 86.8 ps apart (limit 50 ps).
* SRAM gates fed from far up the tree. Fed from level-2 buffers, their wires
  slowed the branches below: the latest register latency of the slow view
  rose from 270 ps to 295 and 319 ps, and flat timing found the partitions'
  registers 52 to 77 ps ahead of the top's at SS (limit 50 ps). The reach
  limit of 30 um came from that.
* A setup margin of 10 ps with the tied ``part_id`` port buffers left free.
  Sign-off read the ``part_id`` hop into the ring domain at +12.9 ps (and
  +14.8 ps with the buffers kept), against +17.8 ps at the margin of 20 ps
  that the flow keeps.
* Scan chains of the top ordered by clock leaf, with the partition's
  script. Links between flops on different leaves fell from 8,353 to 908
  of 12,251, but the hold repair behind the tile's tree then inserted 7,145
  buffers, against 5,553 in a tile built the same way without it on the
  partition of an earlier layout. The cause was not traced; each scan input
  now takes its flop's output net itself, where some had hung behind that
  net's repair buffers. The run was stopped at the ECO and the change left
  out.
* Clock gates on the top's free-row cache entries (64 gates for 512 flops)
  and away limit register. At synthesis the top had 36,478 cells (36,909)
  and 83.6% of its flops behind a gate (79.3%; the ingress entries, launch
  registers and egress output registers already were). The testbench and
  sign-off's design, bench and coverage checks of the tile passed, and the
  synthesized top was proved equivalent to its RTL. Sign-off's mutants check
  of the tile, in the CI run of the commit, stopped in its own equivalence
  step (``ValueError`` in its BLIF reader), and run again it was still
  running proofs after ten minutes, when it was stopped. The release run's
  mutants check also spent about eleven minutes in such proofs, so whether
  the gates caused the stop was not established. They were taken back, so
  that the top's RTL stays that of release 1.0 until a whole mutants run
  passes with them. The tile of section 3 still holds them.

3 Results
---------

The partition of the last layout (built from the files of commit 9953e22,
worktree build ``wt-p7``) was signed off with ``signoff run
signoff/gpb_part.toml -j 5`` into its own folder. The tile was built on that
partition, with the top's clock gates of section 1 that were later taken
back (section 2), and judged by flat timing (``make flat-timing``) and by
sign-off's power check alone (``--only power``). The partition is set
against release-1.0 below.

==================================  ===========  ===========
Partition                           release-1.0  recovery-1
==================================  ===========  ===========
Power, sign-off (mW)                59.79        39.43
Instances at the workload (mW)      37.79        17.43
SRAM instances (mW)                 28.09        7.72
Setup, SS (ps)                      +15.4        +17.8
Hold, FF (ps)                       +11.0        +10.7
Static IR drop VDD, VSS (%)         0.736 0.928  0.50 0.40
Hold buffers                        2,729        1,450
Timing repair                       1,849        2,569
Clock tree, clock gates             403 72       247 82
Placed cells, taps aside            31,592       30,377
==================================  ===========  ===========

Of the 1,450 hold buffers 1,440 are delay cells. Timing repair rose by 720
cells, which was not traced. The partition's sign-off passed 27 checks,
mutants (2 of 2 items), DRC, LVS, IR, power, clocks and slack among them,
and failed only ``record``: its cell area (4,584.5 against 4,690.4 um2),
power (39.43 against 59.79 mW) and wire length (368,630 against
346,650 um) moved from release 1.0's figures in ``runs/signoff.csv``, which
a release run with ``--record`` rewrites. The lock check was not applicable
there, with no locked limits beside the build.

Lines of that run's output::

    PASS  equiv        6 of 6 items passed, 204 s
    PASS  lvs          7 of 7 items passed, 227 s
    PASS  slack        36 of 36 items passed, 366 s
    PASS  clocks       16 of 16 items passed, 1856 s
    PASS  power        4 of 4 items passed, 1949 s
    PASS  drc          3 of 3 items passed, 2024 s
    PASS  ir           2 of 2 items passed, 2146 s
    PASS  mutants      2 of 2 items passed, 2329 s
    SIGNOFF FAIL gpb_part (not signed off): 27 passed; failed: record; ...

The tile on that partition is set against release-1.0 below. Its power is
the top's own in sign-off's power check (41.65 mW; sign-off added no
partition power, as no partition run stood beside it) plus eight times the
partition's 39.43 mW, a sum made here, not by sign-off.

==================================  ===========  ===========
Tile                                release-1.0  recovery-1
==================================  ===========  ===========
Power (mW)                          520.65       357.1 (sum)
Top hold buffers                    7,060        7,894
Top timing repair                   16,072       14,256
Top placed cells                    63,648       62,123
Placed cells, taps aside, in all    316,384      305,139
Flat setup, SS (ps)                 +23.1        +33.5
Flat hold, FF (ps)                  +2.9         +0.2
Skew of means, pair skew (ps)       37.2 46.1    14.4 31.6
Latest port register, SS (ps)       628.0        655.7
==================================  ===========  ===========

Flat timing passed in all four sessions with no budget or clock fault. Its
worst hold, +0.2 ps at FF, lies on scan links between the top's ingress
entries (``g_ingress[2]``), which the top repairs to a margin of zero. The
partitions' port registers now lie within 14.4 ps of the top's on the mean
and 31.6 ps on the widest pair, against the limit of 50 ps of review
findings D3 and D7.

3.1 Hold margin of 10 ps
~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing above left at least 36 ps of hold inside every partition, so
the partition's repairs behind the tree and at the global route now keep
10 ps outside the input registers in place of 15 ps (commit b8e87d2). The
partition and a tile on it, with the top's RTL of release 1.0 and the
hold trim of section 1, were built again the same way. The partition was
judged with ``signoff run signoff/gpb_part.toml --only
slack,electrical,clocks,sdc,structure``, and all five checks passed; the
other checks were not run on this layout.

==================================  ===========  ===========
Partition and tile                  recovery-1   margin 10
==================================  ===========  ===========
Partition hold buffers              1,450        1,296
Partition placed cells              30,377       30,231
Partition setup SS, hold FF (ps)    +17.8 +10.7  +17.4 +9.8
Top hold buffers                    7,894        5,794
Top placed cells                    62,123       60,858
Placed cells in all                 305,139      302,706
Flat setup SS, hold FF (ps)         +33.5 +0.2   -1.4 +0.1
Skew of means, pair skew (ps)       14.4 31.6    9.7 28.4
==================================  ===========  ===========

Flat timing failed in ``slow.func`` on one path of the top, from
``u_ctrl.fr_in_row[125]`` to the tile port ``scan_out[7]``, at -1.4 ps,
with no budget or clock fault; the other three sessions passed. The top's
worst paths moved between these tile builds (+1.5 ps at ``ing_valid[2]``
in an earlier one), so the top is not closed on the new partition views.

4 Open
------

* Release 1.1 has not been run, and the tile has not been signed off on
  these changes.
* The top's hold buffers are far over the target of 3,530. Most lie
  behind the ingress entry registers, whose ``ing_*`` input budgets count
  from the early arrival at the register nearest the mean without credit
  for the common tree (about 15% of a 600 ps latency), and on the top's
  scan links. Ordering the top's chains by clock leaf, as the partition's
  are, and a smaller margin at the entry registers are the next steps.
* The placed cells of both levels (302,706) are over the target of
  295,000, and the top's hold buffers (5,794) over its target of 3,530.
* Flat timing of the last build misses setup by 1.4 ps on a top path to a
  tile scan output, and flat hold at FF (+0.1 ps) is under the target of
  +2.5 ps, on the top's scan links. The top needs closing on the new
  partition views.
* The arrival data registers of the partition load every cycle (section 2),
  and the top's free-row cache entries through hold muxes.
* The threshold voltage step (cells on paths with margin moved to a higher
  threshold) was not begun. The spine's repair buffers (14,256 at the top)
  were traced (record power-1) but their layers and repeater spacing not
  changed.
