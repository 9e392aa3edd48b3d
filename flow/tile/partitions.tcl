# =============================================================================
# partitions.tcl  Mirrored partition pairs beside the spine
# =============================================================================

source flow/tile/settings.tcl
open_stage floorplan

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set part_master  [[ord::get_db] findMaster gpb_part]
set part_width   [ord::dbu_to_microns [$part_master getWidth]]
set part_height  [ord::dbu_to_microns [$part_master getHeight]]
set pitch        [pair_pitch $part_height]
set channel      [expr {$pitch - $part_height}]

# -----------------------------------------------------------------------------
# Pair rows
# -----------------------------------------------------------------------------
# Partition P sits in pair row P/2, counted from the north edge, on side P%2:
# west in R0 and east mirrored (MY), so that both face their pins to the
# spine. The west column is flush with the west edge and the east column with
# the east edge; the spine is what lies between them.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gpb_part"} continue
    regexp {u_part([0-7])$} [$inst getName] -> index
    set row  [expr {$index / 2}]
    set side [expr {$index % 2}]
    set y [expr {$die_height - $part_height - $row * $pitch}]
    if {$side == 0} {
        place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$die_width - $part_width}] $y] \
            -orientation MY -exact
    }
    $inst setPlacementStatus LOCKED
}

# -----------------------------------------------------------------------------
# Edge rows
# -----------------------------------------------------------------------------
# A row on the north or south edge has its outer follow-pin rail centred on
# the die's edge, where no via of the grid fits inside the die: in
# tile-route-3 the north rail of the spine was fed from one strap only and
# dropped 27.7% of VDD at its far end. Those rows are removed, so every rail
# lies inside the die.
set edge_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] >= [$die yMax] || [$box yMin] <= [$die yMin]} {
        odb::dbRow_destroy $row
        incr edge_rows
    }
}
puts "partitions: $edge_rows rows on the north and south edges removed"

# -----------------------------------------------------------------------------
# Keep-outs and taps
# -----------------------------------------------------------------------------
# Rows stop 1.08 um from a partition's spine edge, which leaves its pins free.
# Half the pair channel above and below removes the rows from the channels
# and the partition columns altogether, so the plain channels take no cells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $row_halo_x -halo_width_y [expr {$channel / 2}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gpb_part"} continue
    set box [$inst getBBox]
    puts [format "partition %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
              [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
              [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

save_stage partitions
