# Scan chains stitched by location

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl

# Spare flops: each clock pin goes on the clock net of the nearest register whose clock comes
# from a port through buffers alone, so that the tree puts the flop on an ungated leaf
if {[info exists ::env(SPARE_RECORD)]} {
    source $::env(FLOW_DIR)/common/clock_tree.tcl
    set buffers [concat {*}[lmap name $block(flavours) { set tech(buffers,$name) }]]
    set spare_flops [spare_flops $::env(SPARE_RECORD)]
    set root_of {}
    set ungated {}
    foreach inst [flip_flops] {
        if {$inst in $spare_flops} continue
        set net [[$inst findITerm $tech(pin,clock)] getNet]
        if {$net eq "NULL"} continue
        if {![dict exists $root_of $net]} { dict set root_of $net [buffered_port $net $buffers] }
        if {[dict get $root_of $net] ne ""} { lappend ungated [list $inst $net {*}[location $inst]] }
    }
    set report [open $stage_dir/reports/spare_clocks.txt w]
    foreach flop $spare_flops {
        lassign [location $flop] x y
        set best ""
        foreach entry $ungated {
            lassign $entry inst net register_x register_y
            set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
            if {$best eq "" || $distance < $best_distance} { set best $entry; set best_distance $distance }
        }
        if {$best eq ""} { error "spares: no register on an ungated clock net" }
        lassign $best inst net
        set clock [$flop findITerm $tech(pin,clock)]
        $clock disconnect
        $clock connect $net
        puts $report [format "%s: clock net %s (port %s), beside %s at %.3f um" [$flop getName] [$net getName] \
            [dict get $root_of $net] [$inst getName] [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
    }
    close $report
}

if {$block(scan_chains)} {
    set registers [scan_registers]
    set firsts [first_stages $registers $block(async_inputs)]
    set own {}
    set shared {}
    foreach inst $registers {
        set clock [clock_source $inst]
        if {$clock eq ""} { error "scan: no clock port reaches [$inst getName]" }
        if {$clock eq $block(scan_own_chain)} { lappend own $inst } else { lappend shared $inst }
    }

    # Chains by columns, each a snake of its registers, or of each clock branch's in turn where the
    # block sets scan_order_by_gate
    set band [expr {20 * $tech(row_height)}]
    set by_gate [expr {[info exists block(scan_order_by_gate)] && $block(scan_order_by_gate)}]
    set order [expr {$by_gate ? "snake_by_branch" : "snake"}]
    set chains [lmap chain [columns $shared [expr {$block(scan_chains) - 1}]] { $order $chain $band }]
    lappend chains [$order $own $band]

    set report [open $stage_dir/reports/scan.txt w]
    puts $report "first synchronizer stages: [llength $firsts]"
    set index 0
    foreach chain $chains {
        set chain [fix_chain_end $chain $firsts]
        stitch $chain "$block(scan_in)\[$index\]" "$block(scan_out)\[$index\]"
        puts $report "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
        if {$by_gate} { lappend changes [branch_changes $chain] }
        incr index
    }
    if {$by_gate} { puts $report "ordered by clock gate, branch changes by chain: [join $changes {, }]" }
    close $report
} else {
    set report [open $stage_dir/reports/scan.txt w]
    puts $report "no scan chains"
    close $report
}

# Flow checks
check_constraints
check_macros $tech(manufacturing_grid)
check_supplies $tech(supply) 0

source $::env(FLOW_DIR)/common/save.tcl
finish_checks $stage_dir
