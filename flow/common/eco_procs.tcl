# Procedures of the ECO stages: extraction, timing figures, snapshots of the layout and its changes

# Parasitics of the routes in every scene. The plain extraction stops on an open or a short,
# which the timing extraction would only warn about.
proc extract_routes {spef} {
    global tech timing_scenes
    extract_parasitics -ext_model_file $tech(rc_rules)
    write_spef $spef
    foreach entry $timing_scenes { read_spef -corner [lindex $entry 2] $spef }
    file delete $spef
}

# Setup and hold of every scene and the limit violations, as a dict
proc timing_figures {} {
    global timing_scenes
    set figures {}
    foreach entry $timing_scenes {
        lassign $entry mode corner scene
        dict set figures "$mode $corner setup" [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
        dict set figures "$mode $corner hold" [list [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout [sta::max_fanout_violation_count]
    return $figures
}

# Every cell but fill: master, location, orientation and the signal net on each pin
proc layout_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $cells
}

# Cells added, removed, resized, moved or connected anew between two snapshots
proc layout_changes {before after} {
    set changes [dict create added {} removed {} resized {} moved {} connected {}]
    dict for {name entry} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $before $name] master location orient pins
        lassign $entry new_master new_location new_orient new_pins
        if {$new_master ne $master} {
            dict lappend changes resized $name
        } elseif {$new_location ne $location || $new_orient ne $orient} {
            dict lappend changes moved $name
        } elseif {$new_pins ne $pins} {
            dict lappend changes connected $name
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} { dict lappend changes removed $name }
    }
    return $changes
}

# Length and segment count of each routed net, to find the wires that routing changed
proc wire_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { dict set signatures [$net getName] [list [$wire getLength] [$wire count]] }
    }
    return $signatures
}

# Nets that still exist and were on a changed cell, before or after the change. A cell that was
# only connected anew (a memory behind a new hold buffer) gives the nets of its changed pins alone.
proc touched_nets {before after changes} {
    set names {}
    foreach kind {added resized moved} {
        foreach name [dict get $changes $kind] {
            foreach {pin net} [lindex [dict get $after $name] 3] { dict set names $net 1 }
        }
    }
    foreach kind {removed resized moved} {
        foreach name [dict get $changes $kind] {
            foreach {pin net} [lindex [dict get $before $name] 3] { dict set names $net 1 }
        }
    }
    foreach name [dict get $changes connected] {
        set old_pins [lindex [dict get $before $name] 3]
        set new_pins [lindex [dict get $after $name] 3]
        foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
            set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
            set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
            if {$old_net eq $new_net} continue
            foreach net [list $old_net $new_net] { if {$net ne ""} { dict set names $net 1 } }
        }
    }
    set design [ord::get_db_block]
    set nets {}
    foreach name [dict keys $names] {
        set net [$design findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# No via straight onto a memory pin while routing, as in the route step
proc pin_face_blockages {} {
    set design [ord::get_db_block]
    set reach [expr {round(0.1 * [[$design getTech] getDbUnitsPerMicron])}]
    set blockages {}
    foreach inst [$design getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set east 0
        set west 0
        set cut ""
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            if {$x - [$box xMin] < [$box xMax] - $x} { incr west } else { incr east }
            if {$cut eq ""} { set cut [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getUpperLayer] }
        }
        if {$cut eq "" || $cut eq "NULL"} continue
        set face [expr {$west >= $east ? [$box xMin] : [$box xMax]}]
        lappend blockages [odb::dbObstruction_create $design $cut [expr {$face - $reach}] [$box yMin] \
            [expr {$face + $reach}] [$box yMax]]
    }
    return $blockages
}
