# Spare flops on the nearest ungated leaf of their clock, and the report that checks it

# Buffer masters of every flavour, clock buffers included
proc tree_buffers {} {
    set found {}
    foreach flavour $::block(flavours) {
        foreach key [list buffers,$flavour clock_buffers,$flavour] {
            if {[info exists ::tech($key)]} { lappend found {*}$::tech($key) }
        }
    }
    lsort -unique $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    list $x $y
}

# Ungated leaves: nets that a buffer drives, that hold flop clock pins and that their port reaches
# through buffers alone, each as {net port x y} with x y at the buffer's output pin
proc ungated_leaves {buffers} {
    set seen {}
    set leaves {}
    foreach inst [flip_flops] {
        set net [[$inst findITerm $::tech(pin,clock)] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $buffers} continue
        set port [buffered_port $net $buffers]
        if {$port eq ""} continue
        lappend leaves [list $net $port {*}[pin_xy $driver]]
    }
    return $leaves
}

# Leaves of one port, or of all others
proc port_leaves {leaves port {others 0}} {
    lsearch -all -inline -index 1 -exact {*}[expr {$others ? "-not" : ""}] $leaves $port
}

# Nearest leaf to a point as {net distance port}. The current leaf wins a tie, so that a flop
# never moves for nothing.
proc nearest_leaf {leaves x y {current ""}} {
    set best ""
    foreach leaf $leaves {
        lassign $leaf net port leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1] || ($distance == [lindex $best 1] && $net eq $current)} {
            set best [list $net $distance $port]
        }
    }
    return $best
}

# Driver of a clock pin and its distance, pin to pin: {name distance}
proc pin_leaf {clock} {
    set net [$clock getNet]
    if {$net eq "NULL"} { return "" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    lassign [pin_xy $clock] x y
    lassign [pin_xy $driver] driver_x driver_y
    list [[$driver getInst] getName] [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

proc net_loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? [continue] : $iterm}}]
}

# Why a spare flop stays on a leaf that is not its port's nearest ungated one, or empty when
# nothing keeps it there
proc spare_leaf_reason {flop leaves} {
    set clock [$flop findITerm $::tech(pin,clock)]
    set net [$clock getNet]
    set port [clock_source $flop]
    if {$port eq ""} { return "no clock port" }
    if {![llength [port_leaves $leaves $port]]} { return "no ungated leaf of $port" }
    if {$net ne "NULL" && [lsearch -index 0 -exact $leaves $net] >= 0 && [net_loads $net] == 1} {
        return "alone on its leaf, whose buffer would drive nothing"
    }
    return ""
}

# Each spare flop's clock pin goes on the nearest ungated leaf of its own port. Only the
# connection changes, so no cell moves. The leaves before the move are kept for the report.
proc hang_spare_flops {record_file} {
    set buffers [tree_buffers]
    set leaves [ungated_leaves $buffers]
    set ::spare_leaf_before {}
    set moved 0
    foreach flop [spare_flops $record_file] {
        set clock [$flop findITerm $::tech(pin,clock)]
        set net [$clock getNet]
        lassign [pin_xy $clock] x y
        dict set ::spare_leaf_before [$flop getName] [pin_leaf $clock]
        set reason [spare_leaf_reason $flop $leaves]
        if {$reason ne ""} {
            puts "spares: [$flop getName] stays on [expr {$net eq "NULL" ? "no net" : [$net getName]}], $reason"
            continue
        }
        lassign [nearest_leaf [port_leaves $leaves [clock_source $flop]] $x $y $net] target
        if {$target eq $net} continue
        $clock disconnect
        $clock connect $target
        incr moved
    }
    puts "spares: $moved spare flops moved to their nearest ungated leaf"
    return $moved
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} { return 0.0 }
    if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# Spare flop leaves against the nearest ungated leaf of their port, Manhattan from the flop's clock
# pin to the leaf buffer's output pin. A flop on any other leaf fails unless spare_leaf_reason
# gives a cause.
proc check_spare_leaves {record_file report_file} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set leaves [ungated_leaves [tree_buffers]]
    set report [open $report_file w]
    puts $report [format "%-16s %-9s %-22s %9s  %-22s %9s  %-5s %s" flop clock leaf "to leaf" "nearest ungated leaf" "to it" moved note]
    set to_leaf {}
    set to_before {}
    set failures 0
    foreach flop [spare_flops $record_file] {
        set clock [$flop findITerm $::tech(pin,clock)]
        set net [$clock getNet]
        lassign [pin_xy $clock] x y
        set port [clock_source $flop]
        set leaf [pin_leaf $clock]
        set leaf_name none
        set leaf_text -
        if {$leaf ne ""} {
            lassign $leaf leaf_name distance
            set leaf_text [format %.3f [expr {$distance / $dbu}]]
            lappend to_leaf [expr {$distance / $dbu}]
        }
        set nearest [nearest_leaf [port_leaves $leaves $port] $x $y $net]
        if {$nearest eq ""} {
            set nearest_name none
            set nearest_text -
        } else {
            set nearest_name [[[net_driver [lindex $nearest 0]] getInst] getName]
            set nearest_text [format %.3f [expr {[lindex $nearest 1] / $dbu}]]
        }
        set moved -
        set note ""
        if {[info exists ::spare_leaf_before] && [dict exists $::spare_leaf_before [$flop getName]]} {
            lassign [dict get $::spare_leaf_before [$flop getName]] was was_distance
            if {$was ne ""} { lappend to_before [expr {$was_distance / $dbu}] }
            set moved no
            if {$was ne $leaf_name} {
                set moved yes
                set note [format "from %s at %.3f um" $was [expr {$was_distance / $dbu}]]
            }
        }
        if {$nearest eq "" || [lindex $nearest 0] ne $net} {
            set reason [spare_leaf_reason $flop $leaves]
            if {$reason eq ""} {
                incr failures
                flow_fail "spare [$flop getName]: leaf $leaf_name at $leaf_text um, nearest ungated leaf of $port is $nearest_name at $nearest_text um"
                set reason "not its nearest ungated leaf"
            }
            set note [string trim "$note, $reason" ", "]
        }
        # A nearer leaf of another clock is no choice, since the flop keeps its own clock and chain
        set other [nearest_leaf [port_leaves $leaves $port 1] $x $y]
        if {$other ne "" && ($nearest eq "" || [lindex $other 1] < [lindex $nearest 1])} {
            lassign $other other_net other_distance other_port
            set note [string trim [format "%s, %s of %s nearer at %.3f um" $note [[[net_driver $other_net] getInst] getName] \
                $other_port [expr {$other_distance / $dbu}]] ", "]
        }
        puts $report [string trimright [format "%-16s %-9s %-22s %9s  %-22s %9s  %-5s %s" [$flop getName] \
            [expr {$port eq "" ? "none" : $port}] $leaf_name $leaf_text $nearest_name $nearest_text $moved $note]]
    }
    puts $report ""
    if {[llength $to_before]} {
        puts $report [format "to leaf before the move: max %.3f um, median %.3f um" [tcl::mathfunc::max {*}$to_before] [median $to_before]]
    }
    if {[llength $to_leaf]} {
        puts $report [format "to leaf: max %.3f um, median %.3f um" [tcl::mathfunc::max {*}$to_leaf] [median $to_leaf]]
    }
    puts $report "spare flops off their nearest ungated leaf without a reason: $failures"
    close $report
}
