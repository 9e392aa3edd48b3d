# =============================================================================
# part_settings.tcl  laypnr settings of the partition's layout stages
# =============================================================================

# laypnr's hold repair also pads endpoints that meet hold narrowly, which
# took several hundred buffers at the partition's global route. The repairs
# behind the tree and at the global route keep the margin they are given and
# no more; the repair on extracted wires keeps its padding.
set hold_repair_options {-hold_missed_only}
