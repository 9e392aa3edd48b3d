# =============================================================================
# floorplan.tcl  Partition core, rows, tracks and taps
# =============================================================================

source flow/part/settings.tcl

read_views
read_verilog $netlist
link_design $design
read_sdc $func_sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Area to place
# -----------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, which replace them after
# this stage.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] * 1e-6}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * 1e-6}]
}
set dbu [$block getDefUnits]
set cell_area  [expr {$cell_area  / ($dbu * $dbu) * 1e6}]
set macro_area [expr {$macro_area / ($dbu * $dbu) * 1e6}]

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------
# Taps stand in every row at the tap distance, so their area follows the core
# and is found by a few rounds of the sizing.
set tap_master [$db findMaster $tap_cell]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set row_height [expr {[[$db findMaster $tap_cell] getHeight] / double($dbu)}]
set site_width [expr {[[$tap_master getSite] getWidth] / double($dbu)}]

set tap_total 0.0
for {set round 0} {$round < 4} {incr round} {
    set core_area [expr {($cell_area + $macro_area + $tap_total) / $target_utilization}]
    set width     [expr {sqrt($core_area / $planned_aspect)}]
    set height    [expr {$width * $planned_aspect}]
    set rows      [expr {int(ceil($height / $row_height))}]
    set tap_total [expr {$rows * (ceil($width / $tap_distance) + 2) * $tap_area}]
}

# The cell SRAMs lie in two rows along the north and south edges, with a check
# SRAM past the east end of each row and a channel of tapped rows beside it to
# the pins, and the link SRAMs stand between the rows along the west edge.
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu    [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size fakeram_256x128]    cell_w  cell_h
lassign [master_size fakeram7_256x32]    check_w check_h
lassign [master_size fakeregfile_128x64] link_w  link_h
set min_width  [expr {2 * $cell_h + $check_w + 2 * $macro_halo + $pin_channel}]
set min_height [expr {max(2 * $cell_w + 2 * $link_h + 4 * $macro_halo, 2 * $check_h + 2 * $macro_halo)}]
if {$width < $min_width} {
    set width  $min_width
    set height [expr {$core_area / $width}]
}
if {$height < $min_height} {
    set height $min_height
}

set rows  [expr {int(ceil($height / $row_height))}]
set sites [expr {int(ceil($width / $site_width))}]
puts [format "floorplan: %d rows of %d sites needed at %.0f%%, frozen at %d rows of %d sites" \
          $rows $sites [expr {100 * $target_utilization}] $frozen_rows $frozen_sites]
if {$rows > $frozen_rows || $sites > $frozen_sites} {
    error "floorplan: the netlist needs more than the frozen outline"
}
set rows  $frozen_rows
set sites $frozen_sites

# The core stops short of the east edge, so that the supply straps end clear
# of the pins there.
initialize_floorplan -site $site -rows $rows -sites $sites -core_space [list 0 0 0 $pin_clearance]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_total]
puts [format "floorplan: core %.3f x %.3f um, %d rows of %d sites" \
          [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $rows $sites]

save_stage floorplan
