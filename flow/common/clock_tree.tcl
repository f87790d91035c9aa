# Memory clock pins around the tree build, and clock arrival reports

proc sta_pin {iterm} {
    get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc memory_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            set pin [sta_pin $iterm]
            if {[llength $pin] && [sta::is_clock [lindex $pin 0]]} { lappend found $iterm }
        }
    }
    return $found
}

# Port behind a net, through buffers alone; empty behind an inverter, a gate or a flop
proc buffered_port {net buffers} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni $buffers} { return "" }
        set net [[lindex [signal_pins $driver INPUT] 0] getNet]
    }
    return ""
}

# The clock gate in front of memory clock pins: a sequential cell without a data pin that drives
# memory clock pins alone and whose clock pin comes from a port through buffers. Gives
# {gate clock_iterm port}, else nothing.
proc memory_clock_gate {net buffers} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} { return "" }
    set master [$driver getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$driver findITerm $::tech(pin,data)] ne "NULL"} { return "" }
    set clock [$driver findITerm $::tech(pin,clock)]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "OUTPUT"} continue
        if {![[[$iterm getInst] getMaster] isBlock]} { return "" }
        set pin [sta_pin $iterm]
        if {![llength $pin] || ![sta::is_clock [lindex $pin 0]]} { return "" }
    }
    set port [buffered_port [$clock getNet] $buffers]
    if {$port eq ""} { return "" }
    list $driver $clock $port
}

# Memory clock pins that come straight from a clock port come off their net: {iterm port}. A gate
# that drives memory clock pins alone stands for those memories' own buffer, so its clock pin comes
# off instead: {clock_iterm port gate}.
# Macros named in the block's clock_tree_macros, such as a hardened block whose model gives the
# latency of its own tree, stay on their net for the tree builder to balance.
proc detach_memory_clocks {} {
    set all_buffers {}
    foreach flavour $::block(flavours) { lappend all_buffers {*}$::tech(buffers,$flavour) }
    set detached {}
    set gates {}
    set on_tree [expr {[info exists ::block(clock_tree_macros)] ? $::block(clock_tree_macros) : {}}]
    foreach iterm [memory_clock_pins] {
        if {[[[$iterm getInst] getMaster] getName] in $on_tree} continue
        set port [buffered_port [$iterm getNet] $all_buffers]
        if {$port eq ""} {
            set gate [memory_clock_gate [$iterm getNet] $all_buffers]
            if {$gate ne ""} {
                dict set gates [[lindex $gate 0] getName] $gate
                continue
            }
            puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is gated and stays on its net"
            continue
        }
        lappend detached [list $iterm $port]
        $iterm disconnect
    }
    dict for {name gate} $gates {
        lassign $gate inst clock port
        puts "clock: $name gates memory clock pins alone and comes off its net"
        lappend detached [list $clock $port $inst]
        $clock disconnect
    }
    return $detached
}

# Memory clock pins behind a gate, and their mean position
proc gated_memory_pins {gate} {
    set net [[lindex [signal_pins $gate OUTPUT] 0] getNet]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        lassign [$iterm getAvgXY] ok x y
        lappend pins $iterm
        incr sum_x $x
        incr sum_y $y
    }
    list $pins [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Each memory gets a buffer of its own beside its clock pins, on the net above the leaf buffer
# that stands nearest, so that it sees about the latency of the registers. Hanging the pins on a
# leaf net itself made that leaf's registers up to 40 ps late. Leaves count only where they
# reach the port through buffers alone, so no memory lands behind a clock gate.
proc attach_memory_clocks {detached tree_buffers} {
    set all_buffers $tree_buffers
    foreach flavour $::block(flavours) { lappend all_buffers {*}$::tech(buffers,$flavour) }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set leaves {}
    set seen {}
    foreach inst [flip_flops] {
        set net [[$inst findITerm $::tech(pin,clock)] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set port [buffered_port $net $all_buffers]
        if {$port eq ""} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni $all_buffers} continue
        lassign [location $driver] x y
        dict lappend leaves $port [list $driver $x $y]
    }
    set by_memory {}
    set gated {}
    foreach entry $detached {
        lassign $entry iterm port gate
        if {$gate ne ""} {
            lappend gated $entry
            continue
        }
        dict lappend by_memory [[$iterm getInst] getName] $entry
    }
    set attached {}
    # A gate takes the place of the memory's own buffer: its clock pin goes on the net above the
    # nearest leaf, and the gate beside the memory's clock pin
    foreach entry $gated {
        lassign $entry clock port gate
        lassign [gated_memory_pins $gate] pins pin_x pin_y
        set memory [[lindex $pins 0] getInst]
        set best ""
        foreach leaf [expr {[dict exists $leaves $port] ? [dict get $leaves $port] : {}}] {
            lassign $leaf driver x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} { set best $driver; set best_distance $distance }
        }
        if {$best eq ""} { error "clock: no leaf buffer of $port for [$gate getName]" }
        set parent [[lindex [signal_pins $best INPUT] 0] getNet]
        $clock connect $parent
        set box [$memory getBBox]
        set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
        set edge [expr {$side < 0 ? [$box xMin] - [[$gate getMaster] getWidth] : [$box xMax]}]
        $gate setLocation [expr {round($edge + $side * ($::block(halo) + 1.0) * $dbu)}] $pin_y
        $gate setPlacementStatus PLACED
        lappend ::memory_gates [list $gate $best $pins [$parent getName]]
    }
    dict for {name entries} $by_memory {
        lassign [lindex $entries 0] iterm port
        set memory [$iterm getInst]
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set best ""
        foreach leaf [expr {[dict exists $leaves $port] ? [dict get $leaves $port] : {}}] {
            lassign $leaf driver x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} { set best $driver; set best_distance $distance }
        }
        if {$best eq ""} { error "clock: no leaf buffer of $port for $name" }
        set parent [[lindex [signal_pins $best INPUT] 0] getNet]
        set pins {}
        foreach entry $entries {
            set pin_iterm [lindex $entry 0]
            $pin_iterm connect $parent
            lappend pins [sta_pin $pin_iterm]
        }
        # Just outside the pin face, clear of the halo
        set box [$memory getBBox]
        set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
        set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
        set x [expr {($edge + $side * ($::block(halo) + 1.0) * $dbu) / $dbu}]
        set y [expr {double($pin_y) / $dbu}]
        insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $pins -location [list $x $y] \
            -buffer_name clkbuf_memory -net_name clknet_memory]
        foreach entry $entries {
            set pin_iterm [lindex $entry 0]
            lappend attached [list $name/[[$pin_iterm getMTerm] getName] [$parent getName] [[$best getMaster] getName]]
        }
    }
    return $attached
}

# A gate in a memory buffer's place takes the master of its own pins in the clock flavour that brings
# the memory's clock nearest the registers of the leaf beside it, over the main mode's corners.
# Gives the attached list with the gates' pins added.
proc size_memory_gates {attached} {
    if {![info exists ::memory_gates]} { return $attached }
    set suffix $::tech(suffix,$::block(clock_flavour))
    set scenes [lmap entry $::timing_scenes { expr {[lindex $entry 0] eq $::main_mode ? [lindex $entry 2] : [continue]} }]
    foreach entry $::memory_gates {
        lassign $entry gate leaf pins parent
        set terms [lsort [lmap mterm [[$gate getMaster] getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]} }]]
        set candidates {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {![string match *_$suffix [$master getName]] || ![$master isSequential]} continue
                set names [lsort [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]} }]]
                if {$names eq $terms} { lappend candidates $master }
            }
        }
        set sinks {}
        foreach iterm [[[lindex [signal_pins $leaf OUTPUT] 0] getNet] getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend sinks [sta_pin $iterm] }
        }
        set memory_pins [lmap iterm $pins { sta_pin $iterm }]
        set best ""
        foreach master $candidates {
            $gate swapMaster $master
            set score 0.0
            foreach scene $scenes {
                foreach clock [all_clocks] {
                    set own [lmap pin $memory_pins { lindex [clock_arrival $pin $scene $clock] 1 }]
                    set near [lmap pin $sinks { lindex [clock_arrival $pin $scene $clock] 1 }]
                    set own [lsearch -all -inline -not -exact $own {}]
                    set near [lsearch -all -inline -not -exact $near {}]
                    if {![llength $own] || ![llength $near]} continue
                    set gap [expr {abs([tcl::mathop::+ {*}$own] / [llength $own] - [tcl::mathop::+ {*}$near] / [llength $near])}]
                    if {$gap > $score} { set score $gap }
                }
            }
            if {$best eq "" || $score < $best_score - 0.05} { set best $master; set best_score $score }
        }
        if {$best eq ""} { error "clock: no master of [$gate getName]'s pins in the clock flavour" }
        $gate swapMaster $best
        puts [format "clock: %s takes %s, memory clock within %.1f ps of the leaf's registers" [$gate getName] [$best getName] $best_score]
        foreach iterm $pins {
            lappend attached [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $parent \
                "gate [$gate getName] ([$best getName])"]
        }
    }
    return $attached
}

# Early and late arrival of the rising clock edge at a pin, in ps
proc clock_arrival {pin corner clock} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} { return {} }
    list $early $late
}

# Spread of the clock arrival over a set of pins, per clock and corner
proc arrival_spread {label pins corner} {
    set lines {}
    foreach clock [all_clocks] {
        set values {}
        foreach pin $pins {
            set found [clock_arrival $pin $corner $clock]
            if {[llength $found]} { lappend values [expr {([lindex $found 0] + [lindex $found 1]) / 2}] }
        }
        if {![llength $values]} continue
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "%-6s %-9s %-22s %5d pins  latency %6.1f to %6.1f, mean %6.1f, spread %5.1f" \
            $corner [get_name $clock] $label [llength $values] $low $high $mean [expr {$high - $low}]]
    }
    return $lines
}

# Latency of the registers on port paths and of the memories, skew, and hold into the memories
proc report_clock_arrivals {file attached} {
    set port_registers {}
    set synchronizers [synchronizer_stages [flip_flops] $::block(async_inputs)]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach inst [dict get [port_cells $bterm $synchronizers] registers] {
            set pin [get_pins -quiet "[$inst getName]/$::tech(pin,clock)"]
            if {[llength $pin] && $pin ni $port_registers} { lappend port_registers $pin }
        }
    }
    set memory_pins [lmap iterm [memory_clock_pins] { sta_pin $iterm }]
    set report [open $file w]
    set main_scenes [lmap entry $::timing_scenes { expr {[lindex $entry 0] eq $::main_mode ? [lindex $entry 2] : [continue]} }]
    foreach corner $main_scenes {
        foreach line [arrival_spread "port registers" $port_registers $corner] { puts $report $line }
        foreach line [arrival_spread memories $memory_pins $corner] { puts $report $line }
    }
    puts $report ""
    foreach entry $attached {
        puts $report [format "memory clock %s: own %s on %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
    }
    puts $report ""
    foreach corner $main_scenes {
        puts $report "Corner $corner"
        foreach command [list "report_clock_latency -corner $corner -digits 1" "report_clock_skew -corner $corner -digits 1" \
                "report_clock_skew -hold -corner $corner -digits 1"] {
            sta::with_output_to_variable text { {*}$command }
            puts $report $text
        }
        # Hold into the memories
        set inputs [get_pins -quiet -of_objects [get_cells -quiet [lmap iterm [memory_clock_pins] { [$iterm getInst] getName }]] -filter "direction == input"]
        sta::with_output_to_variable text { report_checks -path_delay min -corner $corner -to $inputs -group_path_count 10 -format end }
        puts $report $text
    }
    close $report
}
