# =============================================================================
# flat_timing.tcl  Timing of the tile across its partitions
# =============================================================================

source flow/part/settings.tcl

set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set output   $::env(FLAT_OUTPUT)
set session  $corner.$mode

set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef    $::env(FLAT_TILE_SPEF)
set part_netlist $::env(FLAT_PART_NETLIST)
set part_spef    $::env(FLAT_PART_SPEF)
set tile_sdc     [expr {[info exists ::env(FLAT_TILE_SDC)] ? $::env(FLAT_TILE_SDC) : "constraints/gpb_tile.$mode.sdc"}]
set part_sdc     [expr {[info exists ::env(FLAT_PART_SDC)] ? $::env(FLAT_PART_SDC) : "constraints/gpb_part.$mode.sdc"}]

file mkdir $output
set record [open $output/$session.record.run w]
puts $record "session $corner $mode"

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
# One corner a session: with two loaded, early and late latencies would mix
# across corners. The SRAMs have a typical view only, which serves both.
set suffix [dict get {slow SS fast FF} $corner]
foreach name {LVT RVT SLVT} {
    foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $family $name $suffix]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
# No LEF is read, so the partition links as the module of its own netlist and
# the design is built for timing alone.
read_verilog $tile_netlist
read_verilog $part_netlist
link_design -hier gpb_tile

set instances [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == gpb_part"] { get_full_name $cell }]]
puts $record "instances [llength $instances] $instances"
puts $record "input tile_netlist $tile_netlist"
puts $record "input part_netlist $part_netlist"
puts $record "input tile_sdc $tile_sdc"
puts $record "input part_sdc $part_sdc"

# A mirrored copy has the same netlist and wiring as any other, so one SPEF
# serves every instance unless FLAT_PART_SPEFS names another for one of them.
set instance_spef {}
if {[info exists ::env(FLAT_PART_SPEFS)]} {
    foreach entry $::env(FLAT_PART_SPEFS) {
        lassign [split $entry =] instance file
        dict set instance_spef $instance $file
    }
}
read_spef $tile_spef
puts $record "input tile_spef $tile_spef"
foreach instance $instances {
    set file [expr {[dict exists $instance_spef $instance] ? [dict get $instance_spef $instance] : $part_spef}]
    read_spef -path $instance $file
    puts $record "input part_spef $instance $file"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The trees are built, so port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $tile_sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------
proc is_constant {pin} {
    with_output_to_variable text {report_constant $pin}
    expr {[lindex $text 1] in {0 1}}
}

# A driver whose net has no load (an unused adder output, say) or that the
# mode holds constant needs no parasitics. Every other one must have them, or
# the check fails.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "flat: annotation report names $name, which is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    if {[is_constant $pin]} continue
    set scope top
    foreach instance $instances {
        if {[string match $instance/* $name]} { set scope $instance }
    }
    dict lappend missing $scope $name
}
foreach scope [concat top $instances] {
    set names [expr {[dict exists $missing $scope] ? [dict get $missing $scope] : {}}]
    puts $record "annotation $scope [llength $names] [lrange $names 0 4]"
}

# -----------------------------------------------------------------------------
# Whole design
# -----------------------------------------------------------------------------
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

puts $record [format "slack setup %.1f %.1f" [worst_slack -max] [total_negative_slack -max]]
puts $record [format "slack hold %.1f %.1f" [worst_slack -min] [total_negative_slack -min]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins nets} \
    -digits 1 > $output/$session.paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins nets} \
    -digits 1 >> $output/$session.paths.rpt

set boundary_pins [get_pins -of_objects [get_cells $instances]]
report_checks -through $boundary_pins -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins nets} -digits 1 > $output/$session.boundary.rpt
report_checks -through $boundary_pins -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins nets} -digits 1 >> $output/$session.boundary.rpt

# -----------------------------------------------------------------------------
# Register clock arrivals
# -----------------------------------------------------------------------------
# Early and late arrival of the rising edge at every register, keyed by the
# register's name. The partition's mean leaves out macros, as the port
# budgets of its own constraints do.
proc finite {value} {
    expr {$value ne "" && ![string match -nocase *inf* $value]}
}

set registers {}
set clock_means {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name  [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {![finite $early] || ![finite $late] || [llength $clocks] != 1} continue
    set register [string range $name 0 [expr {[string last / $name] - 1}]]
    dict set registers $register [list [lindex $clocks 0] $early $late]
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set scope top
    foreach instance $instances {
        if {[string match $instance/* $name]} { set scope $instance }
    }
    dict lappend clock_means $scope,[lindex $clocks 0] [list $early $late]
}

proc mean_of {pairs index} {
    set sum 0.0
    foreach pair $pairs { set sum [expr {$sum + [lindex $pair $index]}] }
    expr {$sum / [llength $pairs]}
}

foreach key [lsort [dict keys $clock_means]] {
    lassign [split $key ,] scope clock
    set pairs [dict get $clock_means $key]
    set mean_early($scope,$clock) [mean_of $pairs 0]
    set mean_late($scope,$clock)  [mean_of $pairs 1]
    puts $record [format "mean %s %s %d %.1f %.1f" $scope $clock [llength $pairs] \
                      $mean_early($scope,$clock) $mean_late($scope,$clock)]
}

# -----------------------------------------------------------------------------
# Partition budgets
# -----------------------------------------------------------------------------
# The budgets (Galeras-PB specification, section 13.6) are read from the
# partition's own constraints.
source flow/checks/part_budgets.tcl

lassign [read_budgets $part_sdc] periods uncertainty delays
if {![llength $delays]} {
    error "flat: $part_sdc sets no port delay"
}
foreach delay $delays {
    lassign $delay direction side clock value ports
    puts $record "budget_source $direction $side $clock $value $ports"
}

# Leaf pins on the net inside the instance that has the port's name: for an
# input, the loads; for an output, the driver.
proc inner_pins {pin direction} {
    set net [get_nets -quiet [get_full_name $pin]]
    if {$net eq ""} {
        error "flat: no net inside the partition for [get_full_name $pin]"
    }
    set found {}
    foreach leaf [get_pins -quiet -of_objects $net] {
        if {[get_property $leaf is_hierarchical]} continue
        if {[get_property $leaf direction] eq $direction} { lappend found $leaf }
    }
    return $found
}

# An output that the top leaves without a load has nothing to be timed against.
proc has_outside_load {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0 }
    if {[llength [get_ports -quiet -of_objects $net]]} { return 1 }
    foreach leaf [get_pins -quiet -of_objects $net] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"} { return 1 }
    }
    return 0
}

# The external delay that the flat design leaves the partition at one pin,
# in the terms of its budget. An input counts its arrival from the mean clock
# arrival of the partition's registers. An output counts what the top needs
# after the pin, from the required time at the partition's driver.
proc pin_figure {instance direction side clock inner} {
    global periods uncertainty mean_early mean_late
    set figure ""
    foreach leaf $inner {
        if {$direction eq "input"} {
            set time [get_property $leaf arrival_$side]
            if {![finite $time]} continue
            set here [expr {$side eq "max" ? $time - $mean_late($instance,$clock) : $time - $mean_early($instance,$clock)}]
        } else {
            set time [get_property $leaf required_$side]
            if {![finite $time]} continue
            if {$side eq "max"} {
                set here [expr {[dict get $periods $clock] + $mean_early($instance,$clock)
                                - [dict get $uncertainty setup $clock] - $time}]
            } else {
                set here [expr {$mean_late($instance,$clock) + [dict get $uncertainty hold $clock] - $time}]
            }
        }
        if {$figure eq "" || ($side eq "max" && $here > $figure) || ($side eq "min" && $here < $figure)} {
            set figure $here
        }
    }
    return $figure
}

# A bracket in a port pattern names a bit, as in the timer, not a set.
proc port_matches {port pattern} {
    string match [string map [list \[ \\\[ \] \\\]] $pattern] $port
}

foreach instance $instances {
    set budget_of {}
    set unbudgeted {}
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        set port      [string range [get_full_name $pin] [string length $instance/] end]
        set direction [dict get {input in output out} [get_property $pin direction]]
        set matched   0
        foreach delay $delays {
            lassign $delay group_direction side clock value ports
            if {$group_direction ne $direction} continue
            foreach pattern $ports {
                if {[port_matches $port $pattern]} {
                    dict set budget_of $pin $side $delay
                    set matched 1
                }
            }
        }
        if {!$matched} { lappend unbudgeted $pin }
    }

    # A pin without a budget must carry a clock or be held constant.
    set unexplained {}
    foreach pin $unbudgeted {
        set inner [inner_pins $pin [get_property $pin direction]]
        if {[llength $inner] && ([llength [get_property [lindex $inner 0] clocks]] || [is_constant [lindex $inner 0]])} continue
        lappend unexplained [get_full_name $pin]
    }
    puts $record "unbudgeted $instance [llength $unbudgeted] [llength $unexplained] $unexplained"

    # Worst figure of each budget over its pins
    set rows {}
    dict for {pin sides} $budget_of {
        set direction [get_property $pin direction]
        set inner     [inner_pins $pin $direction]
        dict for {side delay} $sides {
            lassign $delay group_direction group_side clock value ports
            set key [list $direction $side $clock $value $ports]
            if {![dict exists $rows $key]} {
                dict set rows $key {pins 0 untimed 0 constant 0 unloaded 0 open 0 seen - worst - first_untimed -}
            }
            dict set rows $key pins [expr {[dict get $rows $key pins] + 1}]
            if {![llength $inner]} {
                dict set rows $key open [expr {[dict get $rows $key open] + 1}]
                continue
            }
            set here [pin_figure $instance $direction $side $clock $inner]
            if {$here eq ""} {
                if {[is_constant [lindex $inner 0]]} {
                    set kind constant
                } elseif {$direction eq "output" && ![has_outside_load $pin]} {
                    set kind unloaded
                } else {
                    set kind untimed
                }
                dict set rows $key $kind [expr {[dict get $rows $key $kind] + 1}]
                if {$kind eq "untimed" && [dict get $rows $key first_untimed] eq "-"} {
                    dict set rows $key first_untimed [get_full_name $pin]
                }
                continue
            }
            set worst [dict get $rows $key seen]
            if {$worst eq "-" || ($side eq "max" && $here > $worst) || ($side eq "min" && $here < $worst)} {
                dict set rows $key seen  $here
                dict set rows $key worst [get_full_name $pin]
            }
        }
    }
    dict for {key row} $rows {
        lassign $key direction side clock value ports
        set seen [dict get $row seen]
        puts $record [format "budget %s %s %s %s %s %s %d %d %d %d %d %s %s %s" $instance \
                          [dict get {input in output out} $direction] $side $clock $value \
                          [expr {$seen eq "-" ? "-" : [format %.1f $seen]}] \
                          [dict get $row pins] [dict get $row untimed] [dict get $row constant] \
                          [dict get $row unloaded] [dict get $row open] \
                          [dict get $row worst] [dict get $row first_untimed] $ports]
    }
}

# -----------------------------------------------------------------------------
# Hops across each partition boundary
# -----------------------------------------------------------------------------
# The worst path to every endpoint through the instance's inputs, and from
# its outputs, names the register pairs of each hop with their slack.
proc read_paths {file} {
    set paths {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [regexp {^Startpoint\s+Endpoint\s+Slack} $line] || [regexp {^-+$} $line]} continue
        if {![regexp {^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(\S+)$} $line -> start start_cell end end_cell slack]} {
            error "flat: $file: unparsed line '$line'"
        }
        lappend paths [list $start $start_cell $end $end_cell $slack]
    }
    close $handle
    return $paths
}

proc register_of {pin} {
    string range $pin 0 [expr {[string last / $pin] - 1}]
}

file mkdir $output/$session
set path_limit 100000
set data_pins  [all_registers -data_pins]
foreach instance $instances {
    set inputs  [get_pins -of_objects [get_cells $instance] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
    set pairs {}
    set captured {}
    set tile_ports {}
    foreach {direction pins} [list in $inputs out $outputs] {
        foreach side {max min} {
            set file $output/$session/$instance.$direction.$side.txt
            report_checks -through $pins -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 \
                -format summary > $file
            set paths [read_paths $file]
            if {[llength $paths] >= $path_limit} {
                error "flat: $file holds $path_limit paths or more, the limit of the search"
            }
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set worst ""
            set ports 0
            foreach path $paths {
                lassign $path start start_cell end end_cell slack
                if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $start $end] }
                set launch  [register_of $start]
                set capture [register_of $end]
                if {$direction eq "in"} { dict set captured $capture 1 }
                if {$start_cell in {input output} || $end_cell in {input output}
                    || ![dict exists $registers $launch] || ![dict exists $registers $capture]} {
                    incr ports
                    if {$start_cell in {input output}} {
                        dict set tile_ports [list $direction $start $capture] 1
                    } elseif {$end_cell in {input output}} {
                        dict set tile_ports [list $direction $end $launch] 1
                    }
                    continue
                }
                dict set pairs [list $direction $launch $capture] $check $slack
            }
            if {$worst eq ""} {
                puts $record "boundary $instance $direction $check none - -"
            } else {
                puts $record [format "boundary %s %s %s %.1f %s %s" $instance $direction $check {*}$worst]
            }
            puts $record "port_paths $instance $direction $check $ports"
        }
    }

    # Worst slack inside the instance, at endpoints that no input reaches
    # straight. Hold there reads a few ps worse flat than in the partition
    # alone, which is why it is shown apart.
    set inner_worst {max {} min {}}
    foreach pin $data_pins {
        set name [get_full_name $pin]
        if {![string match $instance/* $name] || [dict exists $captured [register_of $name]]} continue
        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            if {![finite $slack]} continue
            set worst [dict get $inner_worst $side]
            if {$worst eq "" || $slack < [lindex $worst 0]} { dict set inner_worst $side [list $slack $name] }
        }
    }
    foreach {side check} {max setup min hold} {
        set worst [dict get $inner_worst $side]
        if {$worst eq ""} {
            puts $record "inside $instance $check none -"
        } else {
            puts $record [format "inside %s %s %.1f %s" $instance $check {*}$worst]
        }
    }

    # Tile ports on the far side, by the clock of the register facing them
    set facing {}
    foreach key [dict keys $tile_ports] {
        lassign $key direction port register
        set clock [expr {[dict exists $registers $register] ? [lindex [dict get $registers $register] 0] : "-"}]
        dict set facing [list $direction $clock] ports $port 1
        dict set facing [list $direction $clock] registers $register 1
    }
    foreach key [lsort [dict keys $facing]] {
        lassign $key direction clock
        puts $record [format "port_side %s %s %s %d %d" $instance $direction $clock \
                          [dict size [dict get $facing $key ports]] [dict size [dict get $facing $key registers]]]
    }

    # Insertion delay at the registers on either side of the boundary
    set sides {}
    dict for {key slacks} $pairs {
        lassign $key direction launch capture
        set inside  [expr {$direction eq "in" ? $capture : $launch}]
        set outside [expr {$direction eq "in" ? $launch : $capture}]
        dict set sides inside $inside 1
        dict set sides outside $outside 1
    }
    foreach side {outside inside} {
        set by_clock {}
        if {[dict exists $sides $side]} {
            foreach register [dict keys [dict get $sides $side]] {
                lassign [dict get $registers $register] clock early late
                dict lappend by_clock $clock [list $early $late]
            }
        }
        foreach clock [lsort [dict keys $by_clock]] {
            set times [dict get $by_clock $clock]
            set least [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]]
            set most  [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]
            puts $record [format "insertion %s %s %s %d %.1f %.1f %.1f %.1f" $instance $side $clock [llength $times] \
                              [mean_of $times 0] [mean_of $times 1] $least $most]
        }
    }

    # Skew of each pair, capture less launch, each taken midway between its
    # early and late arrival, so that the derates cancel
    set groups {}
    dict for {key slacks} $pairs {
        lassign $key direction launch capture
        lassign [dict get $registers $launch]  launch_clock launch_early launch_late
        lassign [dict get $registers $capture] capture_clock capture_early capture_late
        set skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2}]
        set clock [expr {$launch_clock eq $capture_clock ? $launch_clock : "$launch_clock>$capture_clock"}]
        set setup [expr {[dict exists $slacks setup] ? [dict get $slacks setup] : ""}]
        set hold  [expr {[dict exists $slacks hold]  ? [dict get $slacks hold]  : ""}]
        dict lappend groups [list $direction $clock] [list $skew $setup $hold $launch $capture]
    }
    foreach key [lsort [dict keys $groups]] {
        lassign $key direction clock
        set items [dict get $groups $key]
        set skews [lmap item $items { lindex $item 0 }]
        set setups [lsearch -all -inline -not [lmap item $items { lindex $item 1 }] {}]
        set holds  [lsearch -all -inline -not [lmap item $items { lindex $item 2 }] {}]
        set widest [lindex [lsort -real -decreasing -index 0 [lmap item $items { list [expr {abs([lindex $item 0])}] {*}$item }]] 0]
        puts $record [format "skew %s %s %s %d %.1f %.1f %.1f %s %s %s %s" $instance $direction $clock [llength $items] \
                          [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] \
                          [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] \
                          [expr {[llength $setups] ? [tcl::mathfunc::min {*}$setups] : "-"}] \
                          [expr {[llength $holds] ? [tcl::mathfunc::min {*}$holds] : "-"}] \
                          [lindex $widest 4] [lindex $widest 5]]
    }
}

puts $record "end"
close $record
file rename -force $output/$session.record.run $output/$session.record
