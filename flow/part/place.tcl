# =============================================================================
# place.tcl  Timing-driven placement, repair and legalization
# =============================================================================

source flow/part/settings.tcl
open_stage scan

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $placement_density
save_stage global_place

# -----------------------------------------------------------------------------
# Ports and electrical repair
# -----------------------------------------------------------------------------
# Sign-off wants a buffer at every port that switches, and setup repair would
# take out a port buffer that no hold buffer follows, so they are kept.
# scan_en is held by case analysis, so its net is buffered by the repair of
# case ports, which gives it a tree.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
keep_port_buffers

# -----------------------------------------------------------------------------
# Timing repair and legalization
# -----------------------------------------------------------------------------
# The clocks are still ideal here, so hold is left for after the clock tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $build/place.paths.txt
report_wns > $build/place.wns.txt
report_tns >> $build/place.wns.txt
report_design_area

save_stage place
write_verilog $build/place.v
