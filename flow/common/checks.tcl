# Checks that stop the flow: constraints, macros and supplies

set flow_failures {}
proc flow_fail {text} {
    global flow_failures
    lappend flow_failures $text
    puts "FLOW CHECK FAILED: $text"
}

# Asynchronous inputs carry a bound and no input delay, so inputs without a delay are left to the
# endpoint check rather than flagged one by one.

# Every name in the constraints must match something; the queries are wrapped while they are read
proc read_constraints {file} {
    set ::unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::strict_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched [concat QUERY $args] }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$status} { error $message }
}

# check_setup counts an endpoint as unconstrained when no clock launches its data, also where a
# set_max_delay from an asynchronous input bounds it; such an endpoint passes if it has a timed path.
proc check_constraints {} {
    foreach query $::unmatched { flow_fail "constraint matches nothing: $query" }
    sta::with_output_to_variable result {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set bounded 0
    foreach line [split $result \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} continue
        set object [get_pins -quiet $line]
        if {![llength $object]} { set object [get_ports -quiet $line] }
        if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} {
            incr bounded
            continue
        }
        flow_fail "check_setup: $line"
    }
    if {$bounded} { puts "flow checks: $bounded endpoints timed only under a path delay bound" }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other,
# and in an orientation that their LEF allows
proc check_macros {grid} {
    set design [ord::get_db_block]
    set dbu [[$design getTech] getDbUnitsPerMicron]
    set step [expr {round($grid * $dbu)}]
    set core [$design getCoreArea]
    set boxes {}
    foreach inst [$design getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { flow_fail "macro $name is [$inst getPlacementStatus], not fixed" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $step || $y % $step} { flow_fail "macro $name is off the manufacturing grid" }
        set orient [$inst getOrient]
        set allowed {R0}
        if {[$master getSymmetryX]} { lappend allowed MX }
        if {[$master getSymmetryY]} { lappend allowed MY }
        if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
        if {$orient ni $allowed} { flow_fail "macro $name stands $orient, which its LEF does not allow" }
        foreach other $boxes {
            lassign $other other_name xl yl xh yh
            if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
                flow_fail "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Supplies: every cell's supply pins on the supply nets, and each net's grid in one piece. Cell
# pins reach the rails only once the cells are legal, so the grid check can be left to later.
proc check_supplies {supply {grid 1}} {
    set design [ord::get_db_block]
    foreach inst [$design getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $supply} {
                flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
    if {!$grid} return
    foreach name $supply {
        set net [$design findNet $name]
        if {$net eq "NULL" || ![llength [$net getSWires]]} {
            flow_fail "supply net $name has no grid"
        } elseif {[catch {check_power_grid -net $name} result] || !$result} {
            flow_fail "supply net $name: grid not connected ($result)"
        }
    }
}

# Spare cells as the spare step recorded them (flow/common/spares.tcl, a line each: name, master,
# location, orientation, kind, tied inputs, output): present, unmoved, unresized and fixed, each
# input still on its cluster's tie net, which its tie cell alone drives, and gate outputs open.
# Gates, tie cells and tie nets keep dont_touch; the flops have none, as the tree builder refuses
# a dont_touch flop.
proc check_spares {record_file} {
    set design [ord::get_db_block]
    if {[catch {open $record_file} file]} {
        flow_fail "spares: cannot read the record $record_file"
        return
    }
    set lines [split [string trim [read $file]] \n]
    close $file
    set drivers {}
    foreach line $lines {
        lassign $line name master x y orient kind ties output
        if {$kind eq "tie"} { dict set drivers [lindex $output 1] $name }
    }
    if {![llength $lines] || ![dict size $drivers]} { flow_fail "spares: the record $record_file lists no spare cluster" }
    set before [llength $::flow_failures]
    foreach line $lines {
        if {[llength $line] != 8} { flow_fail "spares: cannot read the record line '$line'"; continue }
        lassign $line name master x y orient kind ties output
        set inst [$design findInst $name]
        if {$inst eq "NULL"} { flow_fail "spare $name is missing"; continue }
        set now [[$inst getMaster] getName]
        if {$now ne $master} { flow_fail "spare $name is $now, recorded as $master" }
        lassign [$inst getLocation] at_x at_y
        if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
            flow_fail "spare $name stands at $at_x $at_y [$inst getOrient], recorded at $x $y $orient"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} { flow_fail "spare $name is [$inst getPlacementStatus], not fixed" }
        if {$kind ne "flop" && ![$inst isDoNotTouch]} { flow_fail "spare $name has lost dont_touch" }
        foreach {pin net_name} $ties {
            set iterm [$inst findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$net eq "NULL" || [$net getName] ne $net_name} { flow_fail "spare $name/$pin is no longer on $net_name"; continue }
            set sources [lmap other [$net getITerms] { expr {[[$other getMTerm] getIoType] eq "OUTPUT" ? [[$other getInst] getName] : [continue]} }]
            if {![dict exists $drivers $net_name] || $sources ne [list [dict get $drivers $net_name]] || [llength [$net getBTerms]]} {
                flow_fail "spare net $net_name is driven by [join [concat $sources [lmap bterm [$net getBTerms] { $bterm getName }]] {, }], not its tie cell alone"
            }
            if {![$net isDoNotTouch]} { flow_fail "spare net $net_name has lost dont_touch" }
        }
        switch $kind {
            tie {
                lassign $output pin net_name
                set net [[$inst findITerm $pin] getNet]
                if {$net eq "NULL" || [$net getName] ne $net_name} { flow_fail "spare $name no longer drives $net_name" }
            }
            gate {
                set net [[$inst findITerm $output] getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    flow_fail "spare $name/$output drives [$net getName], not an open output"
                }
            }
        }
    }
    if {[llength $::flow_failures] == $before} { set ::spares_checked [llength $lines] }
}

# Spare flops of the record, as instances
proc spare_flops {record_file} {
    set file [open $record_file]
    set found {}
    foreach line [split [string trim [read $file]] \n] {
        if {[lindex $line 5] ne "flop"} continue
        set inst [[ord::get_db_block] findInst [lindex $line 0]]
        if {$inst eq "NULL"} { error "spares: [lindex $line 0] is missing" }
        lappend found $inst
    }
    close $file
    return $found
}

# Spare flops after the clock tree: the leaf buffer that drives each clock pin and its distance, the
# cells back to the clock port, and the clock gates among them, which must be none
proc check_spare_clocks {record_file report_file} {
    set clock_pin $::tech(pin,clock)
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set report [open $report_file w]
    foreach flop [spare_flops $record_file] {
        set net [[$flop findITerm $clock_pin] getNet]
        set leaf ""
        set levels 0
        set gates 0
        set port ""
        while {$net ne "NULL" && $levels < 64} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
            }
            if {$port ne ""} break
            set driver ""
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {$leaf eq ""} {
                lassign [$driver getLocation] x y
                lassign [$flop getLocation] flop_x flop_y
                set leaf [format "%s (%s) on %s, %.3f um away" [$driver getName] [[$driver getMaster] getName] [$net getName] \
                    [expr {(abs($x - $flop_x) + abs($y - $flop_y)) / double($dbu)}]]
            }
            incr levels
            if {[is_register [$driver getMaster]]} {
                incr gates
                set net [[$driver findITerm $clock_pin] getNet]
            } elseif {[is_repeater [$driver getMaster]]} {
                set net [[lindex [signal_pins $driver INPUT] 0] getNet]
            } else {
                break
            }
        }
        puts $report [format "%s: leaf %s, %d cells from port %s, clock gates %d" [$flop getName] \
            [expr {$leaf eq "" ? "none" : $leaf}] $levels [expr {$port eq "" ? "none" : $port}] $gates]
        if {$port eq ""} { flow_fail "spare [$flop getName]: no clock port behind its clock pin" }
        if {$gates} { flow_fail "spare [$flop getName]: $gates clock gates between its clock pin and $port" }
    }
    close $report
}

proc finish_checks {stage_dir} {
    global flow_failures
    if {[info exists ::env(SPARE_RECORD)] && ![info exists ::spares_checked]} { check_spares $::env(SPARE_RECORD) }
    set report [open $stage_dir/reports/checks.txt w]
    if {[llength $flow_failures]} {
        puts $report "FAIL: [llength $flow_failures] problems"
        foreach text $flow_failures { puts $report $text }
        close $report
        puts "flow checks: [llength $flow_failures] problems, see $stage_dir/reports/checks.txt"
        exit 1
    }
    if {[info exists ::spares_checked]} {
        puts $report "PASS: constraints, macros, supplies and $::spares_checked spare cells"
    } else {
        puts $report "PASS: constraints, macros and supplies"
    }
    close $report
}

# Share of the fast flavour among the standard cells
proc check_flavour_share {report_file} {
    global block tech
    set cells 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        foreach flavour $block(flavours) {
            if {![string match *_$tech(suffix,$flavour) $name]} continue
            incr cells
            if {$flavour eq $block(fast_flavour)} { incr fast }
        }
    }
    set share [expr {$cells ? double($fast) / $cells : 0}]
    set report [open $report_file w]
    puts $report [format "%s cells %d of %d (%.1f%%), limit %.0f%%" $block(fast_flavour) $fast $cells [expr {100 * $share}] [expr {100 * $block(fast_share_max)}]]
    close $report
    if {$share > $block(fast_share_max)} { flow_fail [format "%s share %.1f%% over the limit" $block(fast_flavour) [expr {100 * $share}]] }
}
