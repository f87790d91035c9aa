# Scan shifts between clock branches, and the hold buffers on them, of a stitched DEF (run in openroad)

source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_lef $tech(tech_lef)
foreach flavour $block(flavours) { read_lef $tech(cell_lef,$flavour) }
foreach macro $block(macros) { read_lef $tech(macro_dir)/$macro.lef }
read_def $::env(SCAN_DEF)

set design [ord::get_db_block]
set dbu [[$design getTech] getDbUnitsPerMicron]
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]

# The next register on a scan path and the hold buffers before it: a breadth-first walk from a
# net through buffers and inverters to the first scan input, or to the scan output port
proc next_on_chain {net out_port} {
    set queue [list [list $net 0]]
    for {set at 0} {$at < [llength $queue] && $at < 1000} {incr at} {
        lassign [lindex $queue $at] net buffers
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq $::tech(pin,scan_in)} { return [list [$iterm getInst] $buffers] }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_port} { return [list "" $buffers] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![is_repeater [$inst getMaster]]} continue
            set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
            if {$output ne "NULL"} { lappend queue [list $output [expr {$buffers + [string match $::prefix* [$inst getName]]}]] }
        }
    }
    error "scan_branches: a scan path ends on neither a scan input nor $out_port"
}

proc gated {branch} { expr {[$::design findBTerm $branch] eq "NULL"} }

set totals {links 0 changes 0 rising 0 length 0.0 same_buffers 0 rising_buffers 0 other_buffers 0}
for {set index 0} {$index < $block(scan_chains)} {incr index} {
    set in_port "$block(scan_in)\[$index\]"
    set out_port "$block(scan_out)\[$index\]"
    set bterm [$design findBTerm $in_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan_branches: no net on $in_port" }
    set figures {flops 0 changes 0 rising 0 length 0.0 same_buffers 0 rising_buffers 0 other_buffers 0}
    set branches {}
    set last ""
    lassign [next_on_chain [$bterm getNet] $out_port] inst buffers
    while {$inst ne ""} {
        dict incr figures flops
        set branch [clock_branch $inst]
        dict set branches $branch 1
        if {$last ne ""} {
            lassign [location $last] x0 y0
            lassign [location $inst] x1 y1
            dict set figures length [expr {[dict get $figures length] + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            # An ungated register shifting into a gated one sees the gate's delay as hold skew
            if {$branch eq $last_branch} {
                dict incr figures same_buffers $buffers
            } elseif {![gated $last_branch] && [gated $branch]} {
                dict incr figures changes
                dict incr figures rising
                dict incr figures rising_buffers $buffers
            } else {
                dict incr figures changes
                dict incr figures other_buffers $buffers
            }
        }
        set last $inst
        set last_branch $branch
        lassign [next_on_chain [[scan_pin $inst $tech(pin,scan_out)] getNet] $out_port] inst buffers
    }
    puts [format "chain %d: %d flops, clock branches %d, %d branch changes (%d ungated to gated), %.0f um between registers,\
        hold buffers on shifts within a branch %d, ungated to gated %d, other changes %d" $index [dict get $figures flops] \
        [dict size $branches] [dict get $figures changes] [dict get $figures rising] [dict get $figures length] \
        [dict get $figures same_buffers] [dict get $figures rising_buffers] [dict get $figures other_buffers]]
    dict incr totals links [expr {[dict get $figures flops] - 1}]
    foreach key {changes rising same_buffers rising_buffers other_buffers} { dict incr totals $key [dict get $figures $key] }
    dict set totals length [expr {[dict get $totals length] + [dict get $figures length]}]
}
puts [format "all chains: %d shifts, %d branch changes (%d ungated to gated), %.0f um between registers,\
    hold buffers on shifts within a branch %d, ungated to gated %d, other changes %d" [dict get $totals links] \
    [dict get $totals changes] [dict get $totals rising] [dict get $totals length] [dict get $totals same_buffers] \
    [dict get $totals rising_buffers] [dict get $totals other_buffers]]
