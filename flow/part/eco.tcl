# =============================================================================
# eco.tcl  Timing repair on the routed partition
# =============================================================================

source flow/part/settings.tcl

# -----------------------------------------------------------------------------
# Corners and modes
# -----------------------------------------------------------------------------
define_corners slow fast
set_mode func

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach {corner suffix} {slow SS fast FF} {
    foreach name {LVT RVT SLVT} {
        foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                        OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            set file $lib_dir/asap7sc7p5t_[format $family $name $suffix]
            read_liberty -corner $corner $file
            lappend liberty_files($corner) $file
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
        lappend liberty_files($corner) $lib_dir/$macro.lib
    }
}

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# Setup and hold are repaired on the extracted routes of the finished
# layout, in both modes, and each round is routed and extracted again. The
# fillers make way for the new cells and are placed again after.
set hold_margin       10
set input_hold_margin 5
set setup_margin      20
set shift_sdc         constraints/gpb_part.shift.sdc
set_mode shift
foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty $liberty_files($corner)
}
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
raise_hold_margin [expr {$hold_margin - $input_hold_margin}] $shift_sdc
set_mode func
raise_hold_margin [expr {$hold_margin - $input_hold_margin}] $func_sdc

remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_wns -max
report_wns -min

repair_routed_timing -setup_margin $setup_margin -hold_margin $input_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

set fillers {}
foreach cell $fill_cells {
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
