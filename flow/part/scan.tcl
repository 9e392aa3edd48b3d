# =============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# =============================================================================

source flow/part/settings.tcl
open_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock domain of a register
# -----------------------------------------------------------------------------
# Follows the clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} { set iterm $found; break }
        }
        if {$iterm eq ""} { return "" }
    }
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# Each plain flop is replaced by its scan twin of the same drive and threshold,
# under the same name, with D, CLK and QN on the same nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set domains     {clk ring_clk}
set flops       [dict create clk {} ring_clk {}]
set swapped     0

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ni $domains} {
        error "scan: $inst_name is clocked from '$domain', which has no chain"
    }
    dict lappend flops $domain $inst
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [llength [dict get $flops clk]] on clk, [llength [dict get $flops ring_clk]] on ring_clk"

# -----------------------------------------------------------------------------
# First global placement
# -----------------------------------------------------------------------------
global_placement -density $placement_density

# -----------------------------------------------------------------------------
# Synchronizer first stages
# -----------------------------------------------------------------------------
# A flop whose data comes, through buffers at most, from a flop of the other
# domain is a synchronizer's first stage. No chain may end on one.
proc first_stage {inst domain} {
    set iterm [$inst findITerm D]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match BUF* $master]} {
            set iterm [$source findITerm A]
            continue
        }
        if {[string match SDFH* $master]} {
            return [expr {[clock_port [$source findITerm CLK]] ne $domain}]
        }
        return 0
    }
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Flops are taken in bands of rows, east to west and back. An even number of
# bands brings the chain back to the east edge, where its pins are. The
# bands run toward the middle of the edge, so the last flop, whose path to
# scan_out is the tighter in the functional mode, lies next to the pins.
set dbu    [$block getDefUnits]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

proc chain_order {insts} {
    global dbu middle scan_band
    set low  [lindex [[lindex $insts 0] getLocation] 1]
    set high $low
    foreach inst $insts {
        set y [lindex [$inst getLocation] 1]
        set low  [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    set height [expr {$high - $low + 1}]
    set bands  [expr {max(2, 2 * round($height / (2.0 * $scan_band * $dbu)))}]
    set upward [expr {$low + $high < 2 * $middle}]
    set placed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, ($y - $low) * $bands / $height)}]
        if {!$upward} { set band [expr {$bands - 1 - $band}] }
        lappend placed [list $band [expr {$band % 2 ? $x : -$x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $entry 2 }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# The clk flops are cut by height into three stripes whose counts differ by
# one at most, chains 0 to 2 from south to north, and the ring_clk flops form
# chain 3.
set by_height [lsort -integer -index 0 [lmap inst [dict get $flops clk] {
    list [lindex [$inst getLocation] 1] $inst
}]]
set clk_flops [llength $by_height]
set chains    {}
set first     0
foreach chain {0 1 2} {
    set next [expr {($chain + 1) * $clk_flops / 3}]
    lappend chains $chain clk [lmap entry [lrange $by_height $first $next-1] { lindex $entry 1 }]
    set first $next
}
lappend chains 3 ring_clk [dict get $flops ring_clk]

foreach {chain domain insts} $chains {
    set order [chain_order $insts]

    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [first_stage [lindex $order $last] $domain]} {
        incr last -1
    }
    if {$last < [llength $order] - 1} {
        set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan outputs low behind port buffers, which now take
    # the ends of the chains; the tie cell goes once nothing reads it.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer   ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan: scan_out\[$chain\] has no port buffer to take the chain"
    }
    set input [$buffer findITerm A]
    set tied  [$input getNet]
    $input disconnect
    $input connect $previous
    set loads 0
    foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tied
    }
    puts "scan: chain $chain on $domain, [llength $order] flops, ends on [[lindex $order end] getName]"
}

save_stage scan
