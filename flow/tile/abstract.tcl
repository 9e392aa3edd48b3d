# =============================================================================
# abstract.tcl  Tile abstract and one timing view per corner, for hand-off
# =============================================================================
# The routed tile's LEF abstract, and a Liberty view of each corner written
# from its extracted parasitics. Each corner's view is written in a session of
# its own, with that corner's cells and the partition's view of that corner:
# with several corners loaded, every view would get the slow corner's
# clock-to-output.

source flow/tile/settings.tcl

set view $::env(VIEW)
set corner_of {lef SS slow SS typical TT fast FF}
if {![dict exists $corner_of $view]} {
    error "abstract: view '$view' is none of [dict keys $corner_of]"
}
set suffix [dict get $corner_of $view]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# The writer covers the bounding box, notch included; flow/tile/lef_notch.py
# then cuts its obstructions to the outline.
if {$view eq "lef"} {
    read_db $build/finish.odb
    write_abstract_lef -bloat_occupied_layers $build/$design.box.lef
    puts "abstract: $build/$design.box.lef from finish"
    exit
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
foreach name {LVT RVT SLVT} {
    foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $family $name $suffix]
    }
}
set view_part_lib [regsub {_slow\.lib$} $part_lib _$view.lib]
if {![file exists $view_part_lib]} {
    error "abstract: the partition's $view view $view_part_lib is missing"
}
read_liberty $view_part_lib
read_db $build/finish.odb

# The constraints come without set_driving_cell, whose buffer would be counted
# into every arc of the view. Behind the tree the port budgets count from the
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${design}_$view $build/${design}_$view.lib
puts "abstract: $build/${design}_$view.lib from finish at $suffix with $view_part_lib"
