# =============================================================================
# cts.tcl  Partition clock trees, hold and setup repair
# =============================================================================

source flow/part/settings.tcl

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# The stages before time at SS alone. Hold binds at FF, so both corners are
# loaded from here on; the SRAM views are typical only and serve both.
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

read_db $build/place.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The platform prices clock wires at 51 ohm/um; the trunks go on M5, which
# has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# SRAM clock gates
# -----------------------------------------------------------------------------
# Every SRAM is clocked through a clock gate of its own, which the tree
# builder takes as a sink like the other gates. A clock pin fed straight from
# a port would put that SRAM on a macro tree of its own, well ahead of the
# registers, so none is allowed.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is clocked from a port, not through a clock gate"
        }
        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { set gate [$driver getInst] }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        lappend sram_gates [list $gate $iterm]
    }
}
puts "cts: [llength $sram_gates] SRAM clock pins behind clock gates"

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis -max_skew 30
repair_clock_nets

# A small clock can be left without a tree, which sign-off refuses.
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
# Scan chains by clock leaf
# -----------------------------------------------------------------------------
source flow/part/scan_order.tcl
order_scan_chains $block

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which the
# constraints find only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock arrival
# -----------------------------------------------------------------------------
# An SRAM input holds 50 ps past the SRAM's clock, which is late by its gate,
# so an SRAM clocked with the registers takes two or three hold buffers on
# each data input. Each SRAM's gate is fed one level further up the tree
# until the SRAM is clocked at least 20 ps ahead of the registers' mean at
# FF. A level that puts it over 70 ps ahead, where the long wire from a
# trunk buffer would load the tree, is taken back. The read data leaves the
# SRAM 218 ps after its clock, so it keeps its hold and gains setup.
proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc upper_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return "" }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set upper [$input getNet]
                if {[llength [$upper getBTerms]]} { return "" }
                return $upper
            }
        }
    }
    return ""
}

# A clock input moved up takes a wire from the upper buffer, which slows the
# whole branch below that buffer, so it moves only where the upper buffer is
# within reach. Fed from far up, the SRAM gates had put 25 to 50 ps more
# between the mean and the latest register, which the top's tree does not
# see.
set feed_reach 30

proc feed_distance {net inst} {
    lassign [[net_driver $net] getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}
}

# Each entry is a clock input to move and the clock pins that it serves.
proc feed_earlier {entries lead_min lead_max} {
    set settled {}
    set undo    {}
    for {set round 0} {$round <= 3} {incr round} {
        set moves {}
        set mean  [mean_clock_arrival clk fast]
        foreach entry $entries {
            lassign $entry input pins
            set sum 0.0
            foreach pin $pins { set sum [expr {$sum + [rise_arrival $pin fast]}] }
            set ahead [expr {$mean - $sum / [llength $pins]}]
            set name  [get_full_name [lindex $pins 0]]
            puts [format "cts: round %d, %s %.1f ps ahead of the mean at FF, fed from %s" $round \
                      $name $ahead [[$input getNet] getName]]
            if {[dict exists $undo $input] && $ahead > $lead_max} {
                $input disconnect
                $input connect [dict get $undo $input]
                dict set settled $input 1
                puts "cts: $name taken back to [[$input getNet] getName]"
                continue
            }
            if {$round == 3 || $ahead >= $lead_min || [dict exists $settled $input]} continue
            set upper [upper_net [$input getNet]]
            if {$upper eq "" || [feed_distance $upper [$input getInst]] > $::feed_reach} continue
            lappend moves $input [$input getNet]
            $input disconnect
            $input connect $upper
        }
        set undo $moves
        if {![llength $moves]} break
        estimate_parasitics -placement
    }
    estimate_parasitics -placement
}

set entries {}
foreach entry $sram_gates {
    lassign $entry gate iterm
    lappend entries [list [$gate findITerm CLK] [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}
feed_earlier $entries 20 70

detailed_placement
estimate_parasitics -placement

foreach corner {slow fast} {
    report_clock_skew    -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
    puts [format "cts: mean clock arrival at %s: clk %.1f, ring_clk %.1f" $corner \
              [mean_clock_arrival clk $corner] [mean_clock_arrival ring_clk $corner]]
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Timing of the whole tile reads hold a few ps worse than the partition
# alone, so hold is repaired to a margin of 10 ps: flat timing of recovery-1
# found at least 36 ps inside the partitions at a margin of 15 ps. Setup keeps a margin of 20 ps, so that every port
# budget leaves some slack inside the partition: at 10 ps, sign-off read the
# partition number's hop into the ring domain 14.8 ps from its bound.
set hold_margin       10
set input_hold_margin 5
set setup_margin      20

repair_timing -setup -setup_margin $setup_margin
raise_hold_margin [expr {$hold_margin - $input_hold_margin}] $func_sdc
repair_hold $input_hold_margin

# Scan shift runs both clocks from one tester clock, so the crossings that
# the functional mode leaves without hold check are timed there. Its hold is
# repaired with both modes in view, each at both corners.
set shift_sdc constraints/gpb_part.shift.sdc
set_mode shift
foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty $liberty_files($corner)
}
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
raise_hold_margin [expr {$hold_margin - $input_hold_margin}] $shift_sdc
repair_hold $input_hold_margin
set_mode func

detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_skew    -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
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
