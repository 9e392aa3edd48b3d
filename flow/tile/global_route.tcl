# =============================================================================
# global_route.tcl  Global route and spine track use
# =============================================================================

source flow/tile/settings.tcl
open_stage place
constrain_partition_budgets

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# A quarter of every layer is held back, so that a route that fits uses at
# most 75% of the tracks.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25


global_route -allow_congestion -verbose -congestion_report_file $build/global_route.congestion.rpt

# Wires are timed on the layers that the router gave them.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {input_pins slew cap fanout} \
    -digits 1 > $build/global_route.routed_paths.txt

# -----------------------------------------------------------------------------
# Timing repair on the routes
# -----------------------------------------------------------------------------
repair_timing -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/global_route.congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $build/global_route.endpoints.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {input_pins slew cap fanout} \
    -digits 1 > $build/global_route.paths.txt

# Spine hops: the worst paths into and out of the partitions
set part_inputs  [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]
set part_outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
report_checks -path_delay max -to $part_inputs -group_path_count 5 -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 1 > $build/global_route.spine_paths.txt
report_checks -path_delay max -through $part_outputs -group_path_count 5 -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 1 >> $build/global_route.spine_paths.txt

save_stage global_route

# -----------------------------------------------------------------------------
# Spine track use
# -----------------------------------------------------------------------------
# Nets whose routes cross a horizontal line through the spine on each
# vertical layer, against the tracks of that layer in the spine. M1 guides
# only reach pins and are not counted. A net that changes layer where it
# crosses has guides on both layers there and counts on each, so the line
# "all" counts every net once against the tracks of all three layers.
set block      [ord::get_db_block]
set spine_west [[[$block findInst u_part0] getBBox] xMax]
set spine_east [[[$block findInst u_part1] getBBox] xMin]

proc spine_crossings {y} {
    global block spine_west spine_east
    set counts {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set layers {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box yMin] > $y || [$box yMax] < $y} continue
            if {[$box xMax] <= $spine_west || [$box xMin] >= $spine_east} continue
            set layer [[$guide getLayer] getName]
            if {[[$guide getLayer] getDirection] eq "VERTICAL" && $layer ni $layers} {
                lappend layers $layer
                dict incr counts $layer
            }
        }
        if {[llength $layers]} {
            dict incr counts all
        }
    }
    return $counts
}

proc spine_tracks {layer} {
    global block spine_west spine_east
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks 0
    foreach x [$grid getGridX] {
        if {$x > $spine_west && $x < $spine_east} { incr tracks }
    }
    return $tracks
}

set lines {}
foreach row {0 1 2 3} {
    set west [[$block findInst u_part[expr {2 * $row}]] getBBox]
    lappend lines "row $row" [expr {([$west yMin] + [$west yMax]) / 2}]
    if {$row < 3} {
        set below [[$block findInst u_part[expr {2 * $row + 2}]] getBBox]
        lappend lines "channel $row-[expr {$row + 1}]" [expr {([$west yMin] + [$below yMax]) / 2}]
    }
}

set report [open $build/global_route.spine.txt w]
puts $report [format "%-14s %8s %8s %8s %8s %8s" line y_um layer nets tracks use_pct]
foreach {name y} $lines {
    set crossings  [spine_crossings $y]
    set all_tracks 0
    foreach layer {M3 M5 M7} {
        set nets   [expr {[dict exists $crossings $layer] ? [dict get $crossings $layer] : 0}]
        set tracks [spine_tracks $layer]
        incr all_tracks $tracks
        puts $report [format "%-14s %8.1f %8s %8d %8d %8.1f" $name [ord::dbu_to_microns $y] $layer $nets $tracks \
                          [expr {100.0 * $nets / $tracks}]]
    }
    set nets [expr {[dict exists $crossings all] ? [dict get $crossings all] : 0}]
    puts $report [format "%-14s %8.1f %8s %8d %8d %8.1f" $name [ord::dbu_to_microns $y] all $nets \
                      $all_tracks [expr {100.0 * $nets / $all_tracks}]]
}
close $report
puts [exec cat $build/global_route.spine.txt]
