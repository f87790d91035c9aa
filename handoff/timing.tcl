# Helpers of the hand-off check's timing sessions

# Seconds of a path end to ps, or "none" where nothing was timed
proc ps {seconds} {
    if {$seconds eq ""} { return none }
    format %.2f [expr {$seconds * 1e12}]
}

proc worst_slack_of {ends} {
    set worst ""
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc is_clock_source {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq [get_full_name $port]} { return 1 }
        }
    }
    return 0
}

# Times of a pin by launching clock (rising edges) from report_arrival or report_required, in
# seconds as the path ends give them. Rise and fall are reduced to the bound that binds: the
# earliest and latest arrival, or the latest hold and the earliest setup requirement.
proc pin_times {command pin} {
    sta::with_output_to_variable text { $command $pin }
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_low rise_high fall_low fall_high]} continue
        set lows [lmap value [list $rise_low $fall_low] { expr {$value eq "---" ? [continue] : $value} }]
        set highs [lmap value [list $rise_high $fall_high] { expr {$value eq "---" ? [continue] : $value} }]
        if {![llength $lows] || ![llength $highs]} continue
        if {$command eq "report_arrival"} {
            set pair [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
        } else {
            set pair [list [tcl::mathfunc::max {*}$lows] [tcl::mathfunc::min {*}$highs]]
        }
        dict set found $clock [lmap value $pair { expr {$value * 1e-12} }]
    }
    return $found
}

# Arrival at an input port behind its driving cell, in seconds: the latest over both edges of the
# worst paths from the port, or the earliest for min
proc port_arrival {port delay} {
    set name [get_full_name $port]
    set arrivals {}
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay] {
            if {[$end is_unconstrained]} continue
            set first [lindex [get_property $end points] 0]
            if {[get_full_name [get_property $first pin]] ne $name} {
                error "port_arrival: a path from $name starts at [get_full_name [get_property $first pin]]"
            }
            lappend arrivals [expr {[get_property $first arrival] * 1e-12}]
        }
    }
    if {![llength $arrivals]} { error "port_arrival: no timed path from $name" }
    if {$delay eq "max"} { return [tcl::mathfunc::max {*}$arrivals] }
    return [tcl::mathfunc::min {*}$arrivals]
}
