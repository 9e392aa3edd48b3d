# =============================================================================
# power_breakdown.tcl  Connections and hold paths of a signed-off level
# =============================================================================

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir  $platform/lib/NLDM
set macros   {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}

set level    $::env(POWER_LEVEL)
set signoff  $::env(POWER_SIGNOFF)
set sdc      $::env(POWER_SDC)
set output   $::env(POWER_RECORD)

set record [open $output.run w]
puts $record "level $level"

# -----------------------------------------------------------------------------
# Libraries, layout and parasitics at FF
# -----------------------------------------------------------------------------
foreach name {LVT RVT SLVT} {
    foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $family $name FF]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(POWER_PART_LIB)] && $::env(POWER_PART_LIB) ne ""} {
    read_liberty $::env(POWER_PART_LIB)
    puts $record "input part_lib $::env(POWER_PART_LIB)"
}

read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/FF.spef
puts $record "input odb $signoff/layout/final.odb"
puts $record "input spef $signoff/parasitics/FF.spef"

# The trees are built, so port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts $record "input sdc $sdc"

proc plain {name} {
    string map {\\ {}} $name
}

proc ps {seconds} {
    if {$seconds eq "" || [string match -nocase *inf* $seconds]} { return nan }
    format %.2f [expr {$seconds * 1e12}]
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
# Every pin of a signal or clock net with its direction and place, in database
# units, so that chains can be traced and hops measured.
set block [ord::get_db_block]
puts $record "units [$block getDbUnitsPerMicron]"
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [plain [$net getName]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set place [$iterm getAvgXY]
        if {[lindex $place 0]} {
            lassign $place found x y
        } else {
            lassign [$inst getLocation] x y
        }
        puts $record "pin $name [plain [$inst getName]] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType] $x $y"
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $record "port $name [plain [$bterm getName]] [$bterm getIoType] $x $y"
    }
}

# -----------------------------------------------------------------------------
# Register clock arrivals
# -----------------------------------------------------------------------------
foreach pin [all_registers -edge_triggered -clock_pins] {
    puts $record "clock [plain [get_full_name $pin]] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}

# -----------------------------------------------------------------------------
# Hold paths
# -----------------------------------------------------------------------------
# The earliest path to each endpoint, with the clock arrival at the launching
# register and the delay of every buffer between its startpoint and its end.
# The timer lists a path's pins from its end, back through the launching
# register's clock pin and tree. A path from a port is launched at the port.
# Each prefix of the earliest path is the earliest arrival at its own end, so
# a buffer's delay is the difference of the earliest arrivals at its pins.
# An arrival query may search again and free the paths found, so the paths
# are all read before any arrival is asked for.
proc earliest {pin} {
    set times {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_min_$edge]
        if {$time ne "" && ![string match -nocase *inf* $time]} { lappend times $time }
    }
    if {![llength $times]} { return nan }
    format %.2f [tcl::mathfunc::min {*}$times]
}

set ends [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint]
set paths {}
foreach end $ends {
    lappend paths [list [get_property $end endpoint] [get_property $end startpoint] [ps [$end slack]] \
                       [ps [$end target_clk_delay]] [[$end path] pins]]
}

foreach path $paths {
    lassign $path endpoint start slack capture pins
    set endpoint_name [plain [get_full_name $endpoint]]
    set forward [lreverse $pins]
    set at [lsearch -exact $forward $start]
    set launch [expr {$at > 0 ? [earliest [lindex $forward $at-1]] : [earliest $start]}]
    puts $record "end $endpoint_name [plain [get_full_name $start]] $slack $launch $capture"
    set previous ""
    foreach pin [lrange $forward $at end] {
        if {![$pin is_top_level_port] && $previous ne ""} {
            set inst [get_cells -of_objects $pin]
            if {[regexp {^(BUF|HB)} [get_property $inst ref_name]] && [get_property $pin direction] eq "output"} {
                set delay [format %.2f [expr {[earliest $pin] - [earliest $previous]}]]
                puts $record "buffer $endpoint_name [plain [get_full_name $inst]] $delay"
            }
        }
        set previous $pin
    }
}

puts $record "end_of_record [llength $ends]"
close $record
file rename -force $output.run $output
