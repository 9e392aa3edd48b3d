# =============================================================================
# pdn.tcl  Tile power grid on M8 and M9
# =============================================================================

source flow/tile/settings.tcl
open_stage pins

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Spine and foot cells
# -----------------------------------------------------------------------------
# M5 straps at twice the usual pitch, so that the spine keeps its vertical
# tracks for the arrival and read buses. The M6 pairs are set 5.4 um (ten
# rail pitches) off the south edge, so that the last pair lies 4.4 um below
# the north edge: with the pairs from 0.513 um the top 10 um of the spine
# hung on the M5 straps alone and dropped 2.6% (tile-route-3).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.913

# The follow-pin rails run on past the first and last strap of the pitch to
# the ends of the rows. In tile-route-5 the spine's north-west corner, 6 um
# west of the first strap, where the ingress pins' input buffers stand,
# dropped 2.10% of VSS. One more M5 pair therefore stands at each end of the
# spine's rows and at the east end of the foot's.
set block    [ord::get_db_block]
set die_east [ord::dbu_to_microns [[$block getDieArea] xMax]]
set row_west [expr {[ord::dbu_to_microns [[[$block findInst u_part0] getBBox] xMax]] + $row_halo_x}]
set row_east [expr {[ord::dbu_to_microns [[[$block findInst u_part1] getBBox] xMin]] - $row_halo_x}]
foreach x [list [expr {$row_west + 0.1}] [expr {$row_east - 0.42}] [expr {$die_east - 0.52}]] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $x \
        -number_of_straps 1 -snap_to_grid
}

# -----------------------------------------------------------------------------
# Upper grid, whole tile
# -----------------------------------------------------------------------------
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays of the upper vias break the via spacing rules of
# the kit's deck, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Each partition brings its supply on M6 straps; the M7 straps of the upper
# grid drop onto them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells gpb_part -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage pdn
