# =============================================================================
# part_budgets.tcl  Port budgets read from the partition's constraints
# =============================================================================

# The constraints are read in an interpreter where only the commands below do
# anything. A port takes the last delay that names it on each side, as it
# would in the timer. A port delay that cannot be read in full stops the
# reader, so that no budget is left out unseen.
proc read_budgets {sdc} {
    set reader [interp create]
    $reader eval {
        set periods {}
        set uncertainty {setup {} hold {}}
        set delays {}
        proc unknown {args} { return "" }
        proc source {args} { return "" }
        proc get_ports {args} { lindex $args end }
        proc get_clocks {args} { lindex $args end }
        proc all_clocks {} { dict keys $::periods }
        proc at_mean_arrival {clock} { list -clock $clock }
        proc create_clock {args} {
            set name   [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
            set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
            dict set ::periods $name $period
        }
        proc set_clock_uncertainty {args} {
            set side [expr {"-hold" in $args ? "hold" : "setup"}]
            set words [lsearch -all -inline -not -glob $args -*]
            foreach clock [lindex $words 1] { dict set ::uncertainty $side $clock [lindex $words 0] }
        }
        proc port_delay {direction arguments} {
            set clock ""
            set sides {max min}
            set words {}
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set word [lindex $arguments $i]
                switch -glob -- $word {
                    -clock         { set clock [lindex $arguments [incr i]] }
                    -reference_pin { incr i }
                    -max           { set sides max }
                    -min           { set sides min }
                    -*             {
                        if {![string is double -strict $word]} {
                            error "budgets: port delays given with $word are not supported"
                        }
                        lappend words $word
                    }
                    default        { lappend words $word }
                }
            }
            if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]] || $clock eq ""} {
                error "budgets: cannot read the port delay '$arguments'"
            }
            lassign $words value ports
            foreach side $sides { lappend ::delays [list $direction $side $clock $value $ports] }
        }
        proc set_input_delay {args}  { port_delay in $args }
        proc set_output_delay {args} { port_delay out $args }
    }
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[catch {$reader eval $text} message]} {
        interp delete $reader
        error "$sdc: $message"
    }
    set result [$reader eval { list $periods $uncertainty $delays }]
    interp delete $reader
    return $result
}

# From the command line, the budgets of one file are printed.
if {[info exists argv0] && [file tail $argv0] eq "part_budgets.tcl"} {
    lassign [read_budgets [lindex $argv 0]] periods uncertainty delays
    if {![llength $delays]} {
        puts "budgets: [lindex $argv 0] sets no port delay"
        exit 1
    }
    foreach delay $delays { puts "budget $delay" }
}
