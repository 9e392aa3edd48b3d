# =============================================================================
# route.tcl  Partition global and detailed routing, and fill
# =============================================================================

source flow/part/settings.tcl

# -----------------------------------------------------------------------------
# Corners and modes
# -----------------------------------------------------------------------------
# As behind the tree, both corners are loaded, and the functional mode is
# named so that the scan shift mode can join it for hold repair.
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

# The tree is built, so the port budgets count from the mean clock arrival.
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
global_route -congestion_report_file $build/route.congestion.rpt -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end
    }
}

# -----------------------------------------------------------------------------
# Timing repair on global routes
# -----------------------------------------------------------------------------
set hold_margin       10
set input_hold_margin 5
set setup_margin      20

# Slews are held 10% under their limits, which the extracted wires can
# still take up. scan_en is held by case analysis in the functional mode,
# which repair passes over; it is freed for the repair, so that its tree
# meets the slew limit that sign-off applies in every mode.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
raise_hold_margin [expr {$hold_margin - $input_hold_margin}] $func_sdc
repair_hold $input_hold_margin

# Hold of the scan shift mode, as behind the tree
set shift_sdc constraints/gpb_part.shift.sdc
set_mode shift
foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty $liberty_files($corner)
}
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
raise_hold_margin [expr {$hold_margin - $input_hold_margin}] $shift_sdc
repair_hold $input_hold_margin
set_mode func

detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end
    }
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit has no diode cell, so a net that breaks a rule can only be bridged.
set antenna_nets [check_antennas]
puts "route: $antenna_nets antenna violations after global route"
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $build/route.drc.rpt -verbose 1

set antenna_nets [check_antennas -report_file $build/route.antenna.rpt]
puts "route: $antenna_nets antenna violations after detailed route"

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------
# Each threshold voltage has its own implant, so every row gap needs a filler
# of its neighbours' flavour.
set fillers {}
foreach cell $fill_cells {
    foreach vt {L R SL} {
        lappend fillers [regsub {_R$} $cell _$vt]
    }
}
filler_placement $fillers
global_connect
check_placement

write_db $build/route.odb
