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
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off before the tree
# and hung on its leaves after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clocks [list $iterm [[lindex [$net getBTerms] 0] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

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
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------
# Each SRAM clock pin gets a pair of buffers: one beside the nearest leaf
# buffer of its clock, fed from the same net, and one beside the SRAM pin. The
# wire between them, up to 100 um where no register lies near an SRAM, then
# loads neither the tree nor the SRAM pin's slew. Only leaves that reach the
# clock port through buffers and inverters count, so that no SRAM is clocked
# behind a clock gate.
proc tree_port {inst} {
    while {1} {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return "" }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
        }
        if {$inst eq ""} { return "" }
    }
}

proc buffer_between {name master input output x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]}  { $pin connect $input }
        if {[$pin isOutputSignal]} { $pin connect $output }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set flops  0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver eq "" || $flops == 0} continue
    set port [tree_port $driver]
    if {$port eq ""} continue
    dict lappend leaves $port $driver
}

set pin_buffer   [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set index        0
set sram_buffers {}
foreach entry $sram_clocks {
    lassign $entry iterm port
    if {![dict exists $leaves $port]} {
        error "cts: no leaf of the $port tree to hang [[$iterm getInst] getName] on"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach driver [dict get $leaves $port] {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $driver $distance] }
    }
    lassign $best sibling distance
    set feed ""
    foreach input [$sibling getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set feed [$input getNet] }
    }

    set span  [odb::dbNet_create $block sram_clock_span_$index]
    set local [odb::dbNet_create $block sram_clock_pin_$index]
    $span  setSigType CLOCK
    $local setSigType CLOCK
    set head [buffer_between sram_clock_head_$index [$sibling getMaster] $feed $span {*}[$sibling getLocation]]
    buffer_between sram_clock_tail_$index $pin_buffer $span $local $pin_x $pin_y
    $iterm connect $local
    lappend sram_buffers [list $head $iterm $port]
    puts [format "cts: %s/%s from %s, %.1f um away" [[$iterm getInst] getName] \
              [[$iterm getMTerm] getName] [$feed getName] [expr {$distance / double($dbu)}]]
    incr index
}
global_connect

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
# An SRAM far from any leaf is clocked late by the wire to it. Its head buffer
# is then fed one level further up the tree, as long as the SRAM is clocked
# over 30 ps, about half a stage of the tree, after the mean of the registers
# at SS.
proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

for {set round 0} {$round <= 4} {incr round} {
    set moved 0
    foreach entry $sram_buffers {
        lassign $entry head iterm port
        set pin     [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set late_by [expr {[rise_arrival $pin slow] - [mean_clock_arrival $port slow]}]
        set input   [$head findITerm A]
        set driver  ""
        foreach candidate [[$input getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        puts [format "cts: round %d, %s %+.1f ps from the mean, fed from %s" $round \
                  [get_full_name $pin] $late_by [[$input getNet] getName]]
        if {$round == 4 || $late_by < 30 || $driver eq ""} continue
        set upper ""
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set upper [$candidate getNet] }
        }
        if {$upper eq ""} continue
        $input disconnect
        $input connect $upper
        $head setLocation {*}[$driver getLocation]
        incr moved
    }
    if {$moved == 0} break
    estimate_parasitics -placement
}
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
# The SRAM inputs need about 50 ps of hold at every corner, and timing of the
# whole tile reads hold a few ps worse than the partition alone, so hold is
# repaired to a margin. Setup keeps a margin too, so that every port budget
# leaves some slack inside the partition.
set hold_margin  15
set setup_margin 10

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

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
repair_timing -hold -hold_margin $hold_margin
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
