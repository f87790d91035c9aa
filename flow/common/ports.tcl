# Port registers: the flip-flops that a port reaches through buffers and inverters. An input may
# also pass one gate that feeds nothing but the data pin of one register, directly or through
# buffers and inverters (an enable mux, since the kit has no flop with an enable); an output may
# come from one gate (a valid gated by reset).
proc is_register {master} {
    expr {![$master isBlock] && [$master isSequential]}
}

proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        if {[$term getIoType] eq "INPUT"} { incr inputs } elseif {[$term getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}
}

proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction ? $iterm : [continue]}
    }
}

# The one register whose data pin is the only load of a gate, through any buffers and inverters
# that repair put behind the gate: the register and those cells, else nothing
proc private_register {gate} {
    set chain {}
    set cell $gate
    for {set depth 0} {$depth <= 6} {incr depth} {
        set outputs [signal_pins $cell OUTPUT]
        if {[llength $outputs] != 1 || [set net [[lindex $outputs 0] getNet]] eq "NULL"} { return "" }
        set loads [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
        set load [lindex $loads 0]
        set cell [$load getInst]
        if {[is_register [$cell getMaster]]} {
            if {[[$load getMTerm] getName] ne $::tech(pin,data)} { return "" }
            return [list $cell $chain]
        }
        if {![is_repeater [$cell getMaster]]} { return "" }
        lappend chain $cell
    }
    return ""
}

# Cells on the way from one port to its registers: a dict with the keys registers and cells.
# Synchronizer stages (skip) stay with their partner stage, away from the port.
proc port_cells {bterm {skip {}}} {
    set found [dict create registers {} cells {}]
    set net [$bterm getNet]
    if {$net eq "NULL"} { return $found }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [list $net 1 0]]
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier entry]
        lassign $entry net budget depth
        if {[dict exists $seen [$net getName]] || $depth > 6} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {$input && [$mterm getIoType] ne "INPUT"} continue
            if {!$input && [$mterm getIoType] ne "OUTPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[is_register $master]} {
                if {[$mterm getName] in [concat $::tech(pin,data) $::tech(pin,outputs)] && $inst ni $skip} {
                    dict lappend found registers $inst
                }
                continue
            }
            if {[is_repeater $master]} {
                dict lappend found cells $inst
                foreach next [signal_pins $inst [expr {$input ? "OUTPUT" : "INPUT"}]] {
                    if {[$next getNet] ne "NULL"} { lappend frontier [list [$next getNet] $budget [expr {$depth + 1}]] }
                }
                continue
            }
            if {!$budget} continue
            if {$input} {
                set private [private_register $inst]
                if {$private eq ""} continue
                lassign $private register chain
                if {$register in $skip} continue
                dict lappend found cells $inst {*}$chain
                dict lappend found registers $register
            } else {
                dict lappend found cells $inst
                foreach next [signal_pins $inst INPUT] {
                    if {[$next getNet] ne "NULL"} { lappend frontier [list [$next getNet] 0 [expr {$depth + 1}]] }
                }
            }
        }
    }
    return $found
}

# Ports whose names match one of the patterns, in the block's order
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend found $bterm; break }
        }
    }
    return $found
}

# Cells that repair put between a strip port and its registers join the strip's group
proc strip_adopt {patterns {skip {}}} {
    set group [[ord::get_db_block] findGroup port_strip]
    if {$group eq "NULL"} { return 0 }
    set added 0
    foreach bterm [ports_matching $patterns] {
        set found [port_cells $bterm $skip]
        foreach inst [concat [dict get $found registers] [dict get $found cells]] {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr added
            }
        }
    }
    return $added
}

# Port names of a pin group, buses bit 0 first
proc pin_names {group} {
    set names {}
    foreach item $group {
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $item -> base high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$base\[$bit\]" }
        } else {
            lappend names $item
        }
    }
    return $names
}
