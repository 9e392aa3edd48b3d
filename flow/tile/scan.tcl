# =============================================================================
# scan.tcl  Top scan flops and the chains of the top
# =============================================================================

source flow/tile/settings.tcl
open_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Domains
# -----------------------------------------------------------------------------
# Flops of each clock, from the constraints, before the swap
foreach clock {clk ring_clk} {
    set names($clock) {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match DFFHQN* [[$inst getMaster] getName]]} {
            lappend names($clock) [$inst getName]
        }
    }
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# Each plain flop makes way for the scan flop of the same drive and threshold,
# under its name and on its nets. Both have QN only, so every chain inverts
# from one flop to the next.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$left > 0 || $swapped != [llength $names(clk)] + [llength $names(ring_clk)]} {
    error "scan: of $swapped flops, $left have no scan twin or not exactly one clock"
}
puts "scan: $swapped flops swapped, [llength $names(clk)] on clk, [llength $names(ring_clk)] on ring_clk"

# -----------------------------------------------------------------------------
# First global placement
# -----------------------------------------------------------------------------
global_placement -density $placement_density

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# Flops in bands of rows from the north edge, where the scan inputs are,
# alternately east and west. A chain must not end on the first stage of a
# synchronizer, so such a flop moves one place up from the end.
proc chain_order {names} {
    global block scan_band
    set band [ord::microns_to_dbu $scan_band]
    set top  [[$block getDieArea] yMax]
    set placed {}
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set row [expr {($top - $y) / $band}]
        lappend placed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $entry 2 }]
    if {[llength $order] > 1 && [string match *.metastable* [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    return $order
}

# The chain from the net of a scan input through the flops; returns the net
# that the last flop drives
proc stitch {net order} {
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    return $net
}

# Chain 0: the top's clk flops, from scan_in[0] to scan_out[0]. The RTL ties
# scan_out[0] low; its driver goes and the port joins the last flop's net.
set order [chain_order $names(clk)]
set last  [stitch [[$block findBTerm {scan_in[0]}] getNet] $order]
set port  [$block findBTerm {scan_out[0]}]
set tied  [$port getNet]
foreach iterm [$tied getITerms] {
    if {![$iterm isOutputSignal]} {
        error "scan: scan_out\[0\] is read inside the tile"
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} {
        odb::dbInst_destroy $driver
    }
}
$port connect $last
odb::dbNet_destroy $tied
puts "scan: chain 0, [llength $order] flops, ends on [[lindex $order end] getName]"

# Chain 3: the partitions' ring chains, which the RTL runs from scan_in[3]
# through u_part0 to u_part7 and on to scan_out[3], and then the top's
# ring_clk flops. Their stitch sits between u_part7 and the port, so the
# partitions' scan inputs stay as the RTL has them.
set order    [chain_order $names(ring_clk)]
set port     [$block findBTerm {scan_out[3]}]
set part_out [[[$block findInst u_part7] findITerm {scan_out[1]}] getNet]
if {[$port getNet] ne $part_out} {
    error "scan: scan_out\[3\] is not on u_part7/scan_out\[1\]"
}
# The net that stays on u_part7 still bears the port's name, which a netlist
# writer that does not escape it would join to the port: it is renamed.
$port disconnect
$part_out rename scan_chain3_part7_out
set last [stitch $part_out $order]
$port connect $last
puts "scan: chain 3, [llength $order] top flops behind u_part7, ends on [[lindex $order end] getName]"

save_stage scan
