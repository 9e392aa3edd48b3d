.. =============================================================================
.. tile-route-4.rst  Tile with the chain 3 net renamed
.. =============================================================================

tile-route-4: tile with the chain 3 net renamed
===============================================

At commit 0b6bf3a the scan stage renames the net that stays on
``u_part7/scan_out[1]`` to ``scan_chain3_part7_out``, after sign-off's
structure check of tile-route-3 found ``scan_out[3]`` with two drivers. The
tile was rebuilt from its scan stage on the floorplan and partitions of
tile-route-3 (``make PART_VIEW_STAGE=finish gds-tile tile-check tile-views``,
about 9 minutes: route 243 s, ECO 84 s). The views' sessions give the same
worst slacks as those of tile-route-3 (setup +28.5 ps at SS; hold +31.7 ps at
SS and +14.5 ps at FF).

Sign-off's structure and equivalence checks pass on it
(``signoff run signoff/gpb_tile.toml -j 4 --only structure,equiv``)::

    PASS  structure    6 of 6 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 137 s

``make netsim static-ids`` passes on its placed netlist: four chains of
12,075, 19,068, 19,068 and 1,745 flops shift, the reset from X passes, and
all eight ``part_id`` are tied to their numbers. No whole sign-off run, flat
timing or routed-netlist simulation was made on this layout.
