# =============================================================================
# place.tcl  Spine cell placement along the data flow
# =============================================================================

source flow/tile/settings.tcl
open_stage scan
constrain_partition_budgets

# M1 carries the cells' pins and rails only.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_wire_rc -signal -h_resistance $wire_h_resistance -h_capacitance $wire_h_capacitance \
                    -v_resistance $wire_v_resistance -v_capacitance $wire_v_capacitance

set block [ord::get_db_block]
set die_width  [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]

set spine_west [[[$block findInst u_part0] getBBox] xMax]
set spine_east [[[$block findInst u_part1] getBBox] xMin]
set half_channel [expr {([[[$block findInst u_part0] getBBox] yMin] - [[[$block findInst u_part2] getBBox] yMax]) / 2}]

set notch_east $die_width
set notch_top  $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$y == 0} { set notch_east [expr {min($notch_east, $x)}] }
    if {$x == 0} { set notch_top  [expr {min($notch_top, $y)}] }
}

# Instances whose names match one of patterns; the netlist is flat and only
# registers keep their module's name
proc cells_named {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Registers stop a cone; clock gates and logic join it
proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# The given cells with the logic that feeds them, back to registers, ports,
# partitions, lane merges and cells that already belong to a region
proc with_fanin {cells} {
    set found {}
    set queue $cells
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        if {[$inst getGroup] ne "NULL" || [info exists seen($inst)] || [info exists ::lane_merge($inst)]} continue
        set seen($inst) 1
        lappend found $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[[$source getMaster] isBlock] || [is_register $source]} continue
                lappend queue $source
            }
        }
    }
    return $found
}

# Logic that the read outputs (cell_*) of the given partitions drive, up to
# registers and the merges of rows further south: the lane merge of their
# pair row, marked in lane_merge
proc merge_cells {partitions} {
    set found {}
    set queue {}
    foreach name $partitions {
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            if {![string match cell_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { lappend queue [$load getInst] }
            }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
        if {[$inst getGroup] ne "NULL" || [info exists ::lane_merge($inst)]} continue
        set ::lane_merge($inst) 1
        lappend found $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { lappend queue [$load getInst] }
            }
        }
    }
    return $found
}

# A fenced region over box in database units, holding the given cells
proc guide_region {name box cells} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
    puts "region $name: [llength [$group getInsts]] cells"
    if {[llength [$group getInsts]] == 0} {
        error "region $name holds no cell"
    }
}

# -----------------------------------------------------------------------------
# Guides
# -----------------------------------------------------------------------------
# The placer closes a region to every cell outside it, so only the two ends
# of the spine are fenced and the pair rows between them stay open. The lane
# merges of rows 1 to 3 find their rows by their wires to the partitions.
# The merge cells are taken first, from the south row up, so that the foot's
# cone stops at them.
foreach row {3 2 1} {
    set merge [merge_cells [list u_part[expr {2 * $row}] u_part[expr {2 * $row + 1}]]]
    puts "lane merge of row $row: [llength $merge] cells, unfenced"
}

# Ingress buffers, controller, ring node and registers at the north end,
# beside the north pair and under the ingress and ring pins, with the north
# row's lane merge. The region reaches further south when its cells need
# more room than the north pair row at the placement density.
set north_cells [concat [merge_cells {u_part0 u_part1}] [with_fanin [cells_named \
    {g_ingress* u_ctrl* u_ring_node* u_regs* u_core_reset_sync* u_ring_reset_sync*}]]]
set north_area 0.0
foreach inst $north_cells {
    set north_area [expr {$north_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set north_depth  [expr {round($north_area / $placement_density / ($spine_east - $spine_west))}]
set north_bottom [expr {min([[[$block findInst u_part0] getBBox] yMin] - $half_channel, $die_height - $north_depth)}]
guide_region north [list $spine_west $north_bottom $spine_east $die_height] $north_cells

# Egress request, lane and output registers in the strip east of the notch
guide_region foot [list $notch_east 0 $die_width $notch_top] [with_fanin [cells_named {u_egress*}]]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $placement_density

# The fences have done their work. Without them, port and repair buffers
# and later the clock tree are legalized where they are put, not pushed out.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Sign-off wants a buffer at every port that switches. scan_en is held by
# case analysis, so its net is buffered by the repair of case ports.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# -----------------------------------------------------------------------------
# Timing repair and detailed placement
# -----------------------------------------------------------------------------
# The clocks are still ideal here, so hold is left for after the clock tree.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $build/place.endpoints.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {input_pins slew cap fanout} \
    -digits 1 > $build/place.paths.txt

# Spine hops: the worst paths into and out of the partitions
set part_inputs  [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]
set part_outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
report_checks -path_delay max -to $part_inputs -group_path_count 5 -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 1 > $build/place.spine_paths.txt
report_checks -path_delay max -through $part_outputs -group_path_count 5 -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 1 >> $build/place.spine_paths.txt

# -----------------------------------------------------------------------------
# Spine utilization
# -----------------------------------------------------------------------------
# Cells, taps included, whose origin lies between the partition columns,
# over the spine's full height
set spine_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    if {$x < $spine_west || $x >= $spine_east} continue
    set spine_area [expr {$spine_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "place: spine %.3f x %.3f um, cells %.1f um2, utilization %.1f%%" \
          [ord::dbu_to_microns [expr {$spine_east - $spine_west}]] [ord::dbu_to_microns $die_height] \
          [expr {$spine_area * [ord::dbu_to_microns 1] ** 2}] [expr {100.0 * $spine_area / (double($spine_east - $spine_west) * $die_height)}]]

save_stage place
write_verilog $build/place.v
