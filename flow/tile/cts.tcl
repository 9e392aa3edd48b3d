# =============================================================================
# cts.tcl  Tile clock trees, hold and setup repair
# =============================================================================

source flow/tile/settings.tcl
read_corners
read_db $build/place.odb
read_tool_settings
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The platform prices clock wires at 51 ohm/um; the trunks go on M5, which
# has 19.
set_wire_rc -signal -h_resistance $wire_h_resistance -h_capacitance $wire_h_capacitance \
                    -v_resistance $wire_v_resistance -v_capacitance $wire_v_capacitance
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The partitions are sinks of the top's trees. Their timing views give the
# latency inside each partition (max_clock_tree_path), which the tree
# builder counts, so a partition's clock pin is reached that much ahead of
# the top's registers.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 30
repair_clock_nets

foreach port {clk ring_clk} {
    set sinks 0
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    puts "cts: $port drives $sinks pins from its port"
    if {$sinks > 16} {
        error "cts: $port has no tree, its port still drives $sinks pins"
    }
}

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
constrain_partition_budgets

# Arrival at each partition's clock pins against the mean of the top's own
# registers; the partition's latency inside comes on top of the pin's.
proc report_partition_clocks {corner} {
    foreach clock {clk ring_clk} {
        set mean [mean_clock_arrival $clock $corner]
        set partitions {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getName] }
        }
        foreach inst [lsort $partitions] {
            set text ""
            if {[catch {with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins $inst/$clock]}} message] ||
                ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                puts "cts: $corner $inst/$clock has no rising arrival ($message)"
                continue
            }
            puts [format "cts: %s %s/%s arrives at %.1f ps, registers' mean %.1f ps" $corner $inst $clock \
                      [expr {($early + $late) / 2.0}] $mean]
        }
    }
}

foreach corner {slow fast} {
    report_clock_skew    -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
    report_partition_clocks $corner
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
set hold_margin 15
constrain_partition_hold_margin $hold_margin

repair_timing -setup
repair_timing -hold {*}$hold_repair_options

# Hold buffers of the ingress cell bits
# The hold repair strings its buffers between each ing_cell port and the
# port buffer, where they serve the six entry registers of the bit, and it
# gave the bits about twice the delay that their hold checks need. The last
# buffers of each string are taken out again while the worst hold slack
# through them, less their own delay, stays above 5 ps at both corners.
set trim_margin 5
set trimmed 0
foreach port [get_ports {ing_cell[*]}] {
    set chain {}
    set net [[$block findBTerm [get_full_name $port]] getNet]
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^hold\d+$} [$inst getName]]} break
        lappend chain [$inst getName]
        set net [[$inst findITerm Y] getNet]
    }
    foreach name [lreverse $chain] {
        set spare 1
        foreach corner {slow fast} {
            foreach pin {A Y} {
                with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name/$pin]}
                set early($pin) [lmap {match time} [regexp -all -inline {[rf] ([-0-9.]+):} $text] { set time }]
            }
            set delay [tcl::mathfunc::max {*}[lmap a $early(A) y $early(Y) { expr {$y - $a} }]]
            with_output_to_variable text {
                report_checks -path_delay min -corner $corner -through [get_pins $name/Y] -format end -digits 3
            }
            if {![regexp {\s([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack] || $slack - $delay < $trim_margin} {
                set spare 0
                break
            }
        }
        if {!$spare} break
        remove_buffers $name
        incr trimmed
    }
}
puts "cts: $trimmed hold buffers taken out behind the ing_cell ports"

add_shift_mode
set_mode shift
constrain_partition_hold_margin $hold_margin constraints/gpb_tile.shift.sdc
estimate_parasitics -placement
repair_timing -hold {*}$hold_repair_options
set_mode func

detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_skew    -scenes $corner -digits 1
    report_partition_clocks $corner
    foreach delay {max min} {
        report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end
    }
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $build/cts.paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} >> $build/cts.paths.txt
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_design_area

save_stage cts
