# =============================================================================
# tile_floorplan.tcl  Placed tile top against its floorplan targets
# =============================================================================

source flow/tile/settings.tcl
read_libraries
read_db $::env(CHECK_DB)
read_sdc $func_sdc

set block [ord::get_db_block]
set die   [$block getDieArea]

set faults 0
proc fault {text} {
    global faults
    puts "FAIL: $text"
    incr faults
}

proc um {value} {
    ord::dbu_to_microns $value
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set points [[$block getDieAreaPolygon] getPoints]
set notch_east [$die xMax]
set notch_top  [$die yMax]
foreach point $points {
    lassign $point x y
    if {$y == 0} { set notch_east [expr {min($notch_east, $x)}] }
    if {$x == 0} { set notch_top  [expr {min($notch_top, $y)}] }
}
set aspect [expr {double([$die dy]) / [$die dx]}]
puts [format "check: die %.3f x %.3f um, height %.3f of the width, notch %.3f x %.3f um" \
          [um [$die dx]] [um [$die dy]] $aspect [um $notch_east] [um $notch_top]]
if {[llength $points] != 6} { fault "outline has [llength $points] corners, not the 6 of a notched rectangle" }
if {$aspect < 1.25 || $aspect > 1.40} { fault [format "outline is %.3f times as tall as wide" $aspect] }
if {abs($notch_east / double([$die dx]) - 0.25) > 0.01} { fault "notch is not a quarter of the width" }
if {abs($notch_top / double([$die dy]) - 0.20) > 0.01} { fault "notch is not a fifth of the height" }

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
set part_master [[ord::get_db] findMaster gpb_part]
set part_count  0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $part_master} continue
    incr part_count
    set name [$inst getName]
    if {![regexp {^u_part([0-7])$} $name -> index]} {
        fault "partition instance $name is not one of u_part0 to u_part7"
        continue
    }
    set box  [$inst getBBox]
    set row  [expr {$index / 2}]
    set side [expr {$index % 2}]
    set want [expr {$side ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} { fault "$name is [$inst getOrient], not $want" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "$name is not fixed" }
    if {$side == 0 && [$box xMin] != 0} { fault "$name is not on the west edge" }
    if {$side == 1 && [$box xMax] != [$die xMax]} { fault "$name is not on the east edge" }
    if {[$box yMin] < $notch_top} { fault "$name reaches below the notch line" }
    set part_box($index) $box

    # Signal pins on the edge that faces the spine
    set spine_edge [expr {$side ? [$box xMin] : [$box xMax]}]
    set off_edge 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] > $spine_edge || [$pin xMax] < $spine_edge} { incr off_edge }
    }
    if {$off_edge} { fault "$name has $off_edge signal pins away from the spine edge" }
}
if {$part_count != 8} { fault "$part_count partitions, not 8" }

if {[array size part_box] == 8} {
    if {[$part_box(0) yMax] != [$die yMax]} { fault "the north pair is not at the north edge" }
    set spine_west [$part_box(0) xMax]
    set spine_east [$part_box(1) xMin]
    set spine [um [expr {$spine_east - $spine_west}]]
    # The floorplan rounds the die up to whole sites, which widens the spine
    # by less than one site.
    if {$spine < $spine_width - 0.001 || $spine > $spine_width + $site_width} {
        fault "spine is $spine um, the settings say $spine_width"
    }
    for {set index 0} {$index < 6} {incr index} {
        set below [expr {$index + 2}]
        if {[$part_box($index) yMin] != [$part_box([expr {$index ^ 1}]) yMin]} { fault "u_part$index is out of its pair row" }
        set channel [um [expr {[$part_box($index) yMin] - [$part_box($below) yMax]}]]
        if {$channel > 12.0 || $channel < 0} { fault "channel between u_part$index and u_part$below is $channel um" }
    }
} else {
    set spine_west 0
    set spine_east 0
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set north_ports {ing_* ring_* clk ring_clk rst_n ring_rst_n scan_en scan_in*}
set south_ports {egr_* scan_out*}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { fault "port $name has [llength $pins] pins"; continue }
    set box [[lindex $pins 0] getBBox]
    set north 0
    foreach pattern $north_ports { if {[string match $pattern $name]} { set north 1 } }
    if {$north} {
        if {[$box yMax] != [$die yMax] || [$box xMin] < $spine_west || [$box xMax] > $spine_east} {
            fault "port $name is not on the north edge at the spine"
        }
    } elseif {[$box yMin] != 0 || [$box xMin] < $notch_east} {
        fault "port $name is not on the south edge east of the notch"
    }
    set pin_x($name) [$box xMin]
}

# Data-flow order: bits of each cell bus ascend from west to east, port by port
foreach bus {ing_cell egr_cell_data} {
    set previous -1
    set width [llength [get_ports "$bus\[*\]"]]
    for {set bit 0} {$bit < $width} {incr bit} {
        set x $pin_x($bus\[$bit\])
        if {$x <= $previous} { fault "$bus\[$bit\] is west of the bit before it" ; break }
        set previous $x
    }
}

# -----------------------------------------------------------------------------
# Cells, rows and layers
# -----------------------------------------------------------------------------
# Top cells lie in the spine or in the strip east of the notch.
set lowest [expr {[array size part_box] == 8 ? [$part_box(6) yMin] : 0}]
set stray 0
set spine_area 0.0
set foot_area  0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $spine_west && [$box xMax] <= $spine_east && [$box yMin] >= $lowest} {
        set spine_area [expr {$spine_area + [um [$box dx]] * [um [$box dy]]}]
    } elseif {[$box xMin] >= $notch_east && [$box yMax] <= $lowest} {
        set foot_area [expr {$foot_area + [um [$box dx]] * [um [$box dy]]}]
    } else {
        incr stray
    }
}
if {$stray} { fault "$stray cells outside the spine and the foot" }
puts [format "check: spine cells %.0f um2 (%.1f%% of the spine), foot cells %.0f um2" $spine_area \
          [expr {100.0 * $spine_area / max(1.0, [um [expr {$spine_east - $spine_west}]] * [um [expr {[$die yMax] - $lowest}]])}] \
          $foot_area]

foreach row [$block getRows] {
    set box [$row getBBox]
    foreach index [array names part_box] {
        if {[$box xMax] > [$part_box($index) xMin] && [$box xMin] < [$part_box($index) xMax] &&
            [$box yMax] > [$part_box($index) yMin] && [$box yMin] < [$part_box($index) yMax]} {
            fault "row [$row getName] runs under u_part$index"
        }
    }
}

set tech [ord::get_db_tech]
if {[$block getMaxRoutingLayer] > [[$tech findLayer M7] getRoutingLevel]} { fault "signals may route above M7" }
foreach net {VDD VSS} {
    foreach layer {M8 M9} { set span($layer) 0 }
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "M8"} { set span(M8) [expr {max($span(M8), [$wire dx])}] }
            if {$layer eq "M9"} { set span(M9) [expr {max($span(M9), [$wire dy])}] }
        }
    }
    if {$span(M8) < [$die dx] - $notch_east} { fault "$net has no M8 strap across the tile" }
    if {$span(M9) < [$die dy] - $notch_top} { fault "$net has no M9 strap along the tile" }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# A buffer or inverter, as repair puts on a chain's nets: one input, one output
proc repeater {inst} {
    set inputs  0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]}  { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}
}

# Follows a chain from the net of its scan input through SI and QN pins and
# the repeaters on its nets
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc chain_length {net} {
    set length 0
    set last ""
    while {[set next [next_flop $net]] ne "" && $length < 100000} {
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    return [list $length $last $net]
}

# Whether a net reaches a port or pin through repeaters
proc reaches {net iterm_or_bterm} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$iterm_or_bterm in [concat [$net getBTerms] [$net getITerms]]} { return 1 }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$plain} { fault "$plain flops are not scan flops" }
# The top's flops stand on chains 0 to 7 (clk) and 40 (ring_clk), each from
# its scan input to its scan output; the partitions' chains are traced from
# the netlist.
foreach {clock chains} {clk {0 1 2 3 4 5 6 7} ring_clk {40}} {
    set flops 0
    foreach cell [all_registers -clock $clock -edge_triggered] {
        if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { incr flops }
    }
    set chained 0
    foreach chain $chains {
        lassign [chain_length [[$block findBTerm "scan_in\[$chain\]"] getNet]] length last net
        puts "check: chain $chain holds $length top $clock flops"
        incr chained $length
        if {$length == 0} { fault "chain $chain holds no flop" }
        if {$last ne "" && [string match *.metastable* [$last getName]]} { fault "chain $chain ends on a synchronizer's first stage" }
        if {![reaches $net [$block findBTerm "scan_out\[$chain\]"]]} { fault "chain $chain does not end on scan_out\[$chain\]" }
    }
    if {$chained != $flops} { fault "chains [join $chains {, }] hold $chained flops, the top has $flops on $clock" }
}

if {$faults} {
    error "check: $faults faults"
}
puts "check: floorplan, pins, cells, layers and chains of the tile as set"
