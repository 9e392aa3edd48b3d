.. =============================================================================
.. power-1.rst  Power and added cells of release 1.0
.. =============================================================================

power-1: power and added cells of release 1.0
=============================================

Sign-off of release-1.0 gives 59.79 mW for a partition and 520.65 mW for the
tile at TT on the workload. This run breaks both figures down by kind of
power, by cell class and by block, and traces the cells that the layout added:
the hold buffers to the endpoints they serve and the top's repair buffers to
the nets they drive. Nothing was rebuilt. Every figure was read from the
release run's build folder, which was only read, with
``make power-breakdown POWER_BUILD=<release build>`` on four threads. The make
target runs ``flow/checks/power_breakdown.tcl`` in one timer session a level
(FF libraries, the routed ``final.odb`` and FF parasitics of sign-off, the
functional constraints, propagated clocks), and then
``flow/checks/power_breakdown.py``, which reads sign-off's instance powers,
activity and figures, classifies cells with ``cell_classes.py`` and blocks
with ``tile_blocks.py``, and fails unless each level's internal, switching,
leakage and total power come within 0.5% of sign-off's.

The sessions took 92 s (1.2 GB) for the partition and 349 s (3.8 GB) for the
tile, and the judge 138 s. Their worst hold slacks at FF, +11.0 ps and
+2.7 ps, are sign-off's. ``cell_classes.py`` now keeps its table in a main
function, so that it can be imported, and ``tile_blocks.py`` takes the block
names of another level's registers. Both give the release's figures as
before (31,592 and 63,648 placed cells, 36,909 synthesized cells at the top).

1 Power by class
----------------

Sign-off's power session lists every instance with its internal, switching
and leakage power. To these it adds the stated power of each macro: in the
partition the SRAMs' 4.0 mW (``fakeram_256x128``) and 1.5 mW (the other two
kinds) of the partition's limits, 22.0 mW in all, and at the tile 59.79 mW for
each partition, the figure of the partition's own run. The tile's instance
table lists the eight partitions at 0 W, because their timing view states no
power, and the tile's report notes "each gpb_part counts with the 59.79 mW of
its own run", so its macro power of 478.32 mW is 8 x 59.79 mW. The tile's
power log says nothing of this.

The kinds of power of each level are listed below (mW).

==========  =========  =========  =======  =======  =======
Level       Internal   Switching  Leakage  Stated   Total
==========  =========  =========  =======  =======  =======
gpb_part    32.268     4.468      1.054    22.000   59.790
gpb_tile    16.235     25.947     0.149    478.323  520.654
==========  =========  =========  =======  =======  =======

The classes are those of ``make cell-classes``, with the setup, slew and
length repair joined and the tie cells counted with the logic. The table gives
cells and mW of each level, the tile for its top alone.

==========================  ========  =======  ========  ========
Class                       Part      Part mW  Top       Top mW
==========================  ========  =======  ========  ========
SRAMs, partitions           8         50.088   8         478.323
Flip-flops                  4,962     3.743    12,260    8.843
Clock tree                  403       2.010    398       3.511
Clock gates                 72        0.116    160       0.264
Synthesized logic, ties     19,930    2.086    23,798    4.431
Hold buffers                2,729     0.391    7,060     1.470
Repair buffers              1,891     0.782    17,706    22.378
Port buffers                1,605     0.575    2,266     1.434
Total                       31,600    59.790   63,656    520.654
==========================  ========  =======  ========  ========

The SRAMs' 50.09 mW is 26.95 mW of internal power, 1.03 mW of leakage,
0.10 mW of switching and the stated 22.0 mW. Their clock pins draw 1.345 pJ an
edge whether the SRAM is enabled or not, 2.69 mW a pin at ``clk``, which is
26.90 mW a partition (ten clock pins, section 2) and 215.2 mW of the tile's
520.65 mW. The clock tree and clock gates give sign-off's clock power
(2.126 mW and 3.775 mW) and the flip-flops its sequential power, to the last
digit. At the top the repair buffers take 22.4 mW of the 42.3 mW of its own
cells, 18.1 mW of it switching on the spine's long nets.

2 Power by block
----------------

Registers are given to blocks by name, and logic and added buffers to the
block of the registers they feed, as ``make tile-blocks`` does. Clock tree
cells are counted apart. At the top, the repair buffers and inverters on nets
to or from a partition pin (section 5) are the spine repeaters. The
partition's blocks are listed below.

===================================  ======  =======
Partition block                      Cells   mW
===================================  ======  =======
SRAMs                                8       50.088
Input registers                      2,923   2.922
SEC-DED of the cells                 7,611   1.953
Clock tree                           403     2.010
Link logic                           10,102  1.144
Free-row bitmap                      3,489   0.151
Ring node and registers              2,259   0.294
Clock gates                          72      0.116
Other (bank control, tags, resets)   4,733   1.112
Total                                31,600  59.790
===================================  ======  =======

The input registers are the command and arrival registers behind the input
ports, and SEC-DED holds the encoded words ahead of the SRAMs and the
decoder's registers. The top's blocks are listed below.

===================================  ======  =======
Top block                            Cells   mW
===================================  ======  =======
Partitions, as signed off            8       478.323
Spine repeaters                      14,089  19.550
Controller                           18,065  5.131
Ingress buffers                      14,230  4.642
Launch registers of the arrival      5,199   3.815
Clock tree                           398     3.511
Egress foot                          4,198   3.298
Lane merges                          5,351   1.788
Clock gates                          160     0.264
Ring node and tile registers         1,032   0.148
Other (resets, ties)                 926     0.184
Total                                63,656  520.654
===================================  ======  =======

The figures point to the SRAM clock pins and the spine repeaters as the
largest items that the design itself sets.

3 Clock gates and SRAMs
-----------------------

A flip-flop counts as gated when an ICG is met walking back from its clock
pin through the tree's buffers and inverters. In the partition 3,065 of
4,962 flip-flops (61.8%) are gated, and at the top 9,728 of 12,260 (79.3%).
No SRAM clock pin is gated. The flip-flops' mean clock arrival at FF is
126.0 ps early and 149.4 ps late in the partition, and 308.7 ps and 354.4 ps
at the top.

The access rate is the duty of the enable in the partition's workload
activity (4,065 ns at 1 GHz), averaged over the SRAMs of each kind. Bank 0's
SRAMs are enabled more often than bank 1's (``ce_in`` 0.375 against 0.213).

====================  =====  ================================  ==========  ========
SRAM                  Count  Access rate (duty of the enable)  Clock pins  Clock mW
====================  =====  ================================  ==========  ========
fakeram_256x128       4      0.294 (``ce_in``)                 4           10.76
fakeram7_256x32       2      0.294 (``ce_in``)                 2           5.38
fakeregfile_128x64    2      0.146 (``wen_in``),               4           10.76
                             0.147 (``ren_in``)
====================  =====  ================================  ==========  ========

The clock pins therefore draw 26.90 mW a partition while the SRAMs are
accessed in 15 to 29% of the cycles. The figures point to gating the SRAM
clocks with their enables.

4 Hold buffers by endpoint
--------------------------

Each hold buffer was traced forward through further cells to the register,
SRAM, partition or port pins that it reaches, and given the first group in
the order of the tables below that those pins fall in. A register's data pin
is grouped by the startpoint of its earliest path at FF. For a sample of up
to 200 endpoints of each group the tables give the mean clock arrival at the
launching register (early) and the capturing one (late), the hold slack, the
delay of the hold buffers on that path, and the slack less that delay, an
estimate of the slack without the buffers that leaves out the change of
wire load. Launch and capture are the arrivals before the timer's credit for
the common part of the two clock paths. A path from a port is launched at the
port, at the early clock arrival of its reference register plus the minimum
input delay (25 ps in the partition, 0 ps at the top). Times are in ps at FF.

==================================  =======  =====  ======  =======  =====  =======  =======
Partition group                     Buffers  Ends   Launch  Capture  Slack  Buffers  Without
==================================  =======  =====  ======  =======  =====  =======  =======
SRAM inputs, data                   310      234    127.2   153.8    34.7   28.3     6.4
SRAM inputs, address                4        4      127.2   151.4    44.7   27.5     17.2
SRAM inputs, enables                7        5      132.5   155.6    35.0   32.7     2.3
SRAM inputs, mask                   0        0
Input registers behind input ports  1,239    1,130  154.4   149.6    23.8   16.8     7.0
Scan paths (``SI``)                 723      681    129.5   155.7    27.3   17.5     9.8
SRAM output capture registers       0        0
Boundary registers, output side     137      137    127.5   129.4    51.9   17.9     34.0
Ring node registers                 309      32     127.6   150.0    163.5  106.7    56.7
==================================  =======  =====  ======  =======  =====  =======  =======

The SRAMs' late clock arrival lies 26.6 ps after the early arrival at the
registers that feed them, about the partition's spread of early and late
arrival (23.4 ps between the flip-flops' means). The 309 buffers of the ring
node serve 32 registers of its core side (``reg_wdata``, ``reg_addr``) at
about ten buffers each. Their earliest functional path comes from the
register's own output and meets hold by 163.5 ps. They serve the crossing
from the ring side in mode ``shift``, where both clock ports carry the tester
clock. A timer session of the partition at FF in that mode, run by hand on
the same inputs with ``constraints/gpb_part.shift.sdc``, gives for one of
them::

    u_ring_node.hold_wdata[25]$_DFFE_PP_/CLK   44.16 ps   (ring_clk tree)
    8 hold buffers, hold7357 to hold8039       113.9 ps
    u_ring_node.reg_wdata[25]$_DFFE_PP_/CLK    152.83 ps  (clk tree)
    slack (MET)                                 75.78 ps

The ``ring_clk`` tree reaches its registers about 110 ps before the ``clk``
tree reaches the core side, and the buffers make up that difference. The
figures point to the skew of the two trees in mode ``shift``.

===========================================  =======  =====  ======  =======  =====  =======  =======
Top group                                    Buffers  Ends   Launch  Capture  Slack  Buffers  Without
===========================================  =======  =====  ======  =======  =====  =======  =======
Partition pins                               0        0
Ingress entry registers (``ing_*`` inputs)   5,159    6,193  309.4   356.5    35.2   63.8     -28.6
Registers behind other input ports           9        5      309.4   353.0    38.5   21.1     17.4
Scan paths (``SI``)                          1,705    1,572  309.3   356.7    22.3   16.5     5.8
Capture registers of partition outputs       81       50     177.0   354.0    50.3   22.3     28.0
Ring node registers                          98       97     252.2   291.5    20.9   26.8     -5.9
Other                                        8        4      311.9   354.1    33.2   23.5     9.7
===========================================  =======  =====  ======  =======  =====  =======  =======

No hold buffer reaches a partition pin. Three quarters of the top's hold
buffers serve the ingress entry registers. Their port paths are launched at
the early arrival of the reference register of the ``ing_*`` input delay
(309.4 ps) and captured at the entry register's late arrival (356.5 ps),
which lies near the mean late arrival of the top's flip-flops (354.4 ps). The
47 ps are therefore mostly the spread of early and late arrival, which no
credit for a common clock path reduces on a path from a port, and without the
buffers these paths would miss hold by about 29 ps. A path from a partition
output is launched at the partition's ``clk`` pin (177.0 ps), whose view
carries the latency inside. The figures point to the derated spread on the
port paths of the ingress entry registers rather than to their place in the
tree.

5 Repair buffers of the top by net
----------------------------------

Each of the top's 17,706 setup, slew and length repair cells (of which 10,301
are inverters) was traced forward through added buffers and inverters to the
pins it finally drives, and back to the first driver before them. The class is
taken from the partition pins reached or the partition output that drives the
chain. The hop is the length from the cell's output pin to the farthest sink
of its net, and the whole hop from the first driver to the farthest final
sink, both in Manhattan um. The layers are the share of the routed wire of
the cells' output nets in the routed DEF.

=================================  =====  =======  ========  =======  =========  ===============================
Net class                          Cells  Drivers  Hop mean  Hop max  Whole hop  Layers
=================================  =====  =======  ========  =======  =========  ===============================
Arrival buses to the partitions    7,113  1,411    84.8      180.2    364.4      M6 22%, M5 20%, M7 20%, M4 19%
Read data back                     4,594  1,941    75.5      172.7    257.9      M3 38%, M5 30%, M7 18%, M4 7%
Commands                           1,626  279      79.4      158.3    354.9      M6 22%, M7 22%, M5 20%, M4 16%
Other partition pins               756    295      89.0      169.6    342.7      M3 44%, M5 23%, M7 14%, M4 11%
Egress foot                        1,697  1,458    93.1      169.0    146.8      M5 31%, M7 27%, M3 22%, M6 10%
Other                              1,920  741      25.9      164.3    83.7       M3 34%, M4 18%, M2 16%, M5 15%
=================================  =====  =======  ========  =======  =========  ===============================

The first four classes (14,089 cells) are the spine repeaters of section 2.
The other partition pins are mostly the ring hops between partitions
(``ring_out_data`` to ``ring_in_data``) and the scan hops. An arrival bit's
hop is 364 um on average and carries about five repair cells (7,113 for 1,411
first drivers), one every 85 um, and the read data come back mostly on M3 and
M5. The remaining 1,920 cells
lie inside the controller (950), the lane merges (241), the launch registers
(200) and others. The figures point to the arrival buses, which hold half of
the repeaters.

6 Refusal
---------

``make power-breakdown-fails`` ran the judge on three bad copies of the
partition's instance table, and it failed on each (7 s in all)::

    power_breakdown: FAIL, build/power/refusals/missing.tsv does not exist
    power_breakdown: FAIL, gpb_part: the internal power from build/power/refusals/cut.tsv adds up to 31.573 mW, and sign-off reports 32.268 mW
    power_breakdown: FAIL, build/power/refusals/unparsed.tsv:2: 'none' is no number

The cut copy lacks the last 1,000 of its 308,236 lines. Run alone on it, the
judge exits 1 with the same line.

7 Not measured
--------------

* The power is sign-off's, at TT on a workload run without cell delays, so
  glitch power is left out, and the SRAMs' power beyond their Liberty is the
  stated figure of the limits.
* The partitions' own power is broken down once, from the partition's run,
  and not per instance of the tile.
* Hold was timed at FF in mode ``func``, with the platform's sequential
  libraries, where sign-off reads copies without the conditions of the clock
  gates' power arcs. Mode ``shift`` was timed by hand for one register of the
  partition's ring node only, and the top's 98 ring node buffers were not
  traced to their mode.
* The slack without the buffers subtracts their cell delays and does not
  time the paths again.
* Arrivals are means over samples of at most 200 endpoints a group.
* A hold buffer that reaches pins of several groups counts once, in the
  first group of the table.
