.. =============================================================================
.. tile-ir-1.rst  Static IR drop at the ends of the spine's rows
.. =============================================================================

tile-ir-1: static IR drop at the ends of the spine's rows
=========================================================

The whole sign-off run of tile-route-5 failed one check, the static IR drop
of VSS::

    FAIL  ir           2 of 3 items passed
          fail drop/VSS: 2.0993 % (at most 2), 14.7 mV at input18074 (188.757, 592.92)

The worst node lay in the spine's north-west corner, in the input buffers of
the ingress pins. The follow-pin rails of the spine's rows run from 188.488
to 286.604 um, but the M5 pairs stood on their 10.8 um pitch only from
194.64 um (VSS) to 281.04 um. The 6.2 um of rail west of the first pair, and
the 5.6 um east of the last, were fed from one end only, and above the last
M6 pair (589.1 to 589.6 um) nothing else reached them. The foot's rows had
the same shape at their east end, from the last pair at 464.64 um to the
east edge at 475.092 um.

Commit a75d64e adds one M5 pair at each end of the spine's rows and at the
east end of the foot's rows, found from the partitions and the die in
``flow/tile/pdn.tcl``. The pairs stand at 188.544 and 188.736 um, at 286.128
and 286.320 um, and at 474.528 and 474.720 um (VSS first, as the grid
starts). The pitch, widths and layers of the rest of the grid are unchanged,
and so is the split of 1.0% inside a partition and 2.0% at the top.

The grid was judged by ``signoff run signoff/gpb_tile.toml --only ir`` with
its own output folder, on the tile rebuilt at b3baabd and a75d64e with the
moved partition budgets and the old scan chains (tile-ir-1), and again on
the tile of tile-route-8. The corners and the foot were read back from the
check's voltage files of tile-ir-1, by region:

===========================================  ===========  ===========
Region (um)                                  VDD worst    VSS worst
===========================================  ===========  ===========
Spine north-west corner, x < 194.6, y > 584  0.788%       0.858%
Spine north-east corner, x > 280.7, y > 584  0.536%       0.578%
Spine, rest above 584                        0.925%       1.006%
Spine below 584                              0.918%       0.961%
Foot, west end, x < 130                      0.002%       0.002%
Foot, east end, x > 464.6                    0.006%       0.001%
Foot, rest                                   0.987%       0.884%
===========================================  ===========  ===========

In tile-ir-1 the worst drops of the whole tile lie over the partitions, on
the top's grid above their M6 pins. In tile-route-7, with about 11,000 fewer
buffers in the spine, they lie in the spine's north rows again, at a hold
buffer (266.625, 593.73 um) and an ingress input buffer (199.557, 592.92 um),
both between straps:

==============================  ==================  ===========================  ============================
Figure                          tile-route-5        tile-ir-1                    tile-route-7
==============================  ==================  ===========================  ============================
VDD worst drop                  1.844% (12.9 mV)    1.448% (10.1 mV), u_part2    1.050% (7.35 mV), spine north
VSS worst drop                  2.099% (14.7 mV)    1.552% (10.9 mV), u_part1    1.096% (7.67 mV), spine north
VSS, spine north-west corner    2.099%              0.858%                       not read
Check                           FAIL                PASS                         PASS
==============================  ==================  ===========================  ============================

With the partition's own 0.624% (part-route-3), each rail stays under the 3%
of the requirements. The check reads the supplies as ideal at the 44 M9
straps of each rail and estimates the SRAMs' power from their Liberty and
the per-macro figures of the sign-off configuration, so the drops through
the SRAMs are estimates.

On tile-route-9 the check gives VDD 1.440% (10.1 mV) and VSS 1.543% (10.8
mV), both over the partitions ``u_part2`` and ``u_part1``, and passes.

Not checked in this record: the rest of the whole sign-off run of the rebuilt
tile.
