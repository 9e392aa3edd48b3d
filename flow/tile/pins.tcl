# =============================================================================
# pins.tcl  Tile pins in data-flow order
# =============================================================================

source flow/tile/settings.tcl
open_stage partitions

set block [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Spine edges from the north pair, notch corner from the outline
set spine_west [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] xMax]]
set spine_east [ord::dbu_to_microns [[[$block findInst u_part1] getBBox] xMin]]
set notch_east $die_width
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$y == 0} {
        set notch_east [expr {min($notch_east, [ord::dbu_to_microns $x])}]
    }
}

# Bits first to first+count-1 of a bus, in ascending order
proc bus_bits {name first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Pins evenly from x_start to x_end in the given order, alternately on M5
# and M7, each moved onto the nearest free track of its layer at the edge
proc place_pin_row {pins y x_start x_end} {
    set pitch [expr {($x_end - $x_start) / [llength $pins]}]
    set x     [expr {$x_start + $pitch / 2}]
    set layer M5
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        set x     [expr {$x + $pitch}]
        set layer [expr {$layer eq "M5" ? "M7" : "M5"}]
    }
}

# Width of a bus, from the ports of the netlist
proc bus_width {name} {
    llength [get_ports "$name\[*\]"]
}

set ports          4
set cell_bits      [expr {[bus_width ing_cell] / $ports}]
set qid_bits       [expr {[bus_width ing_qid] / $ports}]
set queue_bits     [expr {[bus_width egr_req_queue] / $ports}]
set queues_a_port  [expr {[bus_width egr_req_avail] / $ports}]
set ring_bits      [bus_width ring_in_data]

# -----------------------------------------------------------------------------
# North edge, at the spine
# -----------------------------------------------------------------------------
# Ingress ports 0 and 1 west of the clock, reset, scan and ring pins, ports 2
# and 3 east of them, so that the clock root and the ring node sit at the
# middle of the controller.
set north {}
foreach port {0 1} {
    lappend north ing_valid\[$port\] {*}[bus_bits ing_qid [expr {$port * $qid_bits}] $qid_bits] \
        {*}[bus_bits ing_cell [expr {$port * $cell_bits}] $cell_bits] ing_credit\[$port\]
}
lappend north rst_n clk scan_en {*}[bus_bits scan_in 0 32]
lappend north ring_clk ring_rst_n {*}[bus_bits scan_in 32 9] ring_in_valid {*}[bus_bits ring_in_data 0 $ring_bits] \
    ring_in_ready ring_out_valid {*}[bus_bits ring_out_data 0 $ring_bits] ring_out_ready
foreach port {2 3} {
    lappend north ing_valid\[$port\] {*}[bus_bits ing_qid [expr {$port * $qid_bits}] $qid_bits] \
        {*}[bus_bits ing_cell [expr {$port * $cell_bits}] $cell_bits] ing_credit\[$port\]
}
place_pin_row $north $die_height [expr {$spine_west + 2}] [expr {$spine_east - 2}]

# -----------------------------------------------------------------------------
# South edge, east of the notch
# -----------------------------------------------------------------------------
# Egress ports 0 to 3 from west to east, each with its request, hint and cell
# pins together, and the scan outputs between ports 1 and 2 below the spine.
set south {}
foreach port {0 1 2 3} {
    if {$port == 2} {
        lappend south {*}[bus_bits scan_out 0 [bus_width scan_out]]
    }
    lappend south egr_req_valid\[$port\] {*}[bus_bits egr_req_queue [expr {$port * $queue_bits}] $queue_bits] \
        egr_req_ready\[$port\] {*}[bus_bits egr_req_avail [expr {$port * $queues_a_port}] $queues_a_port] \
        egr_cell_valid\[$port\] egr_cell_done\[$port\] egr_cell_error\[$port\] \
        {*}[bus_bits egr_cell_data [expr {$port * $cell_bits}] $cell_bits]
}
# The egress pins spread over twice the spine's width, which halves their
# density against the north edge and still keeps them clear of the notch.
set spine_middle [expr {($spine_west + $spine_east) / 2}]
set south_west   [expr {max($notch_east + 10, $spine_middle - ($spine_east - $spine_west))}]
set south_east   [expr {min($die_width - 10, $spine_middle + ($spine_east - $spine_west))}]
place_pin_row $south 0 $south_west $south_east

set placed [llength [concat $north $south]]
set total  [llength [get_ports *]]
if {$placed != $total} {
    error "pins: $placed of $total ports have a place in the pin order"
}

save_stage pins
