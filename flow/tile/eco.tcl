# =============================================================================
# eco.tcl  Timing repair on the routed tile
# =============================================================================

source flow/tile/settings.tcl
open_corners route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# Setup and hold are repaired on the extracted routes of the finished
# layout, in both modes, and each round is routed and extracted again. The
# fillers make way for the new cells and are placed again after. Every
# endpoint keeps 7 ps of hold, the registers behind the input ports 15 ps
# and the partition hops 10 ps, and the repair pads nothing beyond that.
# Without a margin, flat timing found hold missed by up to 5.3 ps at SS on
# paths from the foot's request inputs, whose registers are the last leaves
# of the tree, and the repair's own padding of endpoints that met narrowly
# took 4,470 buffers at a margin of 7 ps.
set hold_margin      10
set top_hold_margin  7
set port_hold_margin 15
set setup_margin     15
add_shift_mode
constrain_hold_margin $top_hold_margin constraints/gpb_tile.shift.sdc
constrain_port_hold_margin $port_hold_margin constraints/gpb_tile.shift.sdc
constrain_partition_hold_margin $hold_margin constraints/gpb_tile.shift.sdc
set_mode func
constrain_hold_margin $top_hold_margin
constrain_port_hold_margin $port_hold_margin
constrain_partition_hold_margin $hold_margin
constrain_setup_margin $setup_margin

# The partition budgets follow the clock arrivals, which timing sees only
# from an extraction made for it.
remove_fillers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
constrain_partition_budgets
report_wns -max
report_wns -min

with_delay_cells {
    repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -hold_args $hold_repair_options
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# Both modes hold scan_en by case analysis, which hides the slews of its
# tree from the repair above. It is freed for one more round on the extracted
# routes, since its slews after detailed routing rose up to 6 ps over the
# 320 ps limit where the global route's repair had met them with 10% in hand.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
with_delay_cells {
    repair_routed_timing -rounds 1 -skip_hold -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]

set fillers {}
foreach cell {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R} {
    foreach vt {L R SL} {
        lappend fillers [regsub {_R$} $cell _$vt]
    }
}
filler_placement $fillers
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end
    }
}
report_wns -max
report_tns -max
report_wns -min
report_tns -min

write_db $build/eco.odb
