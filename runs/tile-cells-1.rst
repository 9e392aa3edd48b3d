.. =============================================================================
.. tile-cells-1.rst  Tile without crosstalk cures or padded scan links
.. =============================================================================

tile-cells-1: tile without crosstalk cures or padded scan links
===============================================================

The tile grew from 36,978 synthesized cells to 79,001 placed in tile-route-5.
``make cell-classes`` (``flow/checks/cell_classes.py``) now breaks the placed
cells of a routed level down by the name and cell that each step gives them,
and fails on a cell of no class or a DEF that cannot be read
(``make cell-classes-fails``). The tile was rebuilt from its floorplan at
commit a75d64e, on the partition of part-route-3, first as it stands and then
with the changes below (``make PART_VIEW_STAGE=finish route-tile`` on four
threads, then ``make flat-timing``).

1 Causes
--------

Three classes of cells answered to no limit of either level.

* The repairs cure nets into and over the partitions against switching
  neighbours. The rebuild at a75d64e reported 6,165 such nets at the global
  route (``net(s) into or over blocks that need sharper edges``), and its slew
  and length buffers rose from 1,219 after the clock tree to 10,624 at the
  end. No limit asks for crosstalk. The cures are turned off in the router's
  settings, which each stage now sources (``tools/README.rst``, section 3).
* The clock tree stage repaired hold to a margin of 15 ps at every endpoint.
  Before repair, 12,356 endpoints lay under that margin at FF, and about
  5,650 of them were scan links between the top's flops (``QN`` to ``SI``)
  that met hold by 0 to 15 ps. The margin is kept for the hops into and out
  of the partitions, where flat timing reads hold a few ps worse than the
  views do. It is now extra hold uncertainty at the partitions' clock pins
  and at the 1,335 registers behind partition outputs, and the repairs of
  other endpoints aim at zero.
* The hold repair of the clock tree and global route stages also padded
  endpoints that met hold narrowly. At the global route of the first
  changed build it put 4,674 buffers on 12 endpoints that missed. The router
  settings turn that padding off in these two stages. The ECO keeps it (see
  section 3).

The other hold buffers are needed. About 6,150 ingress entry registers
(``g_ingress[*].u_ingress.g_entry[*]``) take ``ing_*`` straight from the
port buffers, and missed hold at FF by up to 79 ps before repair. The input
delay counts from a register at the mean clock arrival, and these registers
sit behind their clock gates at the last leaves of the tree, 30 to 45 ps
later once the 5% derates count (no reconvergence credit applies to a port
path). In the tree of B, 5,954 of them missed by more than 30 ps. Examples
from the rebuild at a75d64e at FF::

    g_ingress[0].u_ingress.g_entry[1].stored[135]/D  from ing_cell[135]  -26.3 ps
    g_ingress[1].u_ingress.g_entry[1].stored[135]/SI from scan_in[0]     -46.3 ps
    reference register at 303.2 ps (early), capture register at 347.4 ps (late)

A clock tree built with ``-max_skew 10`` in place of 30 gave the same tree
and the same 6,538 endpoints under 0 ps.

2 Cell classes
--------------

The table gives the placed cells of the routed tile by class. Runs A to C were
made in turn, each with the changes of the one before.

* A: crosstalk cures off, hold margin at the partition hops only.
* B: A, and no padding of met endpoints at the clock tree and global route.
* C: B, and the ECO without padding at a margin of 2 ps (not kept).

=========================  ============  ===========  ========  ========  ========
Class                      tile-route-5  a75d64e      A         B         C
=========================  ============  ===========  ========  ========  ========
Synthesized logic          24,404        24,327       23,837    23,847    23,847
Flip-flops                 12,260        12,260       12,260    12,260    12,260
Clock gates                160           160          160       160       160
Clock tree                 454           659          751       751       751
Hold buffers               13,644        16,837       14,384    10,326    7,597
Timing repair              14,869        14,239       16,262    16,234    16,234
Slew and length repair     10,984        10,624       1,691     1,747     1,747
Port buffers               2,204         2,204        2,205     2,205     2,205
Tie cells                  22            22           22        22        22
Placed cells               79,001        81,332       71,572    67,552    64,823
Taps and endcaps           10,061        10,061       10,061    10,061    10,061
=========================  ============  ===========  ========  ========  ========

B is tile-cells-1. Setup repair on the placement now adds about 2,000 more
buffers (16,234 against 14,239), where the cures had sped up the nets into
the partitions. The clock tree has 92 more buffers, and its mean ``clk``
arrival at SS rose from 574 to 626 ps.

3 Timing
--------

Setup and hold of each build are given below, from the stage logs of the
finish stage on extracted wires (the tile alone, with the partitions' views)
and from ``make flat-timing``.

==================================  ============  ===========  ========  ========  ========
Figure                              tile-route-5  a75d64e      A         B         C
==================================  ============  ===========  ========  ========  ========
Setup WNS, tile alone, SS           +5.1 ps       -22.5 ps     +8.8 ps   +7.7 ps   +7.8 ps
Hold WNS, tile alone, FF            +12.3 ps      +13.2 ps     +8.1 ps   +3.1 ps   +2.1 ps
Setup WNS, flat, SS                 +1.2 ps       -23.8 ps     +7.5 ps   +6.3 ps   +6.4 ps
Hold WNS, flat, FF                  +12.5 ps      +12.5 ps     +8.1 ps   +3.1 ps   -3.7 ps
Hold WNS, flat, SS                  n/a           +30.7 ps     +15.1 ps  +11.5 ps  -5.3 ps
Budget faults (func, shift)         4, 4          0, 0         1, 1      1, 1      1, 1
Router violations, antenna          0, 0          0, 0         0, 0      0, 0      0, 0
Route stage                         306 s (8)     452 s        242 s     248 s     248 s
==================================  ============  ===========  ========  ========  ========

The tile-route-5 figures are those of its sign-off run and record; its route
stage ran on eight threads, the others on four. The rebuild at a75d64e misses
setup into ``u_part6/arr_data[1011]`` by 22.5 ps alone and 23.8 ps flat. In
C, flat timing missed hold on three paths from the tile's inputs::

    FAIL slow.func: hold: worst slack -5.3 ps, total negative slack -10.3 ps
    FAIL fast.func: hold: worst slack -3.7 ps, total negative slack -3.7 ps

The worst of them runs from ``egr_req_queue[1]`` to
``u_egress.g_port[1].u_request.req_queue``. In flat timing the register at
the mean arrival is one inside ``u_part4`` (535.6 ps early at SS), while the
foot's registers are the last leaves of the tree (651.8 ps late). The ECO
therefore keeps its own padding, which B has, and B was run again with it
and gave the same figures. The whole layout flow of B took 619 s on four
threads, against 820 s for the rebuild at a75d64e.

The one budget fault of A and B is a hold budget of ``u_part0``'s outputs at
SS::

    FAIL slow.func: u_part0 out cell_* link_* fr_valid* fr_row*: min -6.0 ps against the budget of 0 ps, at u_part0/fr_row[6]

The path itself meets hold (39.0 ps at SS flat). The budget counts from the
mean arrival of ``u_part0``'s registers. The rebuild at a75d64e met it with
the cures on, and the cause was not traced further.

4 Worst path of tile-route-5
----------------------------

Flat timing of the tile-route-5 netlists and parasitics was read again at SS
and FF. Its tag path to ``u_egress.g_port[3].u_lane.egr_cell_data[115]`` meets
setup by 3.1 ps at SS. The clock arrivals of its two registers (early and
late, ps) are given below.

=========================================  ==============  ==============
Pin                                        SS              FF
=========================================  ==============  ==============
``u_part0/clk``                            294.0, 333.9    163.3, 185.9
``u_part0/u_read.cell_tag[0]`` clock       510.9, 588.1    286.5, 329.7
Lane register ``egr_cell_data[115]``       518.9, 602.3    299.8, 346.3
=========================================  ==============  ==============

The partition's register is 217 to 254 ps behind its clock pin at SS and 123
to 144 ps at FF, as its views give (``max_clock_tree_path`` 252 to 257 ps and
137 to 141 ps). Launch and capture therefore agree to 8 to 17 ps at both
corners, and the partitions' mean arrival lies 5 to 30 ps ahead of the top's
in the builds above. The worst hold path to the same lane register at FF
comes from ``u_part4/u_read.cell_data[115]`` and meets by 153.2 ps, of which
the five hold buffers give 62 ps. Flat timing needed none of them, so they
came from the tile's own repair against the views in the run of
tile-route-5, whose ECO log was not kept. No lane register's ``D`` gets a
hold buffer in A or B. In B the worst output hop of each partition meets
setup flat at SS by 25.4 ps (``u_part3`` to ``scan_out[1]``) and more, and
those that end at lane registers by 115 ps and more. A change of the clock
tree's balance is therefore not made.

The rest of the path is the tag's select tree. Each bit of ``cell_tag``
feeds the four lane selects (``cell_valid & cell_tag == lane``, one OR3 each),
and each select drives the 256 AND-OR gates of its lane through a buffer tree,
with stages of 50 and 37 loads on this path. From the partition pin to the
AND-OR input this took 388 ps at SS. Should the path close again, the change
is in ``gpb_part_read``: a one-hot output register ``cell_lane[3:0]``, reset
with ``cell_valid`` on the ungated clock and loaded with
``cell_valid_e8 & (tag_e8 == lane)``, and ``gpb_lane_merge`` taking
``west_select`` and ``east_select`` from it in place of the decode. That adds
four output pins to the partition and a copy of the tag for each lane.

5 Not checked
-------------

No sign-off run was made on tile-cells-1, nor scan shift, the reset from X,
GDS or views. The partition was not rebuilt with the same settings; it has
4,982 hold buffers and 64 slew buffers of 34,017 placed cells. The ingress
entries' hold buffers stay until their clocks arrive at the mean, and the
budget fault of ``u_part0``'s outputs is open.
