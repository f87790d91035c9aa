# Cells and routes in the memory pin channels of a placed or routed DEF (run in openroad)

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/common/ports.tcl

read_lef $tech(tech_lef)
foreach flavour $block(flavours) { read_lef $tech(cell_lef,$flavour) }
foreach macro $block(macros) { read_lef $tech(macro_dir)/$macro.lef }
read_def $::env(CHANNEL_DEF)

set design [ord::get_db_block]
set dbu [[$design getTech] getDbUnitsPerMicron]
set halo $block(halo)
proc microns {value} { expr {$value / double($::dbu)} }
proc box_of {object} {
    set box [$object getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set core [$design getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1

# Pin faces: fakeram pins are on the west edge, so R0 faces west and MY east
set macros {}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { puts "channel_usage: FAIL no macros in $::env(CHANNEL_DEF)"; exit 1 }

# A channel runs from a pin face to the next macro column or the core edge in front of it.
# Facing columns share one channel.
set channels {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 { set face $x0; set west $core_x0; set east $x0 }
        MY { set face $x1; set west $x1; set east $core_x1 }
        default { puts "channel_usage: FAIL [$inst getName] stands [$inst getOrient]"; exit 1 }
    }
    foreach other $macros {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$other eq $inst} continue
        if {[$inst getOrient] eq "R0" && $ox1 <= $face} { set west [expr {max($west, $ox1)}] }
        if {[$inst getOrient] eq "MY" && $ox0 >= $face} { set east [expr {min($east, $ox0)}] }
    }
    dict lappend channels [format "%.3f %.3f" $west $east] $inst
}

# Highest layer that the macros obstruct: wires above it can leave a channel over them
set obstructed 0
foreach inst $macros {
    foreach box [[$inst getMaster] getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} { set obstructed [expr {max($obstructed, [$layer getRoutingLevel])}] }
    }
}

# Cell classes
proc cell_class {inst} {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} { return fill }
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} { return tap }
    if {[$master isSequential]} { return register }
    if {[is_repeater $master]} { return buffer }
    return logic
}
set classes {buffer logic register tap}

# Cells at the memory pins: those on a memory's nets, and the buffer chains behind them
# (hold buffers) as far as each link drives or is driven by that chain alone. The memories'
# LEFs give their clock pins (clk, rclk, wclk) USE SIGNAL, so they are left out by name.
proc data_pin {iterm} {
    set mterm [$iterm getMTerm]
    expr {[$mterm getSigType] eq "SIGNAL" && ![string match *clk [$mterm getName]] && [$iterm getNet] ne "NULL"}
}
proc pin_cells {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![data_pin $iterm]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && ![[$cell getMaster] isBlock]} { dict set found $cell 1 }
        }
        if {[llength [$net getITerms]] != 2} continue
        set cell [lindex [lsearch -all -inline -not [lmap other [$net getITerms] { $other getInst }] $inst] 0]
        while {[is_repeater [$cell getMaster]]} {
            set next ""
            foreach term [$cell getITerms] {
                set candidate [$term getNet]
                if {$candidate ne "NULL" && $candidate ne $net && [[$term getMTerm] getSigType] eq "SIGNAL"} { set next $candidate }
            }
            if {$next eq "" || [llength [$next getITerms]] != 2} break
            set following [lindex [lsearch -all -inline -not [lmap other [$next getITerms] { $other getInst }] $cell] 0]
            if {[[$following getMaster] isBlock]} break
            dict set found $following 1
            set net $next
            set cell $following
        }
    }
    dict keys $found
}

# Wire segments, per routing layer, from the routed nets
set segments {}
set routed 0
foreach net [$design getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set layer [[$decoder getLayer] getName]
            if {[llength $previous] && [lindex $previous 2] eq $layer} {
                dict lappend segments $layer [list [microns [lindex $previous 0]] [microns [lindex $previous 1]] [microns $x] [microns $y] $net]
            }
            set previous [list $x $y $layer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            if {[llength $previous]} { lset previous 2 [[$decoder getLayer] getName] }
        }
    }
}

# Per channel: extent, cells inside, the memory-pin cells, the wires across the mouth and the
# depth of M4 pin access
set tech_db [$design getTech]
set vertical_layers {}
set horizontal_layers {}
lassign $block(signal_layers) low high
set low_level [[$tech_db findLayer $low] getRoutingLevel]
set high_level [[$tech_db findLayer $high] getRoutingLevel]
foreach layer [$tech_db getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low_level || $level > $high_level} continue
    if {[$layer getDirection] eq "VERTICAL"} {
        lappend vertical_layers [$layer getName]
    } elseif {$level > $obstructed} {
        lappend horizontal_layers [$layer getName]
    }
}

set failed 0
puts [format "core %.3f x %.3f um, %d macros, %d routed signal nets" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [llength $macros] $routed]
set index 0
foreach key [lsort -real -index 0 [dict keys $channels]] {
    incr index
    lassign $key west east
    set members [dict get $channels $key]
    set bottom $core_y1
    set top $core_y0
    foreach inst $members {
        lassign [box_of $inst] x0 y0 x1 y1
        set bottom [expr {min($bottom, $y0 - $halo)}]
        set top [expr {max($top, $y1 + $halo)}]
    }
    set bottom [expr {max($bottom, $core_y0)}]
    set top [expr {min($top, $core_y1)}]
    set width [expr {$east - $west}]
    set height [expr {$top - $bottom}]
    set names [lmap inst $members { regsub {\\?/.*} [$inst getName] {} }]

    set area [dict create buffer 0.0 logic 0.0 register 0.0 tap 0.0]
    set count [dict create buffer 0 logic 0 register 0 tap 0]
    foreach inst [$design getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [box_of $inst] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$x < $west || $x > $east || $y < $bottom || $y > $top} continue
        set class [cell_class $inst]
        if {$class eq "fill"} continue
        dict set area $class [expr {[dict get $area $class] + ($x1 - $x0) * ($y1 - $y0)}]
        dict incr count $class
    }
    set total [expr {[dict get $area buffer] + [dict get $area logic] + [dict get $area register] + [dict get $area tap]}]
    set clear [expr {($width - 2 * $halo) * $height}]

    # Memory-pin cells: those on a memory's nets or behind its buffers, wherever they lie
    set pins 0
    set inputs 0
    set pin_area 0.0
    set pin_inside_area 0.0
    set pin_count 0
    set pin_buffers 0
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {![data_pin $iterm]} continue
            incr pins
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr inputs }
        }
        foreach cell [pin_cells $inst] {
            lassign [box_of $cell] x0 y0 x1 y1
            set cell_area [expr {($x1 - $x0) * ($y1 - $y0)}]
            set pin_area [expr {$pin_area + $cell_area}]
            incr pin_count
            if {[is_repeater [$cell getMaster]]} { incr pin_buffers }
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            if {$x >= $west && $x <= $east && $y >= $bottom && $y <= $top} { set pin_inside_area [expr {$pin_inside_area + $cell_area}] }
        }
    }

    # Wires across the mouth (vertical layers) and across the sides over the macros (horizontal)
    set mouth {}
    foreach layer $vertical_layers {
        set crossings 0
        if {[dict exists $segments $layer]} {
            foreach segment [dict get $segments $layer] {
                lassign $segment x0 y0 x1 y1
                if {$x0 >= $west && $x0 <= $east && min($y0, $y1) < $bottom && max($y0, $y1) > $bottom} { incr crossings }
            }
        }
        set pitch [microns [[$tech_db findLayer $layer] getPitch]]
        lappend mouth [list $layer $crossings [expr {int($width / $pitch)}]]
    }
    set sides {}
    foreach layer $horizontal_layers {
        set crossings 0
        if {[dict exists $segments $layer]} {
            foreach segment [dict get $segments $layer] {
                lassign $segment x0 y0 x1 y1
                if {$y0 < $bottom || $y0 > $top} continue
                foreach edge [list $west $east] {
                    if {min($x0, $x1) < $edge && max($x0, $x1) > $edge} { incr crossings }
                }
            }
        }
        lappend sides [list $layer $crossings]
    }

    # M4 pin access: how far the M4 wires from the memory pins reach into the channel
    set reach {}
    foreach inst $members {
        lassign [box_of $inst] x0 y0 x1 y1
        set face [expr {[$inst getOrient] eq "R0" ? $x0 : $x1}]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[data_pin $iterm]} { dict set nets [$iterm getNet] 1 }
        }
        if {![dict exists $segments M4]} continue
        foreach segment [dict get $segments M4] {
            lassign $segment sx0 sy0 sx1 sy1 net
            if {![dict exists $nets $net] || $sy0 < $y0 || $sy0 > $y1} continue
            if {abs($sx0 - $face) < 0.3 || abs($sx1 - $face) < 0.3} {
                lappend reach [expr {max(abs($sx0 - $face), abs($sx1 - $face))}]
            }
        }
    }
    set reach [lsort -real $reach]

    puts ""
    set label "channel $index"
    dict for {name settings} $block(channels) {
        if {[lindex $names 0] in [dict get $settings macros]} { set label "$name channel" }
    }
    puts [format "%s: %s" $label [join $names {, }]]
    puts [format "  gap %.2f to %.2f um (%.2f wide, %.2f clear of halos), %.2f to %.2f um high (%.2f)" \
        $west $east $width [expr {$width - 2 * $halo}] $bottom $top $height]
    puts [format "  cells inside: %.1f um2, density %.1f%% of the clear area (%.1f um2)" $total [expr {100 * $total / $clear}] $clear]
    foreach class $classes {
        puts [format "    %-9s %6d cells %8.1f um2" $class [dict get $count $class] [dict get $area $class]]
    }
    puts [format "  memory pins: %d data pins, %d inputs; %d cells on them or behind their buffers (%d buffers), %.1f um2, %.1f um2 of it inside" \
        $pins $inputs $pin_count $pin_buffers $pin_area $pin_inside_area]
    if {!$routed} {
        puts "  mouth and sides: no routed wires in this DEF"
        continue
    }
    set used 0
    set tracks 0
    foreach item $mouth {
        lassign $item layer crossings available
        puts [format "  mouth %s: %d wires across, %d tracks (%.0f%%)" $layer $crossings $available [expr {100.0 * $crossings / max(1, $available)}]]
        incr used $crossings
        incr tracks $available
    }
    puts [format "  mouth total: %d wires across %d tracks (%.0f%%)" $used $tracks [expr {100.0 * $used / max(1, $tracks)}]]
    foreach item $sides {
        lassign $item layer crossings
        puts [format "  sides %s: %d wires across, over the macros" $layer $crossings]
    }
    if {[llength $reach]} {
        puts [format "  M4 pin access: %d stubs, median %.2f um, 90%% within %.2f um, longest %.2f um from the face" [llength $reach] \
            [lindex $reach [expr {[llength $reach] / 2}]] [lindex $reach [expr {int(0.9 * [llength $reach])}]] [lindex $reach end]]
    } else {
        puts "  M4 pin access: FAIL no M4 wires at the memory pins of a routed DEF"
        set failed 1
    }
}
if {$failed} { exit 1 }
