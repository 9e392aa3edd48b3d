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
