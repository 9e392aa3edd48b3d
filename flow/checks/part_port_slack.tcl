# =============================================================================
# part_port_slack.tcl  Partition slack inside each port group
# =============================================================================

source flow/part/settings.tcl

set corner $::env(PORT_CORNER)
read_views $corner
read_db $build/finish.odb
source $platform/setRC.tcl
read_spef $build/final.spef

# The constraints count port delays from the clock arrival at the
# registers, which they read from the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Port groups of the budgets, as the Galeras-PB specification lists them
set groups {
    commands {in  {arr_data* wr_* rd_* lw_* fr_credit* core_reset}}
    results  {out {cell_* link_* fr_valid* fr_row*}}
    ring_in  {in  {ring_in_valid ring_in_data* ring_out_ready ring_reset}}
    ring_out {out {ring_in_ready ring_out_valid ring_out_data*}}
    scan_clk {in  {scan_in[0] scan_in[1] scan_in[2]}}
    scan_out {out {scan_out[0] scan_out[1] scan_out[2]}}
}

# Worst setup or hold slack of the paths from or to a group's ports
proc group_slack {direction patterns check} {
    set ports [get_ports $patterns]
    if {![llength $ports]} { error "port slack: no port matches $patterns" }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $ports -path_delay $check -group_path_count 1]
    if {![llength $paths]} { error "port slack: no $check path $side $patterns" }
    return [expr {[get_property [lindex $paths 0] slack]}]
}

foreach {name spec} $groups {
    lassign $spec direction patterns
    foreach check {max min} {
        puts [format "port_slack %s %s %s %s %.1f" $corner $name $direction $check [group_slack $direction $patterns $check]]
    }
}
