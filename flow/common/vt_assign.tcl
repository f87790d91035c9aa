# Fast flavour by setup slack, within the share limit

# Cells counted as check_flavour_share counts them, so tap and tie cells are in the total
proc flavour_count {} {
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
    return [list $fast $cells]
}

# The fast twin of an instance's master: same name but for the flavour suffix, same size, and not
# dont_use. An empty result keeps the cell as it is. Flops keep the flavour that the block chose
# for them, and macros, tap, tie and filler cells are left alone. The fast buffers and inverters
# are dont_use in a block that leaves the fast flavour out of block(buffer_flavours).
proc fast_twin {inst} {
    global block tech
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return "" }
    set name [$master getName]
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq "" || [get_property $lib_cell is_sequential]} { return "" }
    foreach flavour $block(flavours) {
        if {$flavour eq $block(fast_flavour)} continue
        if {![regsub "_$tech(suffix,$flavour)\$" $name _$tech(suffix,$block(fast_flavour)) twin]} continue
        set twin_master [[ord::get_db] findMaster $twin]
        if {$twin_master eq "NULL"} { return "" }
        if {[$twin_master getWidth] != [$master getWidth] || [$twin_master getHeight] != [$master getHeight]} { return "" }
        set twin_cell [lindex [get_lib_cells -quiet */$twin] 0]
        if {$twin_cell eq "" || [get_property $twin_cell dont_use]} { return "" }
        return $twin
    }
    return ""
}

# Cells on setup paths below the target slack (ps) go to the fast flavour, worst path first, in
# rounds until no path is below the target. The swap keeps the footprint, so the placement stays
# legal. A round that would take the share past share_max is cut short and is the last.
proc assign_fast_flavour {target share_max report_file parasitics} {
    global block
    if {![string is double -strict $target]} { error "assign_fast_flavour: target '$target' is not a slack in ps" }
    if {![string is double -strict $share_max] || $share_max <= 0 || $share_max >= 1} {
        error "assign_fast_flavour: share limit '$share_max' is not a fraction between 0 and 1"
    }
    set design [ord::get_db_block]
    set fast_flavour $block(fast_flavour)
    set report [open $report_file w]

    # Start
    lassign [flavour_count] fast cells
    set fast_start $fast
    set most [expr {int(floor($share_max * $cells + 1e-9))}]
    set slack_start [sta::worst_slack -max]
    puts $report [format "vt_assign: target %.1f ps, %s at most %d of %d cells (%.1f%%)" \
        $target $fast_flavour $most $cells [expr {100.0 * $share_max}]]
    puts $report [format "vt_assign: start: %s %d cells (%.2f%%), worst slack %.1f ps" \
        $fast_flavour $fast [expr {100.0 * $fast / $cells}] $slack_start]
    if {$fast > $most} {
        flow_fail [format "%s share %.2f%% is over the limit of %.1f%% before the fast flavour assignment" \
            $fast_flavour [expr {100.0 * $fast / $cells}] [expr {100.0 * $share_max}]]
    }

    # Rounds
    set kept {}
    set round 0
    set reason ""
    while {$reason eq ""} {
        set ends {}
        foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $target] {
            lappend ends [list [$end slack] $end]
        }
        if {![llength $ends]} {
            set reason "target met"
            break
        }
        if {$fast >= $most} {
            set reason "share limit reached"
            break
        }

        # Candidates, worst path first. A pin in the clock network marks a clock cell, which keeps
        # its flavour. The pin property is_clock is set on register clock pins alone, not on the tree.
        set candidates {}
        set seen {}
        foreach entry [lsort -real -index 0 $ends] {
            foreach pin [[[lindex $entry 1] path] pins] {
                set name [get_full_name [$pin instance]]
                if {[sta::is_clock $pin]} { dict set kept $name 1 }
                if {[dict exists $seen $name] || [dict exists $kept $name]} continue
                dict set seen $name 1
                set inst [$design findInst $name]
                if {$inst eq "NULL"} continue
                set twin [fast_twin $inst]
                if {$twin eq ""} {
                    dict set kept $name 1
                    continue
                }
                lappend candidates [list $name $twin]
            }
        }
        if {![llength $candidates]} {
            set reason "no candidate left"
            break
        }
        set room [expr {$most - $fast}]
        if {[llength $candidates] > $room} {
            set candidates [lrange $candidates 0 [expr {$room - 1}]]
            set reason "share limit reached"
        }

        # Swap
        incr round
        set slack_before [sta::worst_slack -max]
        set fast_before $fast
        set count 0
        foreach candidate $candidates {
            lassign $candidate name twin
            dict set kept $name 1
            if {[replace_cell $name $twin]} {
                incr count
            } else {
                puts $report "vt_assign: round $round: $name refused $twin"
            }
        }
        incr fast $count
        estimate_parasitics $parasitics
        puts $report [format "vt_assign: round %d: %d endpoints below target, %d cells to %s, worst slack %.1f -> %.1f ps, share %.2f%% -> %.2f%%" \
            $round [llength $ends] $count $fast_flavour $slack_before [sta::worst_slack -max] \
            [expr {100.0 * $fast_before / $cells}] [expr {100.0 * $fast / $cells}]]
    }

    # Recount, so that a swap that left the master as it was shows
    lassign [flavour_count] counted
    if {$counted != $fast} {
        flow_fail "fast flavour assignment: $counted $fast_flavour cells counted, $fast expected from the swaps"
    }
    set slack_end [sta::worst_slack -max]
    set summary [format "vt_assign: %d cells to %s, share %.2f%% -> %.2f%% (limit %.1f%%), worst slack %.1f -> %.1f ps, stopped: %s" \
        [expr {$counted - $fast_start}] $fast_flavour [expr {100.0 * $fast_start / $cells}] [expr {100.0 * $counted / $cells}] \
        [expr {100.0 * $share_max}] $slack_start $slack_end $reason]
    puts $report $summary
    close $report
    puts $summary
    return [expr {$counted - $fast_start}]
}
