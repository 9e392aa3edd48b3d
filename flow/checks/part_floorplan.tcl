# =============================================================================
# part_floorplan.tcl  Placed partition against its floorplan and scan targets
# =============================================================================

source flow/part/settings.tcl
read_views
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set faults 0
proc fault {text} {
    global faults
    puts "FAIL: $text"
    incr faults
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set allowed {M1 M2 M3 M4 M5 M6}
foreach layer [concat $min_routing_layer $max_routing_layer $pin_layers_h $pin_layers_v] {
    if {$layer ni $allowed} { fault "layer $layer of the settings is outside M1 to M6" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $allowed} { fault "supply wire of [$net getName] on $layer" }
        }
    }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# Cells, taps and macros over the core, as sign-off counts it.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "check: utilization %.1f%%, core %.3f x %.3f um" $utilization [um [$core dx]] [um [$core dy]]]
if {abs($utilization - 100.0 * $target_utilization) > 3.0} {
    fault [format "utilization %.1f%% is more than 3 points from %.0f%%" $utilization [expr {100.0 * $target_utilization}]]
}

# -----------------------------------------------------------------------------
# Macros, halos and orientation
# -----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} { fault "[llength $macros] macros, not 8" }

proc inside {box x y} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault "$name overlaps [$other getName]"
        }
    }

    # Keep-out: a halo on the instance, and no row inside it.
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        fault "$name has no halo"
        set keep_out 0
    } else {
        set keep_out [expr {min(-[$halo xMin], [$halo xMax], -[$halo yMin], [$halo yMax])}]
        if {$keep_out <= 0} { fault "$name has an empty halo" }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $keep_out && [$box xMin] - $keep_out < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $keep_out && [$box yMin] - $keep_out < [$row_box yMax]} {
            fault "row [$row getName] enters the keep-out of $name"
            break
        }
    }

    # Orientation: the edge that holds the signal pins faces rows of logic.
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin_box [$iterm getBBox]
        lappend xs [$pin_box xMin] [$pin_box xMax]
        lappend ys [$pin_box yMin] [$pin_box yMax]
    }
    set pin_xmin [tcl::mathfunc::min {*}$xs]
    set pin_xmax [tcl::mathfunc::max {*}$xs]
    set pin_ymin [tcl::mathfunc::min {*}$ys]
    set pin_ymax [tcl::mathfunc::max {*}$ys]
    set reach [expr {round(3.0 * $dbu) + $keep_out}]
    set middle_x [expr {($pin_xmin + $pin_xmax) / 2}]
    set middle_y [expr {($pin_ymin + $pin_ymax) / 2}]
    if {$pin_xmax - $pin_xmin < $pin_ymax - $pin_ymin} {
        set side [expr {abs($pin_xmin - [$box xMin]) < abs($pin_xmax - [$box xMax]) ? "west" : "east"}]
        set probe_x [expr {$side eq "west" ? [$box xMin] - $reach : [$box xMax] + $reach}]
        set probe_y $middle_y
    } else {
        set side [expr {abs($pin_ymin - [$box yMin]) < abs($pin_ymax - [$box yMax]) ? "south" : "north"}]
        set probe_x $middle_x
        set probe_y [expr {$side eq "south" ? [$box yMin] - $reach : [$box yMax] + $reach}]
    }
    set facing 0
    foreach row [$block getRows] {
        if {[inside [$row getBBox] $probe_x $probe_y]} { set facing 1; break }
    }
    puts [format "check: %-44s %-5s pins %s" $name [$inst getOrient] $side]
    if {!$facing} { fault "$name has its pins on the $side side, which faces no logic" }
}

# -----------------------------------------------------------------------------
# Pins on the spine-facing edge
# -----------------------------------------------------------------------------
# The partition is drawn in R0 with the spine to the east.
set edge [$die xMax]
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[$shape xMax] != $edge} {
                fault "pin [$bterm getName] is not on the east edge"
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $allowed} { fault "pin [$bterm getName] on $layer" }
        }
    }
}
puts "check: $pins signal pins"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain runs from its scan_in port through the SI pins to its scan_out
# port, past the buffers that repair puts on its links, and together the
# chains hold every scan flop once.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

# The next SI pin or scan_out port behind a net, through buffers and inverters.
proc chain_step {net out} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq $out} { return port }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set chain_count 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chain_count }
}
if {$chain_count != 4} { fault "$chain_count scan inputs, not the four of chains 0 to 3" }

set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out   [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set count 0
    set step  [chain_step $net $out]
    while {$step ne "" && $step ne "port" && $count <= $scan_flops} {
        incr count
        set step [chain_step [[$step findITerm QN] getNet] $out]
    }
    puts "check: scan chain $chain holds $count flops"
    if {$step ne "port"} { fault "scan chain $chain does not reach scan_out\[$chain\]" }
    if {$count == 0} { fault "scan chain $chain is empty" }
    incr chained $count
}
if {$chained != $scan_flops} { fault "chains hold $chained of $scan_flops scan flops" }

if {$faults} {
    puts "check: $faults faults"
    exit 1
}
puts "check: floorplan and scan targets pass"
