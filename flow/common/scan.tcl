# Scan by database edits: flop swap after the floorplan, stitching by location after global placement.
# The kit's scan flops have QN only, so every chain inverts at each stage.

source $::env(FLOW_DIR)/common/ports.tcl

proc scan_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "scan: [$inst getName] has no pin $name" }
    return $iterm
}

proc port_net {name} {
    set design [ord::get_db_block]
    set bterm [$design findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $design $name]
        $bterm connect $net
    }
    return $net
}

# Clock port that reaches a register's clock pin, through buffers, inverters and clock gates.
# Clock nets have thousands of pins before the tree, so each net's answer is kept.
set clock_of_net {}
proc clock_source {inst} {
    set iterm [scan_pin $inst $::tech(pin,clock)]
    set visited {}
    set found ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set name [$net getName]
        if {[dict exists $::clock_of_net $name]} {
            set found [dict get $::clock_of_net $name]
            break
        }
        lappend visited $name
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
        }
        if {$port ne ""} {
            set found $port
            break
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getIoType] eq "OUTPUT"} { set driver $other; break }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set next ""
        foreach term [$cell getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getSigType] eq "CLOCK" || [is_repeater [$cell getMaster]]} { set next $term }
        }
        if {$next eq ""} break
        set iterm $next
    }
    foreach name $visited { dict set ::clock_of_net $name $found }
    return $found
}

# First synchronizer stages: registers whose data comes straight, or through buffers only, from a
# register of another clock or from one of the asynchronous input ports
proc first_stages {registers async_ports} {
    set domain {}
    foreach inst $registers { dict set domain $inst [clock_source $inst] }
    set found {}
    foreach inst $registers {
        set net [[scan_pin $inst $::tech(pin,data)] getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
            if {[llength [lmap bterm [$net getBTerms] {expr {[$bterm getName] in $async_ports ? 1 : [continue]}}]]} {
                lappend found $inst
                break
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[[$other getMTerm] getIoType] eq "OUTPUT"} { set driver $other }
            }
            if {$driver eq ""} break
            set source [$driver getInst]
            if {[is_register [$source getMaster]]} {
                set source_clock [expr {[dict exists $domain $source] ? [dict get $domain $source] : [clock_source $source]}]
                if {$source_clock ne [dict get $domain $inst]} { lappend found $inst }
                break
            }
            if {![is_repeater [$source getMaster]]} break
            set net [[lindex [lmap term [$source getITerms] {
                expr {[[$term getMTerm] getIoType] eq "INPUT" && [[$term getMTerm] getSigType] eq "SIGNAL" ? $term : [continue]}
            }] 0] getNet]
        }
    }
    return $found
}

# First and second synchronizer stages
proc synchronizer_stages {registers async_ports} {
    set firsts [first_stages $registers $async_ports]
    set stages $firsts
    foreach inst $registers {
        set net [[scan_pin $inst $::tech(pin,data)] getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
            set driver ""
            foreach other [$net getITerms] {
                if {[[$other getMTerm] getIoType] eq "OUTPUT"} { set driver [$other getInst] }
            }
            if {$driver eq ""} break
            if {$driver in $firsts} { lappend stages $inst; break }
            if {![is_repeater [$driver getMaster]]} break
            set net [[lindex [signal_pins $driver INPUT] 0] getNet]
        }
    }
    return $stages
}

# Flip-flops with a data and a clock pin (clock gates and latches left out)
proc flip_flops {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[is_register [$inst getMaster]] && [$inst findITerm $::tech(pin,data)] ne "NULL" && [$inst findITerm $::tech(pin,clock)] ne "NULL" ? $inst : [continue]}
    }
}

# The twin has more pins, which the database's own swap refuses: build a new instance of the
# same name, place and group, and carry the connections over by pin name.
proc replace_master {inst master} {
    set design [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $design $master $name]
    foreach {pin net} $connections {
        set iterm [$new findITerm $pin]
        if {$iterm eq "NULL"} { error "scan: $name loses its pin $pin on [$master getName]" }
        $iterm connect $net
    }
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus $status
    if {$group ne "NULL"} { $group addInst $new }
    return $new
}

# Swap every flop that has a scan twin; the enable goes to the scan enable port. Until the chains
# are stitched each scan input reads its own flop's output, so that no endpoint is left open.
proc scan_swap {twins enable_port} {
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set swapped 0
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $twins $name]} {
            if {[is_register [$inst getMaster]]} { lappend kept [$inst getName] }
            continue
        }
        set twin [$db findMaster [dict get $twins $name]]
        if {$twin eq "NULL"} { error "scan: no master [dict get $twins $name]" }
        set inst [replace_master $inst $twin]
        [scan_pin $inst $::tech(pin,scan_enable)] connect $enable
        set output [[scan_pin $inst $::tech(pin,scan_out)] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_q"]
            [scan_pin $inst $::tech(pin,scan_out)] connect $output
        }
        [scan_pin $inst $::tech(pin,scan_in)] connect $output
        incr swapped
    }
    return [list $swapped $kept]
}

proc scan_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst findITerm $::tech(pin,scan_in)] ne "NULL" && [$inst findITerm $::tech(pin,scan_enable)] ne "NULL"} { lappend found $inst }
    }
    return $found
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order one chain: bands of equal height from south to north, west to east and back in turn
proc snake {registers band} {
    set keyed {}
    foreach inst $registers {
        lassign [location $inst] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Clock gate or port that a register's clock pin reaches through buffers and inverters
proc clock_branch {inst} {
    set net [[scan_pin $inst $::tech(pin,clock)] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [$net getName] }
        if {![is_repeater [$driver getMaster]]} { return [$driver getName] }
        set net [[lindex [signal_pins $driver INPUT] 0] getNet]
    }
    return ""
}

# Order one chain by clock branch: the registers behind one gate follow each other in the snake's
# order, and the branches come in the order in which the snake meets them. Every other branch runs
# backwards, so that it starts near where the one before it ends. A shift from one branch to
# another sees the skew between them, which the hold repair then has to buffer.
proc snake_by_branch {registers band} {
    set branches {}
    foreach inst [snake $registers $band] { dict lappend branches [clock_branch $inst] $inst }
    set chain {}
    set backwards 0
    dict for {branch members} $branches {
        lappend chain {*}[expr {$backwards ? [lreverse $members] : $members}]
        set backwards [expr {!$backwards}]
    }
    return $chain
}

# Shifts of a chain from one clock branch to another
proc branch_changes {chain} {
    set changes 0
    set last [clock_branch [lindex $chain 0]]
    foreach inst [lrange $chain 1 end] {
        set branch [clock_branch $inst]
        if {$branch ne $last} { incr changes }
        set last $branch
    }
    return $changes
}

# Split registers into so many chains of near equal length, by columns from west to east
proc columns {registers count} {
    set sorted [lmap entry [lsort -integer -index 0 [lmap inst $registers { list [lindex [location $inst] 0] $inst }]] { lindex $entry 1 }]
    set chains {}
    set total [llength $sorted]
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [lrange $sorted $from $to]
    }
    return $chains
}

# A chain must not end on a first synchronizer stage: move the nearest other register to the end
proc fix_chain_end {chain firsts} {
    for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
        if {[lindex $chain $at] ni $firsts} break
    }
    if {$at < 0} { error "scan: a chain holds only first synchronizer stages" }
    if {$at == [llength $chain] - 1} { return $chain }
    set last [lindex $chain $at]
    concat [lreplace $chain $at $at] [list $last]
}

# Wire one chain from its scan input port to its scan output port
proc stitch {chain in_port out_port} {
    set design [ord::get_db_block]
    set net [port_net $in_port]
    foreach inst $chain {
        set si [scan_pin $inst $::tech(pin,scan_in)]
        $si disconnect
        $si connect $net
        set qn [scan_pin $inst $::tech(pin,scan_out)]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $design "scan_[$inst getName]_q"]
            $qn connect $net
        }
    }
    set bterm [$design findBTerm $out_port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && $old ne $net} {
        # The output was tied in the RTL: drop the tie cell once nothing else reads it
        set readers 0
        foreach iterm [$old getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr readers }
        }
        if {!$readers && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
}
