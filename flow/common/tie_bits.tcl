# Tie bits: pairs of a tie-high and a tie-low cell named NAME_hi and NAME_lo, with a bit's net on one
# of them, so that a metal change can move the net (block(tie_bit_cells) matches the pairs' names)

proc tie_bit_pairs {} {
    global block
    set design [ord::get_db_block]
    set pairs {}
    foreach inst [$design getInsts] {
        set name [$inst getName]
        if {![string match $block(tie_bit_cells)_hi [string map [list \\ {}] $name]]} continue
        set partner [$design findInst [string range $name 0 end-3]_lo]
        if {$partner eq "NULL"} { error "tie bits: $name has no partner [string range $name 0 end-3]_lo" }
        lappend pairs [list $inst $partner]
    }
    if {![llength $pairs]} { error "tie bits: no instance matches $block(tie_bit_cells)_hi" }
    return $pairs
}

proc tie_bit_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    error "tie bits: [$inst getName] has no output"
}

# Repair must neither merge nor buffer the tie bits: a merged cell would take two bits' nets
proc hold_tie_bits {} {
    foreach pair [tie_bit_pairs] {
        set driven 0
        foreach inst $pair {
            $inst setDoNotTouch 1
            set net [[tie_bit_output $inst] getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 1
                incr driven
            }
        }
        if {$driven != 1} { error "tie bits: [[lindex $pair 0] getName] and its partner drive $driven nets, expected one" }
    }
}

# The open cell of each pair goes beside the driving one, clear of fixed cells such as taps, and
# both are fixed, so that the next detailed placement moves their neighbours instead
proc pair_tie_bits {} {
    set design [ord::get_db_block]
    foreach pair [tie_bit_pairs] {
        lassign $pair high low
        if {[[tie_bit_output $high] getNet] ne "NULL"} {
            set driver $high
            set open $low
        } else {
            set driver $low
            set open $high
        }
        lassign [$driver getLocation] x y
        set width [[$open getMaster] getWidth]
        set height [[$open getMaster] getHeight]
        set placed 0
        foreach candidate [list [expr {$x + [[$driver getMaster] getWidth]}] [expr {$x - $width}]] {
            set clear 0
            foreach row [$design getRows] {
                set box [$row getBBox]
                if {[$box yMin] == $y && [$box xMin] <= $candidate && [$box xMax] >= $candidate + $width} { set clear 1 }
            }
            if {!$clear} continue
            foreach inst [$design getInsts] {
                if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
                set box [$inst getBBox]
                if {[$box xMin] < $candidate + $width && [$box xMax] > $candidate && [$box yMin] < $y + $height && [$box yMax] > $y} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            $open setOrient [$driver getOrient]
            $open setLocation $candidate $y
            set placed 1
            break
        }
        if {!$placed} { error "tie bits: no free site beside [$driver getName]" }
        $driver setPlacementStatus FIRM
        $open setPlacementStatus FIRM
    }
}

# Each pair side by side in one row after placement
proc check_tie_bits {report} {
    set out [open $report w]
    set apart 0
    foreach pair [tie_bit_pairs] {
        lassign $pair high low
        lassign [$high getLocation] hx hy
        lassign [$low getLocation] lx ly
        set gap [expr {$hx < $lx ? $lx - $hx - [[$high getMaster] getWidth] : $hx - $lx - [[$low getMaster] getWidth]}]
        set driver [expr {[[tie_bit_output $high] getNet] ne "NULL" ? "hi" : "lo"}]
        puts $out [format "%s net on %s, gap %d dbu, rows %s" [string map [list \\ {}] [string range [$high getName] 0 end-3]] $driver $gap [expr {$hy == $ly ? "same" : "differ"}]]
        if {$hy != $ly || $gap != 0} { incr apart }
    }
    close $out
    if {$apart} { error "tie bits: $apart pairs are not side by side (see $report)" }
}
