# =============================================================================
# pdn.tcl  Partition power grid
# =============================================================================

source flow/part/settings.tcl
open_stage pins

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, which the top reaches from its
# M7 and M8 straps. At a 10.8 um pitch of the M5 straps, the thin rails
# between them dropped 1.34% at a clock buffer in an SRAM channel, against
# the partition's 1.0%, so the straps stand at half that pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.480 -pitch 5.400 -offset 4.600
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.480 -pitch  5.400 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# Every SRAM stands upright with its M4 supply bars east-west, which join M5
# straps above them. The core's M5 pitch left one pair of straps over an
# 8.36 um SRAM, and the ground of a link SRAM then dropped 1.03% (against
# the partition's 1.0%), so each SRAM gets its own straps at a quarter of it.
define_pdn_grid -name upright -macro -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} -grid_over_boundary
add_pdn_stripe -grid upright -layer M5 -width 0.120 -spacing 0.480 -pitch 2.700 -offset 0.500
add_pdn_connect -grid upright -layers {M4 M5}
add_pdn_connect -grid upright -layers {M5 M6}

pdngen

save_stage pdn
