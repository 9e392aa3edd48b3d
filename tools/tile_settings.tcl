# =============================================================================
# tile_settings.tcl  laypnr settings of the tile's layout stages
# =============================================================================

# laypnr cures nets into and over hardened blocks against switching
# neighbours even without set_signoff_aim (RSZ-9972, RSZ-9976 in the logs),
# which took about 9,000 buffers at the tile. No limit of either level asks
# for crosstalk, so the cures are turned off. The setting is kept in the
# database, and each stage makes it again.
set_signoff_parts -noise_cures 0

# laypnr's hold repair also pads endpoints that meet hold narrowly. At the
# global route of the tile that took 4,674 buffers for 12 endpoints that
# missed, so the repairs keep the margin they are given and no more.
set hold_repair_options {-hold_missed_only}
